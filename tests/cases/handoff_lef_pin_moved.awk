# =============================================================================
# handoff_lef_pin_moved.awk    LEF copy with req_valid[0] one M4 track higher
# =============================================================================

# The pin stays on the west edge and on a track, so only the comparison with
# the previous release's abstract can find it.
BEGIN {
  pitch = 0.048
}

/^[ \t]*PIN[ \t]+req_valid\[0\][ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+req_valid\[0\][ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "RECT" {
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2, $3 + pitch, $4, $5 + pitch
  moved++
  next
}

{
  print
}

END {
  if (moved != 1) {
    print "handoff_lef_pin_moved: " moved + 0 " shapes of req_valid[0], not one" > "/dev/stderr"
    exit 1
  }
}
