# Picture of a placed level

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_place_dp"}]

flow_read_lef
read_def $::results/$stage.def
save_image -resolution 1.0 $::results/$stage.png
puts "picture: wrote $::results/$stage.png"
