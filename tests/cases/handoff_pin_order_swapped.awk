# =============================================================================
# handoff_pin_order_swapped.awk    Pin order copy with two west pins swapped
# =============================================================================

# req_valid[0] and req_data[0] trade their positions, so both stay on the
# west edge and on their layer, and only the order along the edge changes.
BEGIN {
  FS = OFS = ","
  first  = "req_valid[0]"
  second = "req_data[0]"
}

{
  rows[NR] = $0
}

$1 == first {
  first_row = NR
  first_place = $4 OFS $5
}

$1 == second {
  second_row = NR
  second_place = $4 OFS $5
}

END {
  if (!first_row || !second_row) {
    print "handoff_pin_order_swapped: no row of " first " or " second > "/dev/stderr"
    exit 1
  }
  for (row = 1; row <= NR; row++) {
    $0 = rows[row]
    if (row == first_row || row == second_row) {
      split(row == first_row ? second_place : first_place, place, FS)
      $4 = place[1]
      $5 = place[2]
    }
    print
  }
}
