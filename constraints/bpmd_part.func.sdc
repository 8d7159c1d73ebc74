# bpmd_part functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Main clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the ports
# Inputs come from a spine buffer in the top. Outputs see about 20 um of top wiring and one buffer input.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n wr_* rd_* ph_* cfg_sdi scan_en scan_in*}]
set_load 2 [get_ports {clk rst_n wr_* rd_* ph_* cfg_sdi scan_en scan_in*}]
set_load 4 [get_ports {vc_* cfg_sdo scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, since its Liberty is a typical view used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine inputs
# Give the outside 60% of the period, since the top's tap register, spine wiring and skew need about 240 ps at SS
# and the pin register inside about 110 ps.
set_input_delay {*}$outside -max 562.5 [get_ports {rst_n wr_* rd_* ph_* cfg_sdi}]

# Allow 15 ps of outside delay, the tap register's 33 ps at FF less derate and 15 ps of skew.
set_input_delay {*}$outside -min 15 [get_ports {rst_n wr_* rd_* ph_* cfg_sdi}]

# Spine outputs
# Give the outside 60% of the period, since its wiring, the tap register's setup and skew need about 185 ps at SS
# and the port register with its output buffer about 110 ps.
set_output_delay {*}$outside -max 562.5 [get_ports {vc_* cfg_sdo}]

# Hold each output 15 ps past the edge to cover the tap register's hold and skew.
set_output_delay {*}$outside -min -15 [get_ports {vc_* cfg_sdo}]

# Scan ports
# Take the spine budgets, since the top joins the chains through its own tap registers.
set_input_delay {*}$outside -max 562.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 15 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 562.5 [get_ports scan_out*]
set_output_delay {*}$outside -min -15 [get_ports scan_out*]
