# Moves psel from the south edge to the north edge.
/^    - psel + NET psel /,/ ;$/ s/\(FIXED\|PLACED\) ( \([0-9-]*\) [0-9-]* )/\1 ( \2 167628 )/
