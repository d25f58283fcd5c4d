.. Written by scripts/power_sources.py from the final layout; do not edit.

Each rail has 4 rows of 8 bumps, 40 um apart in x and y.
Every pad is 16 um square, and the sign-off model feeds it as points 4 um apart
along the rail's M9 strap that passes under it.

======  ============================  ===========================  =====  ============
Rail    Bump columns x (um)           Bump rows y (um)             Bumps  Feed points
======  ============================  ===========================  =====  ============
VDD     17.67 + 40 i, i = 0 to 7      23.83 + 40 j, j = 0 to 3     32     320
VSS     37.67 + 40 i, i = 0 to 7      23.83 + 40 j, j = 0 to 3     32     160
======  ============================  ===========================  =====  ============
