# Turns the top's VDD pin into a signal pin, so that VDD has no supply pin.
/^    - VDD + NET VDD/ s/+ USE POWER/+ USE SIGNAL/
