# sf_slice, deep tracker derivative: the specification's limits with 48
# tracker entries and the 64x64 payload macro
# planned size is about 85,000 placed cells; this ceiling is twice that

kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.0

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west: home agent on clk_core
[[timing.port]]
name = ["ha_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# north: CCIX ports on clk_div2
[[timing.port]]
name = ["ccix*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# south: AXI4-Lite on clk_div2
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# south: RAS and event bus on clk_div4
[[timing.port]]
name = ["ras_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# south: resets and phase outputs on clk_core
[[timing.port]]
name = ["rst_*", "div*_phase"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# south: scan ports in functional mode, where the SDC times them on clk_core
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# throughput, from the workload run
[[goal]]
figure = "bench_lookup_per_kcycle"
min = 1000

[[goal]]
figure = "bench_update_per_kcycle"
min = 500

# latency without contention, in clk_core cycles
[[goal]]
figure = "bench_snoop_latency_cycles"
max = 8

[[goal]]
figure = "bench_completion_latency_cycles"
max = 6

# all-update stream at the derivative's snoop round trip of 56 clk_core cycles
[[goal]]
figure = "bench_update_long_trip_per_kcycle"
min = 500
