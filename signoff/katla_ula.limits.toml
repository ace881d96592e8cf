# katla_ula: the top, with six ula_slice instances
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000 of the top's own logic, as a ceiling

[limits]
ir_drop_pct = 2.0              # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.90422            # 1.10592 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]                # west bin streams
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]                # east results, AXI4-Stream
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]                # east APB4, on pclk
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_analysis_cycles"
max = 36000

[[goal]]                       # three slice columns, 10 um channels, 1.5:1, from the RTL freeze
figure = "die_area_um2"
max = 421500
