# ula_slice: the hardened slice, placed six times in katla_ula
kind = "block"
kit = "asap7"
cells = 92000                  # twice the planned 46,000, as a ceiling

[limits]
ir_drop_pct = 0.5              # the slice's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power.macro_mw]               # SRAM power at full rate, estimates from the requirements
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeram_256x64 = 0.8
fakeram7_256x32 = 0.8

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

[[goal]]
figure = "bench_analysis_cycles"
max = 36000

[[goal]]                       # outline at 62% starting utilization, from the RTL freeze
figure = "die_area_um2"
max = 51200
