# =============================================================================
# handoff_lef_feed_strap_moved.awk    LEF copy with one VSS strap moved
# =============================================================================

# The M7 strap through the VSS feed points at x um (14 unless -v x= gives
# another) moves 1 um east, off its feed points and onto no VDD strap.
BEGIN {
  if (x == "") {
    x = 14
  }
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

in_pin && layer == "M7" && $1 == "RECT" && $2 + 0 < x + 0 && $4 + 0 > x + 0 {
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2 + shift_um, $3, $4 + shift_um, $5
  moved++
  next
}

{
  print
}

END {
  if (moved != 1) {
    print "handoff_lef_feed_strap_moved: " moved + 0 " M7 shapes of VSS across x = " x " um, not one" > "/dev/stderr"
    exit 1
  }
}
