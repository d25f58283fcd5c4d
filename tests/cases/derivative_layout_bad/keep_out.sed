# Removes the first soft placement blockage, the keep-out of one pin edge.
0,/^    - PLACEMENT /{//d}
