# Turns the first reliability macro by 90 degrees.
s/^\(    - u_store\.g_macro\\\[0\\\]\.u_sram\.u_macro fakeram_256x64 + [A-Z]* ( [0-9-]* [0-9-]* )\) [A-Z]* ;/\1 E ;/
