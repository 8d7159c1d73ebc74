include = "signoff/bpmd_top.limits.toml"
design = "design.json"

# Partition views: the routed partition's, or build/abstract from the placed partition before it is routed
[vars]
part_views = "build/views"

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
lef = "$part_views/bpmd_part.lef"
gds = "build/flow/bpmd_part/results/asap7/bpmd_part/base/6_final.gds"
lib = { slow = "$part_views/bpmd_part_slow.lib", typical = "$part_views/bpmd_part_typical.lib", fast = "$part_views/bpmd_part_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge_toggle", "u_reg_port.request_toggle"]
reason = "request and acknowledge toggles, each sampled by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.port_clear"]
reason = "register-side handshake clear, synchronized into clk before it clears the clk side's handshake flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_write", "u_reg_port.request_write_data"]
to = ["u_reg_file.address", "u_reg_file.link_write", "u_reg_file.table_write_data"]
reason = "request words held from the request toggle's flip until the acknowledge, loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held from the acknowledge toggle's flip until the next request, loaded on the synchronized toggle"

# Micro-bump feeds
# Each bump is a 16 um pad on a 40 um pitch for its rail, over three M9 straps, with a feed point on each strap
# at the pad's centre. The lines below were written by flow/bpmd_top/bump_sources.tcl from the top's floorplan.
[power]
sources.VDD = [
  ["M9", 24.314, 46.000], ["M9", 52.314, 46.000], ["M9", 58.314, 46.000], ["M9", 64.314, 46.000], ["M9", 92.314, 46.000],
  ["M9", 98.314, 46.000], ["M9", 104.314, 46.000], ["M9", 132.314, 46.000], ["M9", 138.314, 46.000], ["M9", 144.314, 46.000],
  ["M9", 172.314, 46.000], ["M9", 178.314, 46.000], ["M9", 184.314, 46.000], ["M9", 212.314, 46.000], ["M9", 218.314, 46.000],
  ["M9", 224.314, 46.000], ["M9", 252.314, 46.000], ["M9", 24.314, 86.000], ["M9", 52.314, 86.000], ["M9", 58.314, 86.000],
  ["M9", 64.314, 86.000], ["M9", 92.314, 86.000], ["M9", 98.314, 86.000], ["M9", 104.314, 86.000], ["M9", 132.314, 86.000],
  ["M9", 138.314, 86.000], ["M9", 144.314, 86.000], ["M9", 172.314, 86.000], ["M9", 178.314, 86.000], ["M9", 184.314, 86.000],
  ["M9", 212.314, 86.000], ["M9", 218.314, 86.000], ["M9", 224.314, 86.000], ["M9", 252.314, 86.000], ["M9", 24.314, 126.000],
  ["M9", 52.314, 126.000], ["M9", 58.314, 126.000], ["M9", 64.314, 126.000], ["M9", 92.314, 126.000], ["M9", 98.314, 126.000],
  ["M9", 104.314, 126.000], ["M9", 132.314, 126.000], ["M9", 138.314, 126.000], ["M9", 144.314, 126.000], ["M9", 172.314, 126.000],
  ["M9", 178.314, 126.000], ["M9", 184.314, 126.000], ["M9", 212.314, 126.000], ["M9", 218.314, 126.000], ["M9", 224.314, 126.000],
  ["M9", 252.314, 126.000], ["M9", 24.314, 166.000], ["M9", 52.314, 166.000], ["M9", 58.314, 166.000], ["M9", 64.314, 166.000],
  ["M9", 92.314, 166.000], ["M9", 98.314, 166.000], ["M9", 104.314, 166.000], ["M9", 132.314, 166.000], ["M9", 138.314, 166.000],
  ["M9", 144.314, 166.000], ["M9", 172.314, 166.000], ["M9", 178.314, 166.000], ["M9", 184.314, 166.000], ["M9", 212.314, 166.000],
  ["M9", 218.314, 166.000], ["M9", 224.314, 166.000], ["M9", 252.314, 166.000], ["M9", 24.314, 206.000], ["M9", 52.314, 206.000],
  ["M9", 58.314, 206.000], ["M9", 64.314, 206.000], ["M9", 92.314, 206.000], ["M9", 98.314, 206.000], ["M9", 104.314, 206.000],
  ["M9", 132.314, 206.000], ["M9", 138.314, 206.000], ["M9", 144.314, 206.000], ["M9", 172.314, 206.000], ["M9", 178.314, 206.000],
  ["M9", 184.314, 206.000], ["M9", 212.314, 206.000], ["M9", 218.314, 206.000], ["M9", 224.314, 206.000], ["M9", 252.314, 206.000],
  ["M9", 24.314, 246.000], ["M9", 52.314, 246.000], ["M9", 58.314, 246.000], ["M9", 64.314, 246.000], ["M9", 92.314, 246.000],
  ["M9", 98.314, 246.000], ["M9", 104.314, 246.000], ["M9", 132.314, 246.000], ["M9", 138.314, 246.000], ["M9", 144.314, 246.000],
  ["M9", 172.314, 246.000], ["M9", 178.314, 246.000], ["M9", 184.314, 246.000], ["M9", 212.314, 246.000], ["M9", 218.314, 246.000],
  ["M9", 224.314, 246.000], ["M9", 252.314, 246.000], ["M9", 24.314, 286.000], ["M9", 52.314, 286.000], ["M9", 58.314, 286.000],
  ["M9", 64.314, 286.000], ["M9", 92.314, 286.000], ["M9", 98.314, 286.000], ["M9", 104.314, 286.000], ["M9", 132.314, 286.000],
  ["M9", 138.314, 286.000], ["M9", 144.314, 286.000], ["M9", 172.314, 286.000], ["M9", 178.314, 286.000], ["M9", 184.314, 286.000],
  ["M9", 212.314, 286.000], ["M9", 218.314, 286.000], ["M9", 224.314, 286.000], ["M9", 252.314, 286.000], ["M9", 24.314, 326.000],
  ["M9", 52.314, 326.000], ["M9", 58.314, 326.000], ["M9", 64.314, 326.000], ["M9", 92.314, 326.000], ["M9", 98.314, 326.000],
  ["M9", 104.314, 326.000], ["M9", 132.314, 326.000], ["M9", 138.314, 326.000], ["M9", 144.314, 326.000], ["M9", 172.314, 326.000],
  ["M9", 178.314, 326.000], ["M9", 184.314, 326.000], ["M9", 212.314, 326.000], ["M9", 218.314, 326.000], ["M9", 224.314, 326.000],
  ["M9", 252.314, 326.000], ["M9", 24.314, 366.000], ["M9", 52.314, 366.000], ["M9", 58.314, 366.000], ["M9", 64.314, 366.000],
  ["M9", 92.314, 366.000], ["M9", 98.314, 366.000], ["M9", 104.314, 366.000], ["M9", 132.314, 366.000], ["M9", 138.314, 366.000],
  ["M9", 144.314, 366.000], ["M9", 172.314, 366.000], ["M9", 178.314, 366.000], ["M9", 184.314, 366.000], ["M9", 212.314, 366.000],
  ["M9", 218.314, 366.000], ["M9", 224.314, 366.000], ["M9", 252.314, 366.000], ["M9", 24.314, 406.000], ["M9", 52.314, 406.000],
  ["M9", 58.314, 406.000], ["M9", 64.314, 406.000], ["M9", 92.314, 406.000], ["M9", 98.314, 406.000], ["M9", 104.314, 406.000],
  ["M9", 132.314, 406.000], ["M9", 138.314, 406.000], ["M9", 144.314, 406.000], ["M9", 172.314, 406.000], ["M9", 178.314, 406.000],
  ["M9", 184.314, 406.000], ["M9", 212.314, 406.000], ["M9", 218.314, 406.000], ["M9", 224.314, 406.000], ["M9", 252.314, 406.000],
  ["M9", 24.314, 446.000], ["M9", 52.314, 446.000], ["M9", 58.314, 446.000], ["M9", 64.314, 446.000], ["M9", 92.314, 446.000],
  ["M9", 98.314, 446.000], ["M9", 104.314, 446.000], ["M9", 132.314, 446.000], ["M9", 138.314, 446.000], ["M9", 144.314, 446.000],
  ["M9", 172.314, 446.000], ["M9", 178.314, 446.000], ["M9", 184.314, 446.000], ["M9", 212.314, 446.000], ["M9", 218.314, 446.000],
  ["M9", 224.314, 446.000], ["M9", 252.314, 446.000], ["M9", 24.314, 486.000], ["M9", 52.314, 486.000], ["M9", 58.314, 486.000],
  ["M9", 64.314, 486.000], ["M9", 92.314, 486.000], ["M9", 98.314, 486.000], ["M9", 104.314, 486.000], ["M9", 132.314, 486.000],
  ["M9", 138.314, 486.000], ["M9", 144.314, 486.000], ["M9", 172.314, 486.000], ["M9", 178.314, 486.000], ["M9", 184.314, 486.000],
  ["M9", 212.314, 486.000], ["M9", 218.314, 486.000], ["M9", 224.314, 486.000], ["M9", 252.314, 486.000], ["M9", 24.314, 526.000],
  ["M9", 52.314, 526.000], ["M9", 58.314, 526.000], ["M9", 64.314, 526.000], ["M9", 92.314, 526.000], ["M9", 98.314, 526.000],
  ["M9", 104.314, 526.000], ["M9", 132.314, 526.000], ["M9", 138.314, 526.000], ["M9", 144.314, 526.000], ["M9", 172.314, 526.000],
  ["M9", 178.314, 526.000], ["M9", 184.314, 526.000], ["M9", 212.314, 526.000], ["M9", 218.314, 526.000], ["M9", 224.314, 526.000],
  ["M9", 252.314, 526.000],
]
sources.VSS = [
  ["M9", 4.314, 46.000], ["M9", 32.314, 46.000], ["M9", 38.314, 46.000], ["M9", 44.314, 46.000], ["M9", 72.314, 46.000],
  ["M9", 78.314, 46.000], ["M9", 84.314, 46.000], ["M9", 112.314, 46.000], ["M9", 118.314, 46.000], ["M9", 124.314, 46.000],
  ["M9", 152.314, 46.000], ["M9", 158.314, 46.000], ["M9", 164.314, 46.000], ["M9", 192.314, 46.000], ["M9", 198.314, 46.000],
  ["M9", 204.314, 46.000], ["M9", 232.314, 46.000], ["M9", 238.314, 46.000], ["M9", 244.314, 46.000], ["M9", 4.314, 86.000],
  ["M9", 32.314, 86.000], ["M9", 38.314, 86.000], ["M9", 44.314, 86.000], ["M9", 72.314, 86.000], ["M9", 78.314, 86.000],
  ["M9", 84.314, 86.000], ["M9", 112.314, 86.000], ["M9", 118.314, 86.000], ["M9", 124.314, 86.000], ["M9", 152.314, 86.000],
  ["M9", 158.314, 86.000], ["M9", 164.314, 86.000], ["M9", 192.314, 86.000], ["M9", 198.314, 86.000], ["M9", 204.314, 86.000],
  ["M9", 232.314, 86.000], ["M9", 238.314, 86.000], ["M9", 244.314, 86.000], ["M9", 4.314, 126.000], ["M9", 32.314, 126.000],
  ["M9", 38.314, 126.000], ["M9", 44.314, 126.000], ["M9", 72.314, 126.000], ["M9", 78.314, 126.000], ["M9", 84.314, 126.000],
  ["M9", 112.314, 126.000], ["M9", 118.314, 126.000], ["M9", 124.314, 126.000], ["M9", 152.314, 126.000], ["M9", 158.314, 126.000],
  ["M9", 164.314, 126.000], ["M9", 192.314, 126.000], ["M9", 198.314, 126.000], ["M9", 204.314, 126.000], ["M9", 232.314, 126.000],
  ["M9", 238.314, 126.000], ["M9", 244.314, 126.000], ["M9", 4.314, 166.000], ["M9", 32.314, 166.000], ["M9", 38.314, 166.000],
  ["M9", 44.314, 166.000], ["M9", 72.314, 166.000], ["M9", 78.314, 166.000], ["M9", 84.314, 166.000], ["M9", 112.314, 166.000],
  ["M9", 118.314, 166.000], ["M9", 124.314, 166.000], ["M9", 152.314, 166.000], ["M9", 158.314, 166.000], ["M9", 164.314, 166.000],
  ["M9", 192.314, 166.000], ["M9", 198.314, 166.000], ["M9", 204.314, 166.000], ["M9", 232.314, 166.000], ["M9", 238.314, 166.000],
  ["M9", 244.314, 166.000], ["M9", 4.314, 206.000], ["M9", 32.314, 206.000], ["M9", 38.314, 206.000], ["M9", 44.314, 206.000],
  ["M9", 72.314, 206.000], ["M9", 78.314, 206.000], ["M9", 84.314, 206.000], ["M9", 112.314, 206.000], ["M9", 118.314, 206.000],
  ["M9", 124.314, 206.000], ["M9", 152.314, 206.000], ["M9", 158.314, 206.000], ["M9", 164.314, 206.000], ["M9", 192.314, 206.000],
  ["M9", 198.314, 206.000], ["M9", 204.314, 206.000], ["M9", 232.314, 206.000], ["M9", 238.314, 206.000], ["M9", 244.314, 206.000],
  ["M9", 4.314, 246.000], ["M9", 32.314, 246.000], ["M9", 38.314, 246.000], ["M9", 44.314, 246.000], ["M9", 72.314, 246.000],
  ["M9", 78.314, 246.000], ["M9", 84.314, 246.000], ["M9", 112.314, 246.000], ["M9", 118.314, 246.000], ["M9", 124.314, 246.000],
  ["M9", 152.314, 246.000], ["M9", 158.314, 246.000], ["M9", 164.314, 246.000], ["M9", 192.314, 246.000], ["M9", 198.314, 246.000],
  ["M9", 204.314, 246.000], ["M9", 232.314, 246.000], ["M9", 238.314, 246.000], ["M9", 244.314, 246.000], ["M9", 4.314, 286.000],
  ["M9", 32.314, 286.000], ["M9", 38.314, 286.000], ["M9", 44.314, 286.000], ["M9", 72.314, 286.000], ["M9", 78.314, 286.000],
  ["M9", 84.314, 286.000], ["M9", 112.314, 286.000], ["M9", 118.314, 286.000], ["M9", 124.314, 286.000], ["M9", 152.314, 286.000],
  ["M9", 158.314, 286.000], ["M9", 164.314, 286.000], ["M9", 192.314, 286.000], ["M9", 198.314, 286.000], ["M9", 204.314, 286.000],
  ["M9", 232.314, 286.000], ["M9", 238.314, 286.000], ["M9", 244.314, 286.000], ["M9", 4.314, 326.000], ["M9", 32.314, 326.000],
  ["M9", 38.314, 326.000], ["M9", 44.314, 326.000], ["M9", 72.314, 326.000], ["M9", 78.314, 326.000], ["M9", 84.314, 326.000],
  ["M9", 112.314, 326.000], ["M9", 118.314, 326.000], ["M9", 124.314, 326.000], ["M9", 152.314, 326.000], ["M9", 158.314, 326.000],
  ["M9", 164.314, 326.000], ["M9", 192.314, 326.000], ["M9", 198.314, 326.000], ["M9", 204.314, 326.000], ["M9", 232.314, 326.000],
  ["M9", 238.314, 326.000], ["M9", 244.314, 326.000], ["M9", 4.314, 366.000], ["M9", 32.314, 366.000], ["M9", 38.314, 366.000],
  ["M9", 44.314, 366.000], ["M9", 72.314, 366.000], ["M9", 78.314, 366.000], ["M9", 84.314, 366.000], ["M9", 112.314, 366.000],
  ["M9", 118.314, 366.000], ["M9", 152.314, 366.000], ["M9", 158.314, 366.000], ["M9", 164.314, 366.000], ["M9", 192.314, 366.000],
  ["M9", 198.314, 366.000], ["M9", 204.314, 366.000], ["M9", 232.314, 366.000], ["M9", 238.314, 366.000], ["M9", 244.314, 366.000],
  ["M9", 4.314, 406.000], ["M9", 32.314, 406.000], ["M9", 38.314, 406.000], ["M9", 44.314, 406.000], ["M9", 72.314, 406.000],
  ["M9", 78.314, 406.000], ["M9", 84.314, 406.000], ["M9", 112.314, 406.000], ["M9", 118.314, 406.000], ["M9", 124.314, 406.000],
  ["M9", 152.314, 406.000], ["M9", 158.314, 406.000], ["M9", 164.314, 406.000], ["M9", 192.314, 406.000], ["M9", 198.314, 406.000],
  ["M9", 204.314, 406.000], ["M9", 232.314, 406.000], ["M9", 238.314, 406.000], ["M9", 244.314, 406.000], ["M9", 4.314, 446.000],
  ["M9", 32.314, 446.000], ["M9", 38.314, 446.000], ["M9", 44.314, 446.000], ["M9", 72.314, 446.000], ["M9", 78.314, 446.000],
  ["M9", 84.314, 446.000], ["M9", 112.314, 446.000], ["M9", 118.314, 446.000], ["M9", 124.314, 446.000], ["M9", 152.314, 446.000],
  ["M9", 158.314, 446.000], ["M9", 164.314, 446.000], ["M9", 192.314, 446.000], ["M9", 198.314, 446.000], ["M9", 204.314, 446.000],
  ["M9", 232.314, 446.000], ["M9", 238.314, 446.000], ["M9", 244.314, 446.000], ["M9", 4.314, 486.000], ["M9", 32.314, 486.000],
  ["M9", 38.314, 486.000], ["M9", 44.314, 486.000], ["M9", 72.314, 486.000], ["M9", 78.314, 486.000], ["M9", 84.314, 486.000],
  ["M9", 112.314, 486.000], ["M9", 118.314, 486.000], ["M9", 124.314, 486.000], ["M9", 152.314, 486.000], ["M9", 158.314, 486.000],
  ["M9", 164.314, 486.000], ["M9", 192.314, 486.000], ["M9", 198.314, 486.000], ["M9", 204.314, 486.000], ["M9", 232.314, 486.000],
  ["M9", 238.314, 486.000], ["M9", 244.314, 486.000], ["M9", 4.314, 526.000], ["M9", 32.314, 526.000], ["M9", 38.314, 526.000],
  ["M9", 44.314, 526.000], ["M9", 72.314, 526.000], ["M9", 78.314, 526.000], ["M9", 84.314, 526.000], ["M9", 112.314, 526.000],
  ["M9", 118.314, 526.000], ["M9", 124.314, 526.000], ["M9", 152.314, 526.000], ["M9", 158.314, 526.000], ["M9", 164.314, 526.000],
  ["M9", 192.314, 526.000], ["M9", 198.314, 526.000], ["M9", 204.314, 526.000], ["M9", 232.314, 526.000], ["M9", 238.314, 526.000],
  ["M9", 244.314, 526.000],
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
