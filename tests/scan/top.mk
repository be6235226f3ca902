# scan shift through all forty chains at the top's pins
scan-shift-top:
	env TOP_NETLIST=$(top_layout)/6_final.v TOP_CHAINS=$(top_layout)/scan_chains.txt \
	  SLICE_NETLIST=$(slice_layout)/6_final.v SLICE_CHAINS=$(slice_layout)/scan_chains.txt \
	  BUILD=build/scan_top$(outline_suffix) tests/scan/run_top.sh

scan-shift-top-bad:
	tests/scan/bad_input_top.sh

.PHONY: scan-shift-top scan-shift-top-bad
