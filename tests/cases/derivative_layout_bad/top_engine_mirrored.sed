# Mirrors the third engine about its vertical axis.
s/^\(    - g_engine\\\[2\\\]\.u_engine gd_engine + [A-Z]* ( [0-9-]* [0-9-]* )\) N ;/\1 FN ;/
