# Scan chains, placed repair and timing at SS

# Stitch the chains by placement
source [file join [file dirname [info script]] scan_chains.tcl]

# Free scan_en, so that repair buffers its net and the shift paths, but leave its own paths untimed
# It changes only between shift and capture, cycles apart, and sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair the slew that legalization left on long spine wires, and the scan wiring
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
estimate_parasitics -placement

# Report the slack at both corners
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Write the worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_slow_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/3_place_slow_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_drv.rpt
