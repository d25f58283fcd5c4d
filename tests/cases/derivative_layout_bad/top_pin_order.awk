# Exchanges the places of llr_valid and llr_ready, the first two pins of
# the east edge. The DEF is read twice, first to find both places.
BEGIN { first = "llr_valid"; second = "llr_ready" }
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { pin = $2 }
pins && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") && (pin == first || pin == second) {
  if (FNR == NR) { place[pin] = $0 } else { print place[pin == first ? second : first]; next }
}
FNR != NR { print }
