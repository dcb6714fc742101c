# =============================================================================
# handoff_lef_feed_strap_moved.awk    LEF copy with the VSS strap at 14 um moved
# =============================================================================

# The M7 strap through the four VSS feed points at x = 14 um moves 1 um east,
# off its feed points and onto no VDD strap.
BEGIN {
  shift_um = 1.0
}

/^[ \t]*PIN[ \t]+VSS[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+VSS[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "LAYER" {
  layer = $2
}

in_pin && layer == "M7" && $1 == "RECT" && $2 + 0 < 14 && $4 + 0 > 14 {
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2 + shift_um, $3, $4 + shift_um, $5
  moved++
  next
}

{
  print
}

END {
  if (moved != 1) {
    print "handoff_lef_feed_strap_moved: " moved + 0 " M7 shapes of VSS across x = 14 um, not one" > "/dev/stderr"
    exit 1
  }
}
