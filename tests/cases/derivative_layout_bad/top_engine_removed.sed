# Leaves the third engine out of the floorplan.
/^    - g_engine\\\[2\\\]\.u_engine gd_engine /d
