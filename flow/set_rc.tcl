# ============================================================================
# set_rc.tcl
# Wire and layer RC of the estimates before routing
# ============================================================================

# Fitted to the slow-corner extraction of run R08 by flow/rc_correlate.tcl
# (runs/r09_rc_correlation.rst). The platform's values read 16% low on
# capacitance, overstate wire resistance by up to six times on Metal2 and
# leave out the 20 ohm of each via, which put the placement estimate 0.71 ns
# ahead of sign-off. Metal1 and the top vias keep the platform's values.

# Layers (kohm/um, pF/um)
set_layer_rc -layer Metal1  -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2  -resistance 3.42E-04    -capacitance 1.38E-04
set_layer_rc -layer Metal3  -resistance 3.70E-04    -capacitance 1.72E-04
set_layer_rc -layer Metal4  -resistance 4.18E-04    -capacitance 1.64E-04
set_layer_rc -layer Metal5  -resistance 4.04E-04    -capacitance 1.96E-04

# Cuts (kohm)
set_layer_rc -via Via1    -resistance 2.0E-02
set_layer_rc -via Via2    -resistance 2.0E-02
set_layer_rc -via Via3    -resistance 2.0E-02
set_layer_rc -via Via4    -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Placement estimate (kohm/um, pF/um)
set_wire_rc -signal -resistance 1.71E-03 -capacitance 2.12E-04
set_wire_rc -clock  -resistance 2.00E-03 -capacitance 1.81E-04
