# Lets the router use M8 for signals.
s/^\(export MAX_ROUTING_LAYER *=\) *M7/\1 M8/
