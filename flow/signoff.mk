# Sign-off of both outlines from a clean checkout: each outline's levels to
# GDS, its hand-off views, the sign-off command on each of its levels and the
# project's own checks on its layouts. The two outlines run side by side,
# each on cores and thread counts of its own, so that a run repeats; revision
# B's make waits on revision A's slice stages that it reads (flow/stage.sh
# locks each stage). Every step runs, and the summary lists those that failed.
signoff_out := build/signoff
outline_checks := scan-shift scan-shift-top flat-timing check-targets ir-sum check-abstract
SIGNOFF_A := REVISION=A TOP_CPUS=0-7 SLICE_CPUS=0-7 FLAT_CPUS=6-7 TOP_ROUTE_THREADS=8
SIGNOFF_B := REVISION=B TOP_CPUS=8-14 SLICE_CPUS=8-14 FLAT_CPUS=13-14 TOP_ROUTE_THREADS=7

signoff:
	@mkdir -p $(signoff_out)
	@: > $(signoff_out)/steps.txt
	@$(MAKE) --no-print-directory signoff-outline $(SIGNOFF_A) > $(signoff_out)/outline_a.log 2>&1 & a=$$!; \
	$(MAKE) --no-print-directory signoff-outline $(SIGNOFF_B) > $(signoff_out)/outline_b.log 2>&1 & b=$$!; \
	wait $$a || true; wait $$b || true
	@$(MAKE) --no-print-directory signoff-steps STEPS="four-state compare-pins"
	@cat $(signoff_out)/steps.txt
	@! grep -q " fail" $(signoff_out)/steps.txt

# One outline: the slice's sign-off runs beside the top's layout, as soon as
# the slice's views are built (and for revision B, revision A's final slice,
# which its frozen check compares with); then the top's sign-off, for
# revision B once revision A's top is finished, and the checks.
signoff-outline:
	@if ! $(MAKE) --no-print-directory $(slice_views_target) $(if $(revision_b),slice-finish) SLICE_CPUS=$(SLICE_CPUS); then \
	  echo "slice_layout$(outline_suffix) fail" >> $(signoff_out)/steps.txt; exit 1; \
	fi
	@$(MAKE) --no-print-directory signoff-steps REVISION=$(REVISION) TOP_CPUS=$(TOP_CPUS) \
	  STEPS="rse_slice$(if $(revision_b),_b)" & slice=$$!; \
	if $(MAKE) --no-print-directory handoff-outline REVISION=$(REVISION) TOP_CPUS=$(TOP_CPUS) SLICE_CPUS=$(SLICE_CPUS) \
	  TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS); then layout=0; else layout=1; fi; \
	wait $$slice || true; \
	if [ $$layout -ne 0 ]; then echo "layout$(outline_suffix) fail" >> $(signoff_out)/steps.txt; exit 1; fi
	@$(if $(revision_b),$(MAKE) --no-print-directory top-finish $(SIGNOFF_A) || \
	  echo "layout fail (revision A's top, which revision B's frozen check reads)" >> $(signoff_out)/steps.txt)
	@$(MAKE) --no-print-directory signoff-steps REVISION=$(REVISION) TOP_CPUS=$(TOP_CPUS) FLAT_CPUS=$(FLAT_CPUS) \
	  STEPS="otaru_rse$(if $(revision_b),_b) $(outline_checks)"

# Each step in turn, its verdict and wall time added to the summary; a
# sign-off passes only on its last line SIGNOFF PASS. Each level's sign-off
# writes its figures to runs/signoff.csv (--record), whose record check it
# then leaves out; a later run without --record compares with them.
signoff-steps:
	@mkdir -p $(signoff_out)
	@for step in $(STEPS); do \
	  start=$$(date +%s); \
	  case $$step in \
	    rse_slice|otaru_rse|rse_slice_b|otaru_rse_b) \
	      command="taskset -c $(TOP_CPUS) signoff run signoff/$$step.toml --out $(signoff_out)/$$step --record"; log=$$step;; \
	    *) command="$(MAKE) --no-print-directory $$step REVISION=$(REVISION) FLAT_CPUS=$(FLAT_CPUS)"; \
	      log=$${step}$(if $(revision_b),_b);; \
	  esac; \
	  if $$command > $(signoff_out)/$$log.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  case $$step in \
	    rse_slice|otaru_rse|rse_slice_b|otaru_rse_b) tail -n 1 $(signoff_out)/$$log.log | grep -q '^SIGNOFF PASS ' || verdict=fail;; \
	  esac; \
	  echo "$$log $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(signoff_out)/steps.txt; \
	done

.PHONY: signoff signoff-outline signoff-steps
