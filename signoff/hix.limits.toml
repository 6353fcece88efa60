kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # seven-layer stack
top_supply_layer = "M7"

[power]
corner = "SS"
# Each macro is analysed at its full-load power or above: 256x256 4.0 mW, 256x34 1.0 mW, 256x64 1.2 mW.
# signoff adds macro_mw to the power that the macro's own Liberty gives from the workload and accepts only
# a figure above zero. The 256x256 Liberty gave 3.30 to 3.47 mW in run rel-4, so 0.7 mW brings it to its
# figure. The 256x34 and 256x64 Liberty gave 3.0 mW each, above their figures, so they take no addition and
# are analysed about 5.8 mW high in all.
macro_mw.fakeram7_256x256 = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 0.999

[[goal]]
figure = "bench_hit_updates_per_cycle"
min = 0.499

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# outline fixed at RTL freeze: 180.00 x 171.72 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30900
max = 30920
