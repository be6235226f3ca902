# Per-layer wire R (kohm/um) and C (fF/um) for the global-route estimate at
# the top. The capacitance is the extraction's on the long top nets of run
# top-route-03 and the resistance 1.3 times its own, which stands in for the
# extraction putting a long wire's coupling at its far end. With the
# platform's values the estimate after repair read +5.8 ps where the routed
# top gave -139.9 ps. With these it flagged 177 of the 198 routed misses.
set_layer_rc -layer M2 -resistance 0.0388 -capacitance 0.187
set_layer_rc -layer M3 -resistance 0.0403 -capacitance 0.182
set_layer_rc -layer M4 -resistance 0.0237 -capacitance 0.230
set_layer_rc -layer M5 -resistance 0.0241 -capacitance 0.201
set_layer_rc -layer M6 -resistance 0.0157 -capacitance 0.213
set_layer_rc -layer M7 -resistance 0.0165 -capacitance 0.193
