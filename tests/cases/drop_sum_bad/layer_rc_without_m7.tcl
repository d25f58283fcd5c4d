# set_layer_rc of the lower layers only, without M7
set_layer_rc -layer M6 -resistance 1.0E-02 -capacitance 1.0E-01
