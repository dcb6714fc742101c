# =============================================================================
# handoff_lef_pins_swapped.awk    LEF copy with two west pins swapped
# =============================================================================

# req_valid[0] and req_data[0] trade their shapes, so both stay on the west
# edge, on their layer and on tracks, and only the order along the edge
# changes.
BEGIN {
  first  = "req_valid[0]"
  second = "req_data[0]"
}

{
  lines[NR] = $0
}

$1 == "PIN" {
  pin = $2
}

$1 == "END" && $2 == pin {
  pin = ""
}

$1 == "RECT" && pin == first {
  first_line = NR
  first_count++
}

$1 == "RECT" && pin == second {
  second_line = NR
  second_count++
}

END {
  if (first_count != 1 || second_count != 1) {
    print "handoff_lef_pins_swapped: " first_count + 0 " shapes of " first " and " second_count + 0 \
          " of " second ", not one each" > "/dev/stderr"
    exit 1
  }
  swap = lines[first_line]
  lines[first_line] = lines[second_line]
  lines[second_line] = swap
  for (line = 1; line <= NR; line++) {
    print lines[line]
  }
}
