# Setup repair before legalization

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Connect the supplies of every cell added since the floorplan
global_connect
