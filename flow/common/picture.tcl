# Layout picture of a saved stage

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set def $::env(RESULTS_DIR)/$stage.def
if {![file exists $def]} {
  puts "picture: $def is missing"
  exit 1
}

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(HTREE_TRUNK_LEF)]} {
  read_lef $::env(HTREE_TRUNK_LEF)
}
read_def $def

# Draw cells, macros and pins without the nets
set image $::env(REPORTS_DIR)/$stage.png
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
if {[info exists ::env(PICTURE_FILE)]} {
  set image $::env(PICTURE_FILE)
}
# Show the signal and clock wires of a routed stage
set wires [expr {[string match {[56]_*} $stage] ? "true" : "false"}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $image
puts "picture: wrote $image"
