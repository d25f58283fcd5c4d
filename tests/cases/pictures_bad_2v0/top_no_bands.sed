# Drops the top's M7 band blockages from its floorplan.
/^    - LAYER M7 RECT/d
