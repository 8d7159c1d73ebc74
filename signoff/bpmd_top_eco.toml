include = ["signoff/bpmd_top_eco.limits.toml", "signoff/bpmd_top.common.toml"]
design = "designs/bpmd_top_eco.json"

# The top as it ships: the release top's layout with the code-row select partition (bpmd_part_eco) in all eight
# places. The patched RTL and bench are copies under build/eco (make eco-rtl, eco-bench). The database is the top's
# own routed database, since the ECO partition's abstract equals the frozen partition's byte for byte (make
# top-eco-final checks it), and the GDS is that layout streamed with the ECO partition's GDS (flow/top_eco.mk).
[files]
synth = "build/flow/bpmd_top/results/asap7/bpmd_top/base/1_2_yosys.v"
odb = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.odb"
gds = "build/top_eco/flow/results/asap7/bpmd_top/eco/6_final.gds"

# The top's layout as signed off
# No top cell may move, and none does, since the database is the top's own. The sign-off command refuses a start file
# equal to the database, so the start is the DEF that the top's final stage wrote from it: the check confirms that the
# two agree. A repair for the ECO views would be a scripted stage on a copy, with its own count of moved and added
# cells.
[frozen]
start = "build/flow/bpmd_top/results/asap7/bpmd_top/base/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]

# Random cycles where the RTL check's proof is incomplete
# The bar of the ECO partition, though the top's proof has left nothing to random runs so far, since the partition is
# a black box at this level.
[limits]
random_cycles = 2000000

# ECO partition
# Its views are the ECO hand-off's, written one corner a session from an SDC without driving cells, and copied under
# the names that the top's flow reads (make top-eco-views). The levels check reads the ECO partition's own sign-off.
[[macro]]
name = "bpmd_part"
lef = "build/top_eco/views/bpmd_part.lef"
gds = "build/eco/flow/results/asap7/bpmd_part/eco/6_final.gds"
lib = { slow = "build/top_eco/views/bpmd_part_slow.lib", typical = "build/top_eco/views/bpmd_part_typical.lib", fast = "build/top_eco/views/bpmd_part_fast.lib" }
report = "build/signoff/bpmd_part_eco/report.json"
