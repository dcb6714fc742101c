# =============================================================================
# pin_order_swapped.awk    Two notch pins of a DEF swap places
# =============================================================================

# ack_dest[5] and ack_dest[6] trade their placed points, so that the notch's
# lower edge holds its pins out of order. Read the DEF twice: the first pass
# finds the two points.
FNR == 1 { pass++ }
pass == 1 && /^    - ack_dest\[[56]\] / { pin = $2 }
pass == 1 && pin != "" && /\+ (FIXED|PLACED) \(/ { point[pin] = $0; pin = "" }
pass == 1 { next }
/^    - ack_dest\[[56]\] / { pin = $2 }
pin != "" && /\+ (FIXED|PLACED) \(/ {
  other = (pin == "ack_dest[5]") ? "ack_dest[6]" : "ack_dest[5]"
  print point[other]
  pin = ""
  next
}
{ print }
