# ----------------------------------------------------------------------------
# budgets.tcl
# Engine pin budgets tightened past any layout
# ----------------------------------------------------------------------------

# stall, core reset and input valid given 20 ps at the top
dict set budgets func enables top 20.0

# LLR outputs left 20 ps inside the engine
dict set budgets func llr top 853.9
