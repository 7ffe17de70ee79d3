kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 placed instances, because synthesis settings alone move the count by half
cells = 164000

[limits]
# 3% at 1.25 times the peak workload's power; static drop scales with current, so 3 / 1.25 at the workload's own power
ir_drop_pct = 2.4

[timing]
# crossings between clk and hclk, and the asynchronous resets, arrive within one core period
max_delay_ns = 0.680

# core clock, 1.47 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "upper_off"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# fabric clock, 800 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func", "upper_off"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.035]

# scan shift, 200 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.000
uncertainty_ns = [0.008, 0.035]

# west edge, ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "upper_off"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# east edge, egress; the exchange-link arbiter resolves tready late and samples data early
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "upper_off"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# south edge, AHB-Lite and power control on hclk
[[timing.port]]
name = ["h*", "pwr_*"]
modes = ["func", "upper_off"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# test pins, against the clock of their chain
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# a neighbouring block on the same die drives every input and loads every output
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# estimate for every SRAM macro at the peak workload
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0 }

# throughput: an order every 48 cycles in each lane
[[goal]]
figure = "lane_cycles_per_order"
value = "bench_order_interval_cycles * bench_lanes"
max = 48.0

# latency: last ingress beat of a 64-byte order to its first egress beat, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 48.0

# outline fixed at RTL freeze: a 3:2 core at 63% utilization of the frozen netlist, 296.27 x 198.86 um
[[goal]]
figure = "die_area_um2"
max = 58916.0
