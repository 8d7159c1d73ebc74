include = "signoff/bpmd_part_eco.limits.toml"
design = "designs/bpmd_part_eco.json"

# The patched RTL and bench are copies under build/eco (make eco-rtl, eco-bench)
[files]
synth = "build/eco/flow/results/asap7/bpmd_part/eco/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/bpmd_part/eco/6_final.odb"
gds = "build/eco/flow/results/asap7/bpmd_part/eco/6_final.gds"

# Start from the signed-off partition
# Outline, pins, their order, the ports and the clock tree stay. [frozen] has no item for the SRAMs alone, and its
# placement item fails on any moved cell, so the SRAMs count among the cells that the goal below bounds.
[frozen]
start = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]

# Move or remove at most 3% of the start's standard cells
# The start's count is the final placed_cells less the cells that the ECO added, plus those that it removed.
[[goal]]
figure = "eco_cells_moved"
value = "cells_moved + cells_removed"

[[goal]]
figure = "eco_cells_moved_pct"
value = "100 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3

# Random cycles where the RTL check's proof is incomplete
# The proof leaves some bits of the rotator multipliers' partial products (ic_low or ic_high) undecided, and the check
# then compares the final netlist with the RTL over random runs. The default bar is 20,000 cycles; 2,000,000 took 31
# minutes of the check on three loaded cores, which the top's flow hides in make signoff.
[limits]
random_cycles = 2000000

# Bank SRAM
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bpmd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpmd_part.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement, and the ECO's flops join the chains"

# Port budgets
# The same as the signed-off partition's, since the ECO keeps every port and its register.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.5625]
output_ns = [-0.015, 0.5625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 6.0]
output_ns = [-0.015, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power from the bench's sustained stream of range bins
[power]
workload = "+test=stream"
