# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "scan: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Flops of a chain set with its own enable, read from SCAN_CHAINS entries
# CLOCK:FIRST-LAST:SET, with SCAN_SET_<SET> naming the set's enable, input and
# output ports and SCAN_FLOPS_<SET> its instance patterns
set set_enables {}
foreach spec $::env(SCAN_CHAINS) {
  if {[regexp {^[^:]+:\d+(?:-\d+)?:(\w+)$} $spec -> set_name]} {
    set set_enable [lindex $::env(SCAN_SET_$set_name) 0]
    set set_port [$block findBTerm $set_enable]
    if {$set_port eq "NULL"} {
      utl::error FLW 923 "scan: no port $set_enable"
    }
    set set_net [$set_port getNet]
    if {$set_net eq "NULL"} {
      set set_net [odb::dbNet_create $block $set_enable]
      $set_port connect $set_net
    }
    lappend set_enables [list $::env(SCAN_FLOPS_$set_name) $set_net]
  }
}

set excluded_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set excluded {}
set plain {}

# Swap DFFHQNx<n> to SDFHx<n> and DFFLQNx<n> to SDFLx<n>, in the same flavour.
# Flops with a set or reset pin have no twin and stay out of the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFF} $master_name]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "scan: no scan twin of $master_name"
  }

  # Replace the flop by its twin under the same name. SI stays open until the
  # chains are stitched after global placement.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Hang SE on the scan enable port, or on the enable of the flop's set.
  # Repair at the resize step gives each net its buffer tree.
  set flop_enable $enable_net
  foreach entry $set_enables {
    foreach pattern [lindex $entry 0] {
      if {[string match $pattern $name]} {
        set flop_enable [lindex $entry 1]
      }
    }
  }
  [$scan_inst findITerm SE] connect $flop_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops, [llength $excluded] left out by name"
foreach name $excluded {
  puts "scan:   not scanned: $name"
}
if {[llength $plain] > 0} {
  puts "scan: [llength $plain] flops have no scan twin and stay out of the chains:"
  foreach name $plain {
    puts "scan:   no twin: $name"
  }
}
