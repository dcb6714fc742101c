# =============================================================================
# handoff_lef_strap_removed.awk    LEF copy without one VDD strap
# =============================================================================

# The strap across x um (29 unless -v x= gives another) carries several of
# the VDD feed points, which must then be found on no shape of the pin.
BEGIN {
  if (x == "") {
    x = 29
  }
}

/^[ \t]*PIN[ \t]+VDD[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+VDD[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "RECT" && $2 + 0 < x + 0 && $4 + 0 > x + 0 {
  removed++
  next
}

{
  print
}

END {
  if (removed != 1) {
    print "handoff_lef_strap_removed: " removed + 0 " shapes of VDD across x = " x " um, not one" > "/dev/stderr"
    exit 1
  }
}
