include = "signoff/bpmd_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/bpmd_top/results/asap7/bpmd_top/base/1_2_yosys.v"
odb = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.odb"
gds = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.gds"

# Phase table SRAM
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Bank SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Hardened partition
[[macro]]
name = "bpmd_part"
lef = "build/abstract/bpmd_part.lef"
gds = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds"
lib = { slow = "build/abstract/bpmd_part_slow.lib", typical = "build/abstract/bpmd_part_typical.lib", fast = "build/abstract/bpmd_part_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bpmd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpmd_top.shift.sdc"]

# Drivers and loads
# Every input comes from a buffer of the neighbouring block, and every output sees about 20 um of SoC wiring and
# one buffer input.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "reg_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports
# In the functional mode the scan ports take the FFT and angle-engine budgets. In shift mode the tester's budgets
# are 40% of the 10 ns shift period, and the functional ports keep their functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "ang_*"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
