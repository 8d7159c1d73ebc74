include = ["signoff/bpmd_top.limits.toml", "signoff/bpmd_top.common.toml"]
design = "design.json"

# Partition views: the routed partition's, or build/abstract from the placed partition before it is routed
[vars]
part_views = "build/views"

[files]
synth = "build/flow/bpmd_top/results/asap7/bpmd_top/base/1_2_yosys.v"
odb = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.odb"
gds = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.gds"

# Hardened partition
[[macro]]
name = "bpmd_part"
lef = "$part_views/bpmd_part.lef"
gds = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds"
lib = { slow = "$part_views/bpmd_part_slow.lib", typical = "$part_views/bpmd_part_typical.lib", fast = "$part_views/bpmd_part_fast.lib" }
