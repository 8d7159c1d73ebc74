# Partition views for one corner

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read this corner's libraries alone
# With both corners loaded, the fast view would get the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the constraints without their port drivers
# write_timing_model would count the clock port's driving cell into every arc, and the top times its own drivers.
set sdc_in [open $::env(PART_SDC)]
set sdc_out [open $view_dir/bpmd_part_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# Time the built tree, then read the parasitics again, since loads set after them are timed wrongly
set ::clock_tree_built 1
source $view_dir/bpmd_part_$corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model, and the abstract once
write_timing_model -library_name bpmd_part_$corner -cell_name bpmd_part $view_dir/bpmd_part_$corner.lib
puts "Wrote $view_dir/bpmd_part_$corner.lib"

# Write the outputs' early clock-to-output beside the slow and fast views, for the top's hold repair at both corners
if {$corner in {slow fast}} {
  source [file join [file dirname [info script]] output_early.tcl]
  write_output_early $view_dir/bpmd_part_${corner}_output_early.tsv
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bpmd_part.lef
  puts "Wrote $view_dir/bpmd_part.lef"
}
