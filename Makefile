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
	@$(stage) build/$* 1_synth "" build/$*/1_synth.v "flow/synth.tcl flow/synth_common.tcl flow/settings.tcl" \
	  env LEVEL=$* BUILD_DIR=build/$* $(yosys) -c flow/synth.tcl

# rse_slice
slice := build/rse_slice
slice_run := env LEVEL=rse_slice BUILD_DIR=$(slice) MODE=func

slice-synth: synth-rse_slice

slice-floorplan: slice-synth
	@$(stage) $(slice) 2_floorplan 1_synth $(slice)/2_floorplan.odb \
	  "flow/floorplan.tcl flow/revision.tcl flow/rse_slice.sdc $(tcl_inputs)" $(slice_run) $(openroad) flow/floorplan.tcl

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

# rse_slice in revision B: the same netlist in a core two height steps lower
slice_b := $(slice)/revision_b
slice_b_run := env LEVEL=rse_slice BUILD_DIR=$(slice_b) SYNTH_DIR=$(slice) MODE=func REVISION=B

slice-b-floorplan: slice-synth
	@$(stage) $(slice_b) 2_floorplan "" $(slice_b)/2_floorplan.odb \
	  "flow/floorplan.tcl flow/revision.tcl flow/rse_slice.sdc $(tcl_inputs) $(slice)/1_synth.v" \
	  $(slice_b_run) $(openroad) flow/floorplan.tcl

slice-b-scan: slice-b-floorplan
	@$(stage) $(slice_b) 3_scan 2_floorplan $(slice_b)/3_scan.odb \
	  "flow/scan_swap.tcl $(tcl_inputs)" $(slice_b_run) $(openroad) flow/scan_swap.tcl

slice-b-pdn: slice-b-scan
	@$(stage) $(slice_b) 4_pdn 3_scan $(slice_b)/4_pdn.odb \
	  "flow/pdn.tcl $(tcl_inputs)" $(slice_b_run) $(openroad) flow/pdn.tcl

slice-b-place: slice-b-pdn
	@$(stage) $(slice_b) 5_place 4_pdn $(slice_b)/5_place.odb \
	  "flow/place.tcl flow/rse_slice.sdc $(tcl_inputs)" $(slice_b_run) $(openroad) flow/place.tcl

# Stages after placement run on their own cores, clear of the top's.
SLICE_CPUS ?= 6-11
slice_pinned := taskset -c $(SLICE_CPUS)

# The stages after placement, for the slice of either revision: target
# prefix, folder, environment, and the stage and file of a given chain order.
define slice_after_place
$(1)-stitch: $(1)-place $(4)
	@$$(slice_pinned) $$(stage) $(2) 5_1_stitch 5_place $(2)/5_1_stitch.odb \
	  "flow/scan_stitch.tcl flow/chain_order.tcl flow/rse_slice.sdc $$(tcl_inputs) $(5)" $(3) $$(openroad) flow/scan_stitch.tcl

$(1)-cts: $(1)-stitch
	@$$(slice_pinned) $$(stage) $(2) 5_2_cts 5_1_stitch $(2)/5_2_cts.odb \
	  "flow/cts.tcl flow/scan_reorder.tcl flow/corners.tcl flow/rse_slice.sdc $$(tcl_inputs)" $(3) $$(openroad) flow/cts.tcl

$(1)-route: $(1)-cts
	@$$(slice_pinned) $$(stage) $(2) 5_3_route 5_2_cts $(2)/5_3_route.odb \
	  "flow/route.tcl flow/corners.tcl flow/rse_slice.sdc $$(tcl_inputs)" $(3) $$(openroad) flow/route.tcl

$(1)-finish: $(1)-route
	@$$(slice_pinned) $$(stage) $(2) 6_final 5_3_route $(2)/6_final.gds \
	  "flow/finish.tcl flow/corners.tcl flow/rse_slice.sdc $$(tcl_inputs)" $(3) $$(openroad) flow/finish.tcl

# hand-off views, each corner in a session of its own
$(1)-views-final: $(1)-finish
	@$$(slice_pinned) $$(stage) $(2)/final_views rse_slice_lef "" $(2)/final_views/rse_slice.lef \
	  "$$(final_views_inputs) $(2)/6_final.sha256" $(3) VIEW=lef $$(openroad) flow/final_views.tcl
	@for corner in slow typical fast; do \
	  $$(slice_pinned) $$(stage) $(2)/final_views rse_slice_$$$$corner "" $(2)/final_views/rse_slice_$$$$corner.lib \
	    "$$(final_views_inputs) $(2)/6_final.sha256" $(3) VIEW=$$$$corner $$(openroad) flow/final_views.tcl; \
	done

.PHONY: $(1)-stitch $(1)-cts $(1)-route $(1)-finish $(1)-views-final
endef

final_views := $(slice)/final_views
final_views_inputs := flow/final_views.tcl flow/abstract.tcl flow/corners.tcl flow/rse_slice.sdc $(tcl_inputs)
# Both outlines share one set of scan chains, so that revision B keeps
# revision A's logic. Revision B's slice, the fuller one, stitches and
# reorders them by its own placement and tree; revision A's takes them as
# they are. Chains stitched and reordered in A and kept in B took B's routed
# slice from 55.74% to 56.04% (1,541 hold cells at its tree stage, against
# 1,192 in A).
$(eval $(call slice_after_place,slice,$(slice),$(slice_run) CHAIN_ORDER=$(slice_b)/scan_chains.txt,slice-b-cts,$(slice_b)/scan_chains.txt))
$(eval $(call slice_after_place,slice-b,$(slice_b),$(slice_b_run)))

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place ci-slice-place
.PHONY: slice-b-floorplan slice-b-scan slice-b-pdn slice-b-place
include flow/top.mk
include flow/ci.mk

slice-picture: slice-finish
	$(slice_run) $(openroad) flow/picture.tcl
.PHONY: slice-picture
include flow/checks.mk
include flow/signoff.mk
include tests/scan/top.mk
include flow/flat.mk
