# four-state reset run in Icarus
four-state:
	tests/four_state/run.sh

four-state-bad:
	tests/four_state/bad_input.sh

.PHONY: four-state four-state-bad

# The checks of one outline: make CHECK REVISION=B takes revision B's
# layouts and sign-off reports, and writes its results beside A's.
outline_suffix = $(if $(revision_b),_b)

# scan shift through every chain of the final slice netlist
scan-shift:
	env NETLISTS=$(slice_layout)/6_final.v CHAINS=$(slice_layout)/scan_chains.txt BUILD=build/scan$(outline_suffix) \
	  tests/scan/run.sh

scan-shift-bad:
	tests/scan/bad_input.sh

.PHONY: scan-shift scan-shift-bad

# targets that sign-off does not measure
check-targets:
	@env LEVEL=rse_slice SLICE_ODB=$(slice_layout)/6_final.odb SLICE_PLACED_ODB=$(slice_layout)/5_place.odb \
	  $(openroad) flow/check_targets.tcl; slice=$$?; \
	env LEVEL=otaru_rse TOP_ODB=$(top_layout)/6_final.odb $(openroad) flow/check_targets.tcl; top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

check-targets-bad:
	tests/targets/bad_input.sh

.PHONY: check-targets check-targets-bad

# the two levels' static drops summed on each rail
ir-sum:
	env SLICE_REPORT=$(signoff_out)/rse_slice$(outline_suffix)/report.json \
	  TOP_REPORT=$(signoff_out)/otaru_rse$(outline_suffix)/report.json tclsh flow/check_ir_sum.tcl

ir-sum-bad:
	tests/ir_sum/bad_input.sh

.PHONY: ir-sum ir-sum-bad

# pin positions of revision B against revision A, on the final layouts of
# both revisions (the floorplans, which place the pins, may be given instead)
TOP_A_FLOORPLAN ?= $(top)/2_floorplan.odb
TOP_A_LAYOUT ?= $(top)/6_final.odb
TOP_B_LAYOUT ?= $(top)/revision_b/6_final.odb
compare-pins:
	env FLOORPLAN_A=$(TOP_A_LAYOUT) FLOORPLAN_B=$(TOP_B_LAYOUT) \
	  PIN_TABLE=$(top)/revision_b/pins.txt $(openroad) flow/compare_pins.tcl

compare-pins-bad:
	env TOP_A_FLOORPLAN=$(TOP_A_FLOORPLAN) tests/pins/bad_input.sh

.PHONY: compare-pins compare-pins-bad

# each level's hand-off abstract against its layout's die and its hand-off
# GDS: the box from ORIGIN and SIZE is the die, every pin and obstruction lies
# in it, and FOREIGN places the GDS structure inside it
abstract_python := $(or $(PYTHON_EXE),python3)
check-abstract:
	@failed=0; for level in rse_slice otaru_rse; do \
	  folder=$$( [ $$level = rse_slice ] && echo $(slice_layout) || echo $(top_layout) ); \
	  $(abstract_python) flow/check_abstract.py $$level $(handoff_outline)/$$level/$$level.lef \
	    $$folder/6_final.def $(handoff_outline)/$$level/$$level.gds || failed=1; \
	done; [ $$failed -eq 0 ]

check-abstract-bad:
	env PYTHON=$(abstract_python) tests/abstract/bad_input.sh

.PHONY: check-abstract check-abstract-bad
