# Routes the net of scan_in[0] on M7 through the band of the top at
# x 97.840 um, which lies at x 25.264 um in the engine.
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/ s/ + USE SIGNAL/ + ROUTED M7 ( 30000 2000 ) ( 30000 9000 ) + USE SIGNAL/
