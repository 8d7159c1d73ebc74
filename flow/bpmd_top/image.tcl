# Placement and routing pictures

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_STAGE).odb $::env(IMAGE_STAGE).sdc
set prefix [file join $::env(IMAGE_DIR) bpmd_top_$::env(IMAGE_STAGE)]

# Show macros, regions, pins and signal wiring without the power grid, and the cell density before routing
# Display controls reach save_image as options, since the session has no window.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
if {[string match 3_* $::env(IMAGE_STAGE)]} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution 0.25 {*}$options $prefix.png
puts "Wrote $prefix.png"
