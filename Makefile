SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

yosys := yosys
openroad := openroad -no_init -no_splash -exit
stage := flow/stage.sh
tcl_inputs := flow/settings.tcl flow/open.tcl

# synthesis of any level or unit
synth-%:
	@$(stage) build/$* 1_synth "" build/$*/1_synth.v "flow/synth.tcl flow/settings.tcl" \
	  env LEVEL=$* BUILD_DIR=build/$* $(yosys) -c flow/synth.tcl

# rse_slice
slice := build/rse_slice
slice_run := env LEVEL=rse_slice BUILD_DIR=$(slice) MODE=func

slice-synth: synth-rse_slice

slice-floorplan: slice-synth
	@$(stage) $(slice) 2_floorplan 1_synth $(slice)/2_floorplan.odb \
	  "flow/floorplan.tcl flow/rse_slice.sdc $(tcl_inputs)" $(slice_run) $(openroad) flow/floorplan.tcl

slice-scan: slice-floorplan
	@$(stage) $(slice) 3_scan 2_floorplan $(slice)/3_scan.odb \
	  "flow/scan_swap.tcl $(tcl_inputs)" $(slice_run) $(openroad) flow/scan_swap.tcl

slice-pdn: slice-scan
	@$(stage) $(slice) 4_pdn 3_scan $(slice)/4_pdn.odb \
	  "flow/pdn.tcl $(tcl_inputs)" $(slice_run) $(openroad) flow/pdn.tcl

slice-place: slice-pdn
	@$(stage) $(slice) 5_place 4_pdn $(slice)/5_place.odb \
	  "flow/place.tcl flow/rse_slice.sdc $(tcl_inputs)" $(slice_run) $(openroad) flow/place.tcl

ci-slice-place: slice-place
	@$(slice_run) $(openroad) flow/check_place.tcl 2>&1 | tee $(slice)/check_place.log

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place ci-slice-place
include flow/top.mk
