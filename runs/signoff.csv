name,figure,value
bpmd_part,cell_area_um2,2736.01
bpmd_part,core_area_um2,11955.7
bpmd_part,die_area_um2,12193.5
bpmd_part,excepted_endpoints,0
bpmd_part,exceptions,2
bpmd_part,hold_slack_ns,0.015973
bpmd_part,period_ns,0.9375
bpmd_part,power_mw,64.1907
bpmd_part,setup_slack_ns,0.009964
bpmd_part,synth_cells,21174
bpmd_part,timed_endpoints,6642
bpmd_part,wire_length_um,122376
