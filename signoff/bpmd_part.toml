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
