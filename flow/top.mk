# Revision B uses the same netlists and lays both levels out in folders of
# their own. Only rules that pass REVISION on give it to a script, so that
# the stages of revision A's slice, which revision B's top reads too, never
# see B from the command line.
REVISION ?= A
unexport REVISION
revision_b := $(filter B,$(REVISION))

# The top is floorplanned, placed and routed with the routed slice's views of
# its revision. Its stages read the views' files themselves, so that a new
# slice abstract or timing view starts the top again from its floorplan.
slice_layout := $(if $(revision_b),$(slice_b),$(slice))
views := $(slice_layout)/final_views
slice_views_target := $(if $(revision_b),slice-b-views-final,slice-views-final)
slice_view_files := $(views)/rse_slice.lef $(views)/rse_slice_slow.lib $(views)/rse_slice_fast.lib \
  $(views)/rse_slice_typical.lib

# otaru_rse
top := build/otaru_rse
top_layout := $(top)$(if $(revision_b),/revision_b)
top_env := env LEVEL=otaru_rse BUILD_DIR=$(top_layout) MODE=func REVISION=$(REVISION)
top_run := $(top_env) SLICE_VIEWS=$(views)
top_inputs := flow/top/settings.tcl $(tcl_inputs)
TOP_CPUS ?= 0-5
# threads of the top's detailed routing, fixed so that a run repeats
TOP_ROUTE_THREADS ?= 12
pinned := taskset -c $(TOP_CPUS)

top-synth:
	@$(pinned) $(stage) $(top) 1_synth "" $(top)/1_synth.v "flow/top/synth.tcl flow/synth_common.tcl flow/top/settings.tcl flow/settings.tcl" \
	  env LEVEL=otaru_rse BUILD_DIR=$(top) $(yosys) -c flow/top/synth.tcl

# Both revisions check their slice against revision A's placed slice, and
# revision B also against its own.
top-floorplan: top-synth $(slice_views_target) slice-place
	@$(pinned) $(stage) $(top_layout) 2_floorplan "" $(top_layout)/2_floorplan.odb \
	  "flow/top/floorplan.tcl flow/revision.tcl flow/otaru_rse.sdc $(top_inputs) $(top)/1_synth.v $(slice_view_files) $(slice)/5_place.sha256$(if $(revision_b), $(slice_b)/5_place.sha256)" \
	  $(top_run) SYNTH_DIR=$(top) SLICE_DIR=$(slice)$(if $(revision_b), SLICE_B_DIR=$(slice_b)) $(openroad) flow/top/floorplan.tcl

top-scan: top-floorplan
	@$(pinned) $(stage) $(top_layout) 3_scan 2_floorplan $(top_layout)/3_scan.odb \
	  "flow/scan_swap.tcl $(tcl_inputs)" $(top_run) $(openroad) flow/scan_swap.tcl

top-pdn: top-scan
	@$(pinned) $(stage) $(top_layout) 4_pdn 3_scan $(top_layout)/4_pdn.odb \
	  "flow/top/pdn.tcl $(top_inputs)" $(top_run) $(openroad) flow/top/pdn.tcl

top-place: top-pdn
	@$(pinned) $(stage) $(top_layout) 5_place 4_pdn $(top_layout)/5_place.odb \
	  "flow/top/place.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(slice_view_files)" \
	  $(top_run) $(openroad) flow/top/place.tcl

.PHONY: top-synth top-floorplan top-scan top-pdn top-place

final_slice_views := $(slice_view_files)
top_final_run := $(top_run)

# Revision B's top takes revision A's scan chains as they are, so that both
# tops keep the same logic.
top-stitch: top-place
	@$(if $(revision_b),$(MAKE) --no-print-directory top-stitch REVISION=A TOP_CPUS=$(TOP_CPUS))
	@$(pinned) $(stage) $(top_layout) 5_1_stitch 5_place $(top_layout)/5_1_stitch.odb \
	  "flow/top/scan_stitch.tcl flow/chain_order.tcl flow/otaru_rse.sdc $(top_inputs) $(slice_view_files)$(if $(revision_b), $(top)/scan_chains.txt)" \
	  $(top_run)$(if $(revision_b), CHAIN_ORDER=$(top)/scan_chains.txt) $(openroad) flow/top/scan_stitch.tcl

top-cts: top-stitch
	@$(pinned) $(stage) $(top_layout) 5_2_cts 5_1_stitch $(top_layout)/5_2_cts.odb \
	  "flow/top/cts.tcl flow/top/timing.tcl flow/top/swap.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(final_slice_views)" \
	  $(top_final_run) $(openroad) flow/top/cts.tcl

top-route: top-cts
	@$(pinned) $(stage) $(top_layout) 5_3_route 5_2_cts $(top_layout)/5_3_route.odb \
	  "flow/top/route.tcl flow/top/keepout.tcl flow/top/layer_rc.tcl flow/top/timing.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(final_slice_views)" \
	  $(top_final_run) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(openroad) flow/top/route.tcl

# timing ECO on the routed database
top-eco: top-route
	@$(pinned) $(stage) $(top_layout) 5_4_eco 5_3_route $(top_layout)/5_4_eco.odb \
	  "flow/top/eco.tcl flow/top/port_reference.tcl flow/top/eco_ports.tcl flow/top/swap.tcl flow/top/eco_swap.tcl flow/top/eco_route.tcl flow/top/eco_check.tcl flow/top/eco_extract.tcl flow/eco_wires.tcl flow/top/timing.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(final_slice_views)" \
	  $(top_final_run) $(openroad) flow/top/eco.tcl

top-finish: top-eco
	@$(pinned) $(stage) $(top_layout) 6_final 5_4_eco $(top_layout)/6_final.gds \
	  "flow/top/finish.tcl flow/top/port_reference.tcl flow/top/keepout.tcl flow/top/timing.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(final_slice_views) $(slice_layout)/6_final.sha256" \
	  $(top_final_run) SLICE_DIR=$(slice_layout) $(openroad) flow/top/finish.tcl

.PHONY: top-stitch top-cts top-route top-eco top-finish

# hand-off views of the top, each corner in a session of its own
top_views := $(top_layout)/final_views
top_views_inputs := flow/top/final_views.tcl flow/abstract.tcl flow/corners.tcl flow/otaru_rse.sdc $(top_inputs) $(final_slice_views) $(top_layout)/6_final.sha256

top-views-final: top-finish
	@$(pinned) $(stage) $(top_views) otaru_rse_lef "" $(top_views)/otaru_rse.lef \
	  "$(top_views_inputs)" $(top_final_run) VIEW=lef $(openroad) flow/top/final_views.tcl
	@for corner in slow typical fast; do \
	  $(pinned) $(stage) $(top_views) otaru_rse_$$corner "" $(top_views)/otaru_rse_$$corner.lib \
	    "$(top_views_inputs)" $(top_final_run) VIEW=$$corner $(openroad) flow/top/final_views.tcl; \
	done

# Hand-off of one outline: GDS, LEF, Liberty by corner, netlist, SPEF and the
# constraints of both modes written out whole, for each level. The top's
# stages of revision B run where REVISION=B is given, so each outline has its
# own make.
handoff := build/handoff
handoff_outline := $(handoff)/revision_$(if $(revision_b),b,a)

handoff-outline: $(slice_views_target) top-views-final
	@rm -rf $(handoff_outline) && mkdir -p $(handoff_outline)/rse_slice $(handoff_outline)/otaru_rse
	@for level in rse_slice otaru_rse; do \
	  folder=$$( [ $$level = rse_slice ] && echo $(slice_layout) || echo $(top_layout) ); \
	  target=$(handoff_outline)/$$level; \
	  cp $$folder/6_final.gds $$target/$$level.gds; \
	  cp $$folder/6_final.v $$target/$$level.v; \
	  cp $$folder/6_final.spef $$target/$$level.spef; \
	  cp $$folder/final_views/$$level.lef $$folder/final_views/$${level}_*.lib $$target/; \
	  for mode in func shift; do \
	    env LEVEL=$$level BUILD_DIR=$$folder MODE=$$mode SLICE_VIEWS=$(views) SDC_OUT=$$target/$${level}_$$mode.sdc \
	      $(pinned) $(openroad) flow/handoff_sdc.tcl > $$target/$${level}_$$mode.log 2>&1 || { tail -5 $$target/$${level}_$$mode.log; exit 1; }; \
	    rm $$target/$${level}_$$mode.log; \
	  done; \
	done
	@cd $(handoff_outline) && sha256sum */* > manifest.sha256
	@echo "handoff: $$(ls $(handoff_outline)/*/* | wc -l) files in $(handoff_outline)"

# both outlines side by side, on the cores and thread counts of make signoff
handoff:
	@$(MAKE) --no-print-directory handoff-outline $(SIGNOFF_A) & a=$$!; \
	$(MAKE) --no-print-directory handoff-outline $(SIGNOFF_B) & b=$$!; \
	wait $$a && wait $$b

.PHONY: top-views-final handoff handoff-outline

top-picture: top-finish
	$(top_run) $(openroad) flow/picture.tcl

top-picture-cts: top-cts
	$(top_run) STAGE=5_2_cts $(openroad) flow/top/picture.tcl
.PHONY: top-picture top-picture-cts
