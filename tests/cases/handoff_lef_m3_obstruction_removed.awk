# =============================================================================
# handoff_lef_m3_obstruction_removed.awk    LEF copy without one M3 obstruction
# =============================================================================

# The rectangle over the L's upper arm, on a layer that the grid leaves as
# the previous release had it
/^[ \t]*OBS[ \t]*$/ {
  in_obstruction = 1
}

in_obstruction && $1 == "LAYER" {
  layer = $2
}

in_obstruction && /^[ \t]*END[ \t]*$/ {
  in_obstruction = 0
}

in_obstruction && layer == "M3" && $1 == "RECT" && $3 + 0 > 0 {
  removed++
  next
}

{
  print
}

END {
  if (removed != 1) {
    print "handoff_lef_m3_obstruction_removed: " removed + 0 " M3 obstructions above y = 0, not one" > "/dev/stderr"
    exit 1
  }
}
