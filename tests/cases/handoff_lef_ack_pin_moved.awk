# =============================================================================
# handoff_lef_ack_pin_moved.awk    LEF copy with ack_valid one M5 track east
# =============================================================================

# The pin stays on the notch's horizontal edge and on a track, between its
# neighbours, so only the comparison with the previous release can find it.
BEGIN {
  pitch = 0.048
}

/^[ \t]*PIN[ \t]+ack_valid[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+ack_valid[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "RECT" {
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2 + pitch, $3, $4 + pitch, $5
  moved++
  next
}

{
  print
}

END {
  if (moved != 1) {
    print "handoff_lef_ack_pin_moved: " moved + 0 " shapes of ack_valid, not one" > "/dev/stderr"
    exit 1
  }
}
