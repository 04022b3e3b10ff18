# Levanzo-TKF sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop, at full rate
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_64x256 = 2.0

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register ring clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# vector stream, 65% of the period outside
[[timing.port]]
name = "vec_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# command port
[[timing.port]]
name = "cmd_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# result port
[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained stream rate against the rate the lane count allows
[[goal]]
figure = "stream_efficiency"
value = "bench_stream_beats * 32 / (bench_stream_cycles * bench_lanes)"
min = 0.99

# outline fixed at RTL freeze: 1.6:1 at 54% starting utilization with 32 lanes,
# die 219.456 x 138.780 um (30,456.1 um2)
[[goal]]
figure = "die_area_um2"
max = 30457
