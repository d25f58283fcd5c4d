# ----------------------------------------------------------------------------
# unread.sed
# LEF with a pin statement that the check does not read
# ----------------------------------------------------------------------------

/^  PIN clk$/a\
    PROPERTY drive_strength 1 ;
