kind = "block"
kit = "asap7"
cells = 36000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "npu_in_ready"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "npu_in_*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "npu_out_ready"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "npu_out_*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_layer_cycles"
max = 90000

[[goal]]
figure = "bench_bank_latency_cycles"
max = 6
