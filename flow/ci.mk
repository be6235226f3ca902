# continuous integration
# Steps run in this order and the first failure stops the run. Each step is a
# target of its own, so a single one can be repeated by hand.
ci_out := build/ci
ci_steps := ci-model ci-unit ci-function ci-slice-place ci-early ci-floorplan
SIGNOFF_JOBS ?= 8
EARLY_JOBS ?= 6
comma := ,

# configuration, output folder, further arguments
# SIGNOFF PARTIAL is the normal verdict of --only and --early, and the exit
# code alone would let a crash that prints no verdict through.
define signoff_run
@mkdir -p $(ci_out)
signoff run $(1) --out $(ci_out)/$(2) $(3) 2>&1 | tee $(ci_out)/$(2).log
@tail -n 1 $(ci_out)/$(2).log | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL) ' || \
  { echo "$(2): no passing verdict"; exit 1; }
endef

ci:
	@mkdir -p $(ci_out)
	@: > $(ci_out)/steps.txt
	@for step in $(ci_steps); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step failed after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	  echo "$$step $$(( $$(date +%s) - start )) s" | tee -a $(ci_out)/steps.txt; \
	done
	@echo "ci: $(words $(ci_steps)) passed, 0 failed"

ci-model:
	python3 -m pytest -q model

ci-unit:
	tests/run_unit.sh tests/unit/run_arith.sh tests/unit/run_slice.sh tests/unit/run_top.sh

ci-function:
	$(call signoff_run,signoff/otaru_rse.toml,signoff-top-function,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage -j $(SIGNOFF_JOBS))

# ci-slice-place is the slice flow's own target

ci-early: ci-slice-early ci-top-early

ci-slice-early: slice-place
	$(call signoff_run,signoff/rse_slice.toml,signoff-slice-early,--early $(slice)/5_place.odb -j $(EARLY_JOBS))

ci-top-early: top-synth
	$(call signoff_run,signoff/otaru_rse.toml,signoff-top-early,--early $(top)/1_synth.v -j $(EARLY_JOBS))

ci-floorplan: slice-place
	@mkdir -p $(ci_out)
	$(slice_run) $(openroad) flow/check_floorplan.tcl 2>&1 | tee $(ci_out)/check_floorplan.log
	tests/floorplan/bad_input.sh

.PHONY: ci ci-model ci-unit ci-function ci-early ci-slice-early ci-top-early ci-floorplan
