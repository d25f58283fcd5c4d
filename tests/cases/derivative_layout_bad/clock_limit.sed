# Lowers the clock-tree slew limit from 60 ps to 20 ps.
s/^set_max_transition 60 -clock_path/set_max_transition 20 -clock_path/
