name,figure,value
bpmd_part,cell_area_um2,2668.61
bpmd_part,core_area_um2,12789.9
bpmd_part,die_area_um2,13036.4
bpmd_part,excepted_endpoints,0
bpmd_part,exceptions,2
bpmd_part,hold_slack_ns,0.004299
bpmd_part,period_ns,0.9375
bpmd_part,power_mw,64.0522
bpmd_part,setup_slack_ns,0.020137
bpmd_part,synth_cells,20901
bpmd_part,timed_endpoints,6642
bpmd_part,wire_length_um,122839
