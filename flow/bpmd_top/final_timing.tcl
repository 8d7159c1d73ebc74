# Final timing at each corner

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Hold scan_en low again, as the functional mode does
# The flow released it for repair after the tree.
set_case_analysis 0 [get_ports scan_en]

# Annotate each corner with its own read of the extracted parasitics
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Report slack, electrical checks and the worst paths
report_corner_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end

# Report the clock figures and the hold buffers
report_clock_figures
report_hold_buffers
