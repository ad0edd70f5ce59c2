# Worst slack at every port of a level, from its layout, its flat netlist or its timing model

set source $::env(PORTS_SOURCE)
set out $::env(PORTS_OUT)
if {$source ni {layout flat reference model}} {
  puts "ports: PORTS_SOURCE is $source, not layout, flat, reference or model"
  exit 1
}
set inputs [concat $::env(PORTS_LIBS) $::env(PORTS_SDC)]
switch $source {
  layout { lappend inputs $::env(PORTS_DB) $::env(PORTS_SPEF) }
  flat - reference { lappend inputs {*}$::env(PORTS_NETLISTS) $::env(PORTS_SPEF) {*}$::env(PORTS_PARTITION_SPEF) }
  model { lappend inputs $::env(PORTS_NETLISTS) {*}$::env(PORTS_BOUNDS) }
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "ports: $path is missing"
    exit 1
  }
}
file delete -force $out
set level $::env(PORTS_LEVEL)
puts "ports: $level from the $source with $::env(PORTS_SDC)"

foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}

# Read the constraints, all of them or those that a model can take. With
# port_bounds set, a max-delay exception from ports is left out.
proc read_constraints {path skip {port_bounds 0}} {
  set file [open $path r]
  set command ""
  set count 0
  foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string match {*\\} $line]} {
      continue
    }
    set from_ports [expr {[regexp {^\s*set_max_delay\M} $command] && [string match "*-from*get_ports*" $command]
                          && ![regexp -- {-to\M} $command]}]
    if {[regexp {^\s*(\S+)} $command -> name] && $name ni $skip && ![string match "#*" $name]
        && !($port_bounds && $from_ports)} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  close $file
  return $count
}

switch $source {
  layout {
    # The layout with the original constraints, budgets counted from the tree
    read_db $::env(PORTS_DB)
    read_spef $::env(PORTS_SPEF)
    unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SDC_SCAN_EN_FREE)
    set ::clock_tree_built 1
    foreach sdc $::env(PORTS_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  flat - reference {
    # The netlists of both levels, each copy of the partition with its own parasitics
    foreach netlist $::env(PORTS_NETLISTS) {
      read_verilog $netlist
    }
    link_design $level
    set unresolved 0
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
      if {[get_property $cell liberty_cell] in {NULL {}}} {
        incr unresolved
      }
    }
    if {$unresolved > 0} {
      puts "ports: $unresolved cells have no library cell"
      exit 1
    }
    read_spef $::env(PORTS_SPEF)
    foreach partition $::env(PORTS_PARTITIONS) {
      read_spef -path $partition $::env(PORTS_PARTITION_SPEF)
    }
    foreach sdc $::env(PORTS_SDC) {
      read_constraints $sdc {}
    }
  }
  model {
    # A wrapper with the level's ports around one instance of its model
    set netlist [open $::env(PORTS_NETLISTS) r]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $netlist line] >= 0} {
      if {[regexp "^module $level\\M" $line]} {
        set inside 1
        continue
      }
      if {!$inside} {
        continue
      }
      if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
        break
      }
    }
    close $netlist
    if {![llength $names]} {
      puts "ports: no ports of $level in $::env(PORTS_NETLISTS)"
      exit 1
    }
    set wrapper $out.wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_wrapper ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${level}_wrapper
    file delete $wrapper
    if {[get_property [get_cells u_block] liberty_cell] in {NULL {}}} {
      puts "ports: the model of $level is not loaded"
      exit 1
    }

    # Apply the level's derates to the model too, because its arcs are written
    # at the corner's plain delays, as a level above times them. The ports
    # under a max-delay exception take their bounds at the model's pins instead.
    set bounds $::env(PORTS_BOUNDS)
    set count 0
    foreach sdc $::env(PORTS_SDC) {
      incr count [read_constraints $sdc {current_design} [llength $bounds]]
    }
    puts "ports: $count constraints on the wrapper"
    foreach path $bounds {
      set count [read_constraints $path {}]
      puts "ports: $count port bounds from $path"
      if {$count == 0} {
        puts "ports: $path holds no bound"
        exit 1
      }
    }
  }
}

# Write the worst setup and hold slack through every port. A clock may have
# several source ports.
set clock_ports {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_ports [get_full_name $clock_source]
  }
}
set file [open $out.partial w]
puts $file "source $source"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $file [format "port %s %s setup %s hold %s" $name [get_property $port direction] $setup $hold]
  incr count
}
puts $file "end"
close $file
file rename -force $out.partial $out
puts "ports: $level $source, $count ports into $out"
