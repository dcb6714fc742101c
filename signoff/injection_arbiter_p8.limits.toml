# Injection arbiter, eight-path derivative: the specification's limits
# Release 1.3.1's function at PATHS = 8 in eight 64x64 two-port memories,
# with every limit of release 1.0, in a bounding box of at most 75% of
# release 1.1's 20,197 um2.
kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["grant*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["credit_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["feedback_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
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

# The same shape as release 1.1 (1.6:1, northeast notch of 40% of the width
# and 45% of the height) in 75% of its bounding box.
[[goal]]
figure = "die_area_um2"
max = 15148
