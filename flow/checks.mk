# four-state reset run in Icarus
four-state:
	tests/four_state/run.sh

four-state-bad:
	tests/four_state/bad_input.sh

.PHONY: four-state four-state-bad
