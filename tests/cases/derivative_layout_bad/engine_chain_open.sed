# Leaves the port scan_out[2] off the net that ends chain 2.
s/ ( PIN scan_out\[2\] )//
