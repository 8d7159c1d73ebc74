# Timing at SS of a placed stage

# Run from the project root with the flow's environment, for example
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/bpmd_part/config.mk WORK_HOME=build/flow/bpmd_part \
#     run RUN_SCRIPT=flow/bpmd_part/report_timing.tcl REPORT_STAGE=3_3_place_gp
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count failing endpoints
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "failing setup endpoints $failing"

# Worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# Port paths and the SRAM read path
report_checks -path_delay max -from [all_inputs] -format end
report_checks -path_delay max -to [all_outputs] -format end
report_checks -path_delay max -through [get_pins -hierarchical */rd_out*] -format end
