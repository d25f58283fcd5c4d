# Moves the second engine to x 71 um.
s/^\(    - g_engine\\\[1\\\]\.u_engine gd_engine + [A-Z]* ( \)[0-9]* /\171000 /
