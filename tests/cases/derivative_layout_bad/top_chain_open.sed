# Leaves the second engine's scan_out[0] pin unconnected, which opens
# chain 4.
s/ ( g_engine\\\[1\\\]\.u_engine scan_out\[0\] )//
