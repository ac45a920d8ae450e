# Top wire parasitics

# These values were fitted to the OpenRCX extraction of the routed top of
# 2026-12-24. Against it, setRC.tcl reads the M2 resistance 46% high and the
# M6 capacitance 22% high, and the M4 and M5 capacitance about 10% low.
# M7 keeps the capacitance of setRC.tcl, as the top routes too little on M7
# to fit it.
set_layer_rc -layer M2 -resistance 3.16E-02 -capacitance 1.89E-01
set_layer_rc -layer M3 -resistance 3.11E-02 -capacitance 1.66E-01
set_layer_rc -layer M4 -resistance 2.13E-02 -capacitance 2.16E-01
set_layer_rc -layer M5 -resistance 1.87E-02 -capacitance 1.89E-01
set_layer_rc -layer M6 -resistance 1.14E-02 -capacitance 1.44E-01
set_layer_rc -layer M7 -resistance 1.20E-02 -capacitance 1.47E-01

# Average over the routed length of signal and clock nets
set_wire_rc -signal -resistance 2.06E-02 -capacitance 1.75E-01
set_wire_rc -clock -resistance 3.06E-02 -capacitance 1.45E-01
