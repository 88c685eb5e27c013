# Terrapin-LAR limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the block's synthesized size of about 94,000 cells, which replaces the
# planned 48,000 because the storage that the function needs already takes 24,800 flip-flops
cells = 188000

[limits]
ir_drop_pct = 2

# Crossings and asynchronous inputs bounded to one core_clk period
[timing]
max_delay_ns = 0.8889

# core_clk at 1.125 GHz and its forwarded copies
[[timing.clock]]
name = ["core_clk", "txa_clk", "txb_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

# RX lane clocks at 937.5 MHz plus 200 ppm
[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 1.0664
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Any other functional clock runs at the core period
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# RX lanes, center-aligned, valid 300 ps either side of the edge at the pins
[[timing.port]]
name = ["rxa_*", "rxb_*"]
modes = ["func"]
input_ns = [0.3, 0.7664]
against = "pin"

# TX lanes, edge-aligned within 50 ps of the forwarded clock at the pins
[[timing.port]]
name = ["txa_*", "txb_*"]
modes = ["func"]
output_ns = [0.05, -0.05]
against = "pin"
load_ff = 5

# Engine and result interfaces
[[timing.port]]
name = ["eng_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

# Register ring, 40% of its period both ways
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Responses retired per 1,000 core_clk cycles in the full-rate workload
[[goal]]
figure = "bench_responses_per_kcycle"
min = 780

# RX cycles in which a host held a word back for lack of credit or for XOFF
[[goal]]
figure = "bench_rx_stall_cycles"
max = 0

# Least margin of any command against 2 RX plus 9 core cycles, engine contention aside
[[goal]]
figure = "bench_dispatch_latency_slack_ps"
min = 0

# Outline of the frozen RTL at 53% utilization: the bounding box of the L whose core holds the
# final layout's 26,660 um2 of cells, taps and macros at 53%
[[goal]]
figure = "die_area_um2"
max = 70100
