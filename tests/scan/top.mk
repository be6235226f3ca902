# scan shift through all forty chains at the top's pins
scan-shift-top:
	tests/scan/run_top.sh

scan-shift-top-bad:
	tests/scan/bad_input_top.sh

.PHONY: scan-shift-top scan-shift-top-bad
