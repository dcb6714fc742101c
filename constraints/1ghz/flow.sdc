# =============================================================================
# flow.sdc    Layout constraints of the 1 GHz grade
# =============================================================================

# The functional constraints without their case analysis on scan_en and
# test_mode. Shift and capture paths are then timed at the core clock, so the
# flow repairs their hold as well. The sign-off modes hold both controls.
set scan_controls_free 1

source [file join [file dirname [info script]] func.sdc]
