# =============================================================================
# handoff_lef_feed_point_shorted.awk    LEF copy with VDD over a VSS feed point
# =============================================================================

# A short M7 rectangle of VDD, as wide as a strap, is added over the VSS
# feed point at x, y um (14, 2 unless -v gives others), which then lies on
# shapes of both nets.
BEGIN {
  if (x == "") {
    x = 14
  }
  if (y == "") {
    y = 2
  }
  half_width = 0.272
  below      = 0.929
  above      = 1.0
}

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
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", x - half_width, y - below, x + half_width, y + above
  added++
}

END {
  if (added != 1) {
    print "handoff_lef_feed_point_shorted: no M7 port of VDD" > "/dev/stderr"
    exit 1
  }
}
