# Closes M7 over the whole engine in its abstract.
/^  OBS$/a\    LAYER M7 ;\n      RECT 0 0 207.36 53.46 ;
