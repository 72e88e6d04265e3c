kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.053]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.978]
output_ns = [0.0, 0.978]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.445]

[[goal]]
figure = "bench_latency_cycles"
max = 16684
