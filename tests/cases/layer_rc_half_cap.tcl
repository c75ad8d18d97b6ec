# the fitted layer RC with every capacitance halved, which the correlation check must reject
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 0.50000e-10
set_layer_rc -layer M2 -resistance 3.07170e-02 -capacitance 0.89575e-01
set_layer_rc -layer M3 -resistance 3.19238e-02 -capacitance 0.81534e-01
set_layer_rc -layer M4 -resistance 1.82890e-02 -capacitance 0.91075e-01
set_layer_rc -layer M5 -resistance 1.91122e-02 -capacitance 0.83581e-01
set_layer_rc -layer M6 -resistance 1.19128e-02 -capacitance 0.86899e-01
set_layer_rc -layer M7 -resistance 1.25331e-02 -capacitance 0.91298e-01
