# Moves the engine's rst pin from the west edge to the east edge.
/^    - rst + NET rst /,/ ;$/ s/\(FIXED\|PLACED\) ( [0-9-]* /\1 ( 207210 /
