# =============================================================================
# feed_point_off_strap.awk    One VDD feed point moved a feed pitch north
# =============================================================================

# The last VDD point of the table goes to the next node of its own lattice,
# which lies in the notch or above the die, where no VDD strap runs.
BEGIN { FS = OFS = "," }
NR == 1 { print; next }
{ rows[NR] = $0; if ($1 == "VDD") last = NR }
END {
  for (i = 2; i <= NR; i++) {
    if (i == last) {
      split(rows[i], field, ",")
      printf "%s,%s,%s,%.3f\n", field[1], field[2], field[3], field[4] + 30.0
    } else {
      print rows[i]
    }
  }
}
