# =============================================================================
# timing_settings.tcl    Layout tool's timing as sign-off reads it
# =============================================================================

# The layout tool times gate inputs that share a net as switching together,
# which read the copied counter cones of ECO 1 up to 22 ps slower than
# sign-off. Each input is timed alone here, as in its Liberty table.
set_joint_inputs 0
