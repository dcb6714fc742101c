# =============================================================================
# func.sdc    Functional mode constraints of the 1 GHz grade
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 1000
set axi_period  2000

# Core clock
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]

# AXI4-Lite clock
# aclk is the core clock divided by two outside the block, with its rising
# edges on rising edges of clk. It is declared on its own port with an aligned
# waveform and no clock groups, so every aclk edge is timed against the clk
# edge it coincides with. A generated clock is not used because no path joins
# the two ports inside the block.
create_clock -name aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# The flow reads this file through flow.sdc, which sets scan_controls_free.
# The scan controls then stay free, so that shift paths are timed and hold
# repaired at the functional clock.
if {![info exists scan_controls_free]} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode lets the synchronized resets act.
  set_case_analysis 0 [get_ports test_mode]
}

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

# Request intake, west edge
set request_inputs  [get_ports {req_valid* req_data*}]
set request_outputs [get_ports req_ready*]
set_input_delay  {*}$core_edge -max 451 $request_inputs
set_input_delay  {*}$core_edge -min 0   $request_inputs
set_output_delay {*}$core_edge -max 451 $request_outputs
set_output_delay {*}$core_edge -min 0   $request_outputs

# Grant buses, notch vertical edge
set grant_outputs [get_ports {grant0_* grant1_*}]
set_output_delay {*}$core_edge -max 400 $grant_outputs
set_output_delay {*}$core_edge -min 0   $grant_outputs

# Credit returns and acknowledges, notch horizontal edge
set return_inputs [get_ports {credit_* ack_*}]
set_input_delay  {*}$core_edge -max 502 $return_inputs
set_input_delay  {*}$core_edge -min 0   $return_inputs

# Congestion feedback, south edge
set feedback_inputs [get_ports feedback_*]
set_input_delay  {*}$core_edge -max 553 $feedback_inputs
set_input_delay  {*}$core_edge -min 0   $feedback_inputs

# AXI4-Lite slave on aclk, south edge
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi_edge  -max 1004 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0    $axi_inputs
set_output_delay {*}$axi_edge  -max 1004 $axi_outputs
set_output_delay {*}$axi_edge  -min 0    $axi_outputs

# Scan ports, south edge
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_edge -max 451 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 400 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs

# Test mode, south edge
# test_mode is static in operation and during capture, and it holds the
# synchronized reset of every register off. It gets the full core period, as
# the reset pins do.
set test_inputs [get_ports test_mode]
set_input_delay  {*}$core_edge -max 0   $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n aresetn}]

# rst_n and aresetn are asynchronous and reach only the first stages of their
# two-stage synchronizers, so they have no input delay. Each is bounded by one
# core period from the pin, without the clock latency at its registers.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
