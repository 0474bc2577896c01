# Layer RC with three times the capacitance on every layer, a bad input of the slack correlation check
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 5.53626e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 4.61865e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 5.68302e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 5.14779e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 5.28438e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 4.41090e-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 5.19969E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 4.33647E-01
