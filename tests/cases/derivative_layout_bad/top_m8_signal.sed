# Routes the net of scan_in[0] on M8.
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/ s/ + USE SIGNAL/ + ROUTED M8 ( 40000 2000 ) ( 50000 2000 ) + USE SIGNAL/
