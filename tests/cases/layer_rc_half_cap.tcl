# the fitted layer RC with every capacitance halved, which the correlation check must reject
set_layer_rc -layer M1 -resistance 3.134e-02 -capacitance 0.895e-01
set_layer_rc -layer M2 -resistance 2.976e-02 -capacitance 0.983e-01
set_layer_rc -layer M3 -resistance 3.134e-02 -capacitance 0.884e-01
set_layer_rc -layer M4 -resistance 1.808e-02 -capacitance 1.054e-01
set_layer_rc -layer M5 -resistance 1.904e-02 -capacitance 1.006e-01
set_layer_rc -layer M6 -resistance 1.192e-02 -capacitance 1.083e-01
set_layer_rc -layer M7 -resistance 1.255e-02 -capacitance 1.044e-01
