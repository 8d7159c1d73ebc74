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
lib = { slow = "build/abstract/bpmd_part_slow.lib", fast = "build/abstract/bpmd_part_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bpmd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpmd_top.shift.sdc"]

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
