# ----------------------------------------------------------------------------
# outline_obstruction.sed
# LEF with a taller outline and one more obstruction
# ----------------------------------------------------------------------------

/^  SIZE /s/ BY / BY 1/
/^  OBS$/a\
    LAYER M9 ;\
     RECT  0 0 1 1 ;
