# four-state reset run in Icarus
four-state:
	tests/four_state/run.sh

four-state-bad:
	tests/four_state/bad_input.sh

.PHONY: four-state four-state-bad

# scan shift through every chain of the final slice netlist
scan-shift:
	tests/scan/run.sh

scan-shift-bad:
	tests/scan/bad_input.sh

.PHONY: scan-shift scan-shift-bad

# targets that sign-off does not measure
check-targets:
	@env LEVEL=rse_slice $(openroad) flow/check_targets.tcl; slice=$$?; \
	env LEVEL=otaru_rse $(openroad) flow/check_targets.tcl; top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

check-targets-bad:
	tests/targets/bad_input.sh

.PHONY: check-targets check-targets-bad

# the two levels' static drops summed on each rail
ir-sum:
	tclsh flow/check_ir_sum.tcl

ir-sum-bad:
	tests/ir_sum/bad_input.sh

.PHONY: ir-sum ir-sum-bad
