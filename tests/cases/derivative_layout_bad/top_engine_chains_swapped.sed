# Exchanges the nets at the second engine's scan_in[0] and scan_in[1] pins,
# so that chain 4 runs through the engine's chain 1 and chain 5 through
# its chain 0.
s/( g_engine\\\[1\\\]\.u_engine scan_in\[0\] )/( swapped )/
s/( g_engine\\\[1\\\]\.u_engine scan_in\[1\] )/( g_engine\\[1\\].u_engine scan_in[0] )/
s/( swapped )/( g_engine\\[1\\].u_engine scan_in[1] )/
