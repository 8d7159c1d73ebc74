# Placement, density and routing pictures

# Run from the project root with the flow's environment and the GUI drawing off screen, for example
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/bpmd_part/config.mk WORK_HOME=build/flow/bpmd_part \
#     run RUN_SCRIPT=flow/bpmd_part/image.tcl IMAGE_STAGE=3_place IMAGE_DIR=runs \
#     OPENROAD_CMD="openroad -gui -exit -no_init -threads 6"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_STAGE).odb $::env(IMAGE_STAGE).sdc

set prefix [file join $::env(IMAGE_DIR) bpmd_part_$::env(IMAGE_STAGE)]
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells, SRAMs, blockages and pins, without power
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -area $area -width 800 $prefix.png
puts "Wrote $prefix.png"

# Colour the placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 800 ${prefix}_density.png
puts "Wrote ${prefix}_density.png"

# Show the signal and clock wiring of a routed stage
if {[regexp {^[56]_} $::env(IMAGE_STAGE)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -area $area -width 800 ${prefix}_routing.png
  puts "Wrote ${prefix}_routing.png"
}
