# Gives every LVT cell of a netlist its SLVT twin.
s/_ASAP7_75t_L /_ASAP7_75t_SL /
