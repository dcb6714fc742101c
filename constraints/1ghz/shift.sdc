# =============================================================================
# shift.sdc    Scan shift mode constraints of the 1 GHz grade
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period 10000
set core_period  1000

# Both clocks come from the tester at the shift rate, with aligned edges.
create_clock -name clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# Shift mode selects the scan inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the synchronized resets off.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory has a typical view only, which stands in for both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival aclk]

# Ports on clk
set core_inputs  [get_ports {req_valid* req_data* credit_* ack_* feedback_* scan_in* scan_en test_mode}]
set core_outputs [get_ports {req_ready* grant0_* grant1_* scan_out*}]
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# Ports on aclk
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi_edge  -max 4000 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0    $axi_inputs
set_output_delay {*}$axi_edge  -max 4000 $axi_outputs
set_output_delay {*}$axi_edge  -min 0    $axi_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n aresetn}]

# The tester drives rst_n and aresetn without a relation to the shift clock.
# Each is bounded by one core period from the pin, as in functional mode,
# without the clock latency at its registers.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
