name,figure,value
bpmd_part,cell_area_um2,2683.38
bpmd_part,core_area_um2,11955.7
bpmd_part,die_area_um2,12193.5
bpmd_part,excepted_endpoints,0
bpmd_part,exceptions,2
bpmd_part,hold_slack_ns,0.007926
bpmd_part,period_ns,0.9375
bpmd_part,power_mw,64.0778
bpmd_part,setup_slack_ns,0.018971
bpmd_part,synth_cells,21174
bpmd_part,timed_endpoints,6642
bpmd_part,wire_length_um,121866
bpmd_part_eco,cell_area_um2,2763.04
bpmd_part_eco,core_area_um2,11955.7
bpmd_part_eco,die_area_um2,12193.5
bpmd_part_eco,eco_cells_moved,56
bpmd_part_eco,eco_cells_moved_pct,0.25974
bpmd_part_eco,excepted_endpoints,0
bpmd_part_eco,exceptions,2
bpmd_part_eco,hold_slack_ns,0.006212
bpmd_part_eco,period_ns,0.9375
bpmd_part_eco,power_mw,64.6055
bpmd_part_eco,setup_slack_ns,0.018979
bpmd_part_eco,synth_cells,23103
bpmd_part_eco,timed_endpoints,6722
bpmd_part_eco,wire_length_um,140974
bpmd_top,bench_latency_cycles,18
bpmd_top,bench_mcells_per_s,266.667
bpmd_top,cell_area_um2,2952.11
bpmd_top,core_area_um2,136404
bpmd_top,die_area_um2,139185
bpmd_top,excepted_endpoints,352
bpmd_top,exceptions,17
bpmd_top,hold_slack_ns,0.006373
bpmd_top,max_delays_ns,14.9375
bpmd_top,period_ns,0.9375
bpmd_top,power_mw,538.586
bpmd_top,setup_slack_ns,0.011497
bpmd_top,synth_cells,9322
bpmd_top,timed_endpoints,19617
bpmd_top,wire_length_um,522317
bpmd_top_eco,bench_latency_cycles,18
bpmd_top_eco,bench_mcells_per_s,266.667
bpmd_top_eco,cell_area_um2,2952.11
bpmd_top_eco,core_area_um2,136404
bpmd_top_eco,die_area_um2,139185
bpmd_top_eco,excepted_endpoints,352
bpmd_top_eco,exceptions,17
bpmd_top_eco,hold_slack_ns,0.006373
bpmd_top_eco,max_delays_ns,14.9375
bpmd_top_eco,period_ns,0.9375
bpmd_top_eco,power_mw,542.809
bpmd_top_eco,setup_slack_ns,0.011497
bpmd_top_eco,synth_cells,9322
bpmd_top_eco,timed_endpoints,19617
bpmd_top_eco,wire_length_um,522317
