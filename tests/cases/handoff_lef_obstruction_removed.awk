# =============================================================================
# handoff_lef_obstruction_removed.awk    LEF copy without one M7 obstruction
# =============================================================================

# The rectangle over the L's upper arm, which starts at the notch's floor
/^[ \t]*OBS[ \t]*$/ {
  in_obstruction = 1
}

in_obstruction && $1 == "LAYER" {
  layer = $2
}

in_obstruction && /^[ \t]*END[ \t]*$/ {
  in_obstruction = 0
}

in_obstruction && layer == "M7" && $1 == "RECT" && $3 + 0 > 0 {
  removed++
  next
}

{
  print
}

END {
  if (removed != 1) {
    print "handoff_lef_obstruction_removed: " removed + 0 " M7 obstructions above y = 0, not one" > "/dev/stderr"
    exit 1
  }
}
