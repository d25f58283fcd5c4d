# ----------------------------------------------------------------------------
# short_period.sdc
# The core clock redefined at 700 ps
# ----------------------------------------------------------------------------

create_clock -name clk -period 700 [get_ports clk]
