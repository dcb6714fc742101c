# =============================================================================
# handoff_lef_feed_point_shorted.awk    LEF copy with VDD over a VSS feed point
# =============================================================================

# A short M7 rectangle of VDD is added over the VSS feed point at (14, 2) um,
# which then lies on shapes of both nets.
/^[ \t]*PIN[ \t]+VDD[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+VDD[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "LAYER" {
  is_m7 = $2 == "M7"
}

{
  print
}

in_pin && is_m7 && $1 == "LAYER" && !added {
  print "        RECT  13.728 1.071 14.272 3.000 ;"
  added++
}

END {
  if (added != 1) {
    print "handoff_lef_feed_point_shorted: no M7 port of VDD" > "/dev/stderr"
    exit 1
  }
}
