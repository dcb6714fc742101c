# =============================================================================
# handoff_lef_strap_removed.awk    LEF copy without the VDD strap at 29 um
# =============================================================================

# The strap carries four of the VDD feed points, which must then be found on
# no shape of the pin.
/^[ \t]*PIN[ \t]+VDD[ \t]*$/ {
  in_pin = 1
}

in_pin && /^[ \t]*END[ \t]+VDD[ \t]*$/ {
  in_pin = 0
}

in_pin && $1 == "RECT" && $2 + 0 < 29 && $4 + 0 > 29 {
  removed++
  next
}

{
  print
}

END {
  if (removed != 1) {
    print "handoff_lef_strap_removed: " removed + 0 " shapes of VDD across x = 29 um, not one" > "/dev/stderr"
    exit 1
  }
}
