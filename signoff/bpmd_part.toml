include = "signoff/bpmd_part.limits.toml"
design = "designs/bpmd_part.json"

[files]
synth = "build/flow/bpmd_part/results/asap7/bpmd_part/base/1_2_yosys.v"
odb = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.odb"
gds = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds"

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
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# Port budgets
# The top's pair tap registers drive every input and capture every output a short spine hop away. The outside
# takes 60% of the period, since the partition registers every port at the pin and needs about 110 ps inside.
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
