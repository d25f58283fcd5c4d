.. Written by scripts/power_sources.py from the final layout; do not edit.

Each rail has 4 rows of 7 bumps, 40 um apart in x and y.
Every pad is 16 um square, and the sign-off model feeds it as points 4 um apart
along the rail's M9 strap that passes under it.

======  ============================  ===========================  =====  ============
Rail    Bump columns x (um)           Bump rows y (um)             Bumps  Feed points
======  ============================  ===========================  =====  ============
VDD     17.96 + 40 i, i = 0 to 6      13.98 + 40 j, j = 0 to 3     28     140
VSS     37.96 + 40 i, i = 0 to 6      13.98 + 40 j, j = 0 to 3     28     140
======  ============================  ===========================  =====  ============
