kind = "block"
kit = "asap7"
cells = 24000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "ang_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.5

[[goal]]
figure = "bench_mcells_per_s"
min = 266.6

[[goal]]
figure = "bench_latency_cycles"
max = 23
