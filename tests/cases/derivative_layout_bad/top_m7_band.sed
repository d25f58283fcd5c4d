# Routes the net of scan_in[0] on M7 through the band at x 14.000 um.
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/ s/ + USE SIGNAL/ + ROUTED M7 ( 20000 2000 ) ( 20000 9000 ) + USE SIGNAL/
