# Partition abstract views

set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Read one corner's libraries
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}

# Read the partition database
puts "Reading $::env(PART_DB) for the $corner corner"
read_db $::env(PART_DB)

# Read the partition's constraints without its port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set sdc_in [open $::env(PART_SDC)]
set sdc_out [open $out_dir/bpmd_part_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out_dir/bpmd_part_$corner.sdc

# Estimate the wiring where cells are placed
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  puts "No placed cells: the timing model has no wiring"
}

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bpmd_part_$corner -cell_name bpmd_part $out_dir/bpmd_part_$corner.lib
puts "Wrote $out_dir/bpmd_part_$corner.lib"

# Write the outputs' early clock-to-output beside the slow and fast views, for the top's hold repair at both corners
if {$corner in {slow fast}} {
  source [file join [file dirname [info script]] .. bpmd_part output_early.tcl]
  write_output_early $out_dir/bpmd_part_${corner}_output_early.tsv
}

# Write the abstract LEF once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/bpmd_part.lef
  puts "Wrote $out_dir/bpmd_part.lef"
}
