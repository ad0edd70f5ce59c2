# H-tree layer check on a damaged layout

source $::env(TOP_DIR)/htree_layers.tcl
read_db $::env(TEST_DB)
set source $::env(TEST_SOURCE)
set block [ord::get_db_block]

# Check the layout as it is
puts "htree layers test: clean $source of [file tail $::env(TEST_DB)]"
if {[catch {check_htree_layers $source} message]} {
  puts "FAIL: the check fails the clean layout: $message"
  exit 1
}

# Name the buffer whose net runs longest below M6 as an H trunk buffer
# The net must have one load, so that its pin stubs cannot hold that wire,
# and at least 10 um below M6. The longest is taken, because near its pins
# a short run lies within the stubs that the check allows.
set lowest [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set damaged ""
set longest 10.0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match htree_* [$inst getName]]
      || $output eq "NULL" || [$output getNet] eq "NULL"
      || [llength [[$output getNet] getITerms]] != 2 || [llength [[$output getNet] getBTerms]] != 0} {
    continue
  }
  set net [$output getNet]
  set low 0.0
  if {$source eq "wires" && [$net getWire] ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] < $lowest} {
        set low [expr {$low + max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
      }
    }
  } elseif {$source eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < $lowest} {
        set low [expr {$low + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
      }
    }
  }
  if {$low > $longest} {
    set damaged $inst
    set longest $low
  }
}
if {$damaged eq ""} {
  puts "FAIL: no buffer whose net runs 10 um below M6"
  exit 1
}
puts [format "htree layers test: %s, %.1f um below M6, renamed htree_trunk_99" [$damaged getName] $longest]
$damaged rename htree_trunk_99

# Check the damaged layout
if {![catch {check_htree_layers $source} message]} {
  puts "FAIL: the check passes a layout whose H runs below M6"
  exit 1
}
puts "htree layers test: the damaged layout fails: $message"
puts "PASS: the H-tree layer check fails a damaged $source"
