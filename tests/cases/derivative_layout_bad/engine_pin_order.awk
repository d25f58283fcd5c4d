# Exchanges the places of the engine's fwd_valid and clk pins, the last two
# of its west edge. The DEF is read twice, first to find both places.
BEGIN { first = "fwd_valid"; second = "clk" }
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { pin = $2 }
pins && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") && (pin == first || pin == second) {
  if (FNR == NR) { place[pin] = $0 } else { print place[pin == first ? second : first]; next }
}
FNR != NR { print }
