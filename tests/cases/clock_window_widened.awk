# =============================================================================
# clock_window_widened.awk    One stated bound 1 ps over the allowed one
# =============================================================================

# The first file is the check's output on the committed windows, and its
# allowed line gives the widest bounds that the layout holds. The named
# bound of the level is set 1 ps wider in the windows file that follows.
BEGIN {
  FS  = ","
  OFS = ","
}

FILENAME == ARGV[1] {
  if ($0 ~ /^allowed /) {
    split($0, words, " ")
    allowed["late_ps"]  = words[2]
    allowed["early_ps"] = words[3]
  }
  next
}

FNR == 1 {
  for (field = 1; field <= NF; field++) {
    if ($field == bound) {
      column = field
    }
  }
  if (!column || !(bound in allowed)) {
    print "clock_window_widened: no allowed " bound " or no such column" > "/dev/stderr"
    exit 1
  }
}

FNR > 1 && $1 == level {
  $column = allowed[bound] + 1
  widened++
}

{
  print
}

END {
  if (!widened) {
    print "clock_window_widened: no row of " level > "/dev/stderr"
    exit 1
  }
}
