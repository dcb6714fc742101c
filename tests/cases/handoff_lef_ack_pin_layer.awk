# =============================================================================
# handoff_lef_ack_pin_layer.awk    LEF copy with ack_valid on M4
# =============================================================================

# The pin keeps its place on the notch's horizontal edge and moves from M5
# to M4, which is a pin layer too, so only the comparison with the previous
# release can find it.
/^[ \t]*PIN[ \t]+ack_valid[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+ack_valid[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "LAYER" && $2 == "M5" {
  sub(/M5/, "M4")
  moved++
}

{
  print
}

END {
  if (moved != 1) {
    print "handoff_lef_ack_pin_layer: " moved + 0 " M5 ports of ack_valid, not one" > "/dev/stderr"
    exit 1
  }
}
