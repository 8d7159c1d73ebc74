# bpmd_top functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Main clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan_en low because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the ports
# Every input comes from a buffer of the neighbouring block. Outputs see about 20 um of SoC wiring and one buffer input.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n fft_* reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_en scan_in*}]
set_load 2 [get_ports {clk reg_clk rst_n fft_* reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_en scan_in*}]
set_load 4 [get_ports {ang_* reg_ack reg_rdata* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table SRAM by 10%, since its Liberty is a typical view used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# FFT input bus
set_input_delay {*}$core_outside -max 420 [get_ports fft_*]
set_input_delay {*}$core_outside -min 0 [get_ports fft_*]

# Angle engine output bus
set_output_delay {*}$core_outside -max 470 [get_ports ang_*]
set_output_delay {*}$core_outside -min 0 [get_ports ang_*]

# Register port
set_input_delay {*}$register_outside -max 1600 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside -max 1600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
# Hold scan_in low, because the SoC's test controller holds it with scan_en outside shift. Each scan_in[i] enters
# partition i first and runs some 450 um up the spine to the farthest pair, a path that only shift mode uses.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Give the chains' outputs the angle-engine budget. Each chain ends on a band register cleared in reset.
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$register_outside -max 1600 [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Their bound below ignores clock latency, so they count from each clock's ideal edge. Counted from the mean register
# arrival, an input delay would bring the insertion delay (about 776 ps at SS, integration guide, Clocks) into the bound that
# the latency leaves out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Bound each reset pin to one period of its clock and drop its hold check.
# Both pins are asynchronous and reach only the first stage of a two-flop synchronizer, which absorbs any arrival time.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# Bound every path between the clocks to one clk period, counted without clock latency. Each request and acknowledge
# crosses as a toggle into a two-flop synchronizer, and the address, data and read data it qualifies are held for at
# least two cycles of the receiving clock, so this bound keeps every held word ahead of its toggle.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks clk] -to [get_clocks reg_clk]

# Drop hold between the clocks, since their edges have no fixed phase and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
