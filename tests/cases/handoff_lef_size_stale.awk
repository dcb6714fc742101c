# =============================================================================
# handoff_lef_size_stale.awk    LEF copy with the previous release's SIZE
# =============================================================================

# Run on the previous release's LEF, then on the release's own. The copy of
# the second keeps every shape and takes the first one's SIZE, as an
# abstract written from an older outline would.
FNR == NR {
  if ($1 == "SIZE" && size == "") {
    size = $0
  }
  next
}

$1 == "SIZE" {
  $0 = size
  replaced++
}

{
  print
}

END {
  if (size == "" || replaced != 1) {
    print "handoff_lef_size_stale: " (size == "" ? "no SIZE in the first LEF" : replaced + 0 " SIZE lines, not one") \
          > "/dev/stderr"
    exit 1
  }
}
