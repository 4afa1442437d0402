# Picture of a placed level

source flow/lib/common.tcl

flow_read_lef
read_def $::results/3_2_place_dp.def
save_image -resolution 1.0 $::results/3_2_place_dp.png
puts "picture: wrote $::results/3_2_place_dp.png"
