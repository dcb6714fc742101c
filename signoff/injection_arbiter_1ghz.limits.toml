# Injection arbiter, 1 GHz grade: the specification's limits
# Same function, outline and pins as release 1.1. The core clock is 1 GHz and
# the AXI4-Lite clock 500 MHz, still synchronous 2:1. Every functional port
# budget is the 850 MHz budget scaled by 1000/1176 and rounded up to the ps.
# Memory power is 2 mW per memory at 850 MHz, scaled to 1 GHz and rounded up.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["grant*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["credit_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = ["feedback_*"]
modes = ["func"]
input_ns = [0.0, 0.553]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.004]
output_ns = [0.0, 1.004]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.400]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_grants_per_cycle"
min = 1.9

[[goal]]
figure = "bench_request_to_grant_cycles"
max = 10

# The outline of release 1.1: the bounding box of the L-shaped die
# (179.82 x 112.32 um).
[[goal]]
figure = "die_area_um2"
max = 20200
