# Sign-off of every level from a clean checkout: both levels to GDS, the
# hand-off views, the sign-off command on each level and the project's own
# checks. Every step runs, and the summary lists those that failed.
signoff_out := build/signoff
signoff_checks := scan-shift scan-shift-top four-state flat-timing check-targets ir-sum compare-pins

signoff: handoff
	@mkdir -p $(signoff_out)
	@: > $(signoff_out)/steps.txt
	@for step in rse_slice otaru_rse rse_slice_b otaru_rse_b $(signoff_checks); do \
	  start=$$(date +%s); \
	  case $$step in \
	    rse_slice|otaru_rse|rse_slice_b|otaru_rse_b) command="signoff run signoff/$$step.toml --out $(signoff_out)/$$step";; \
	    *) command="$(MAKE) --no-print-directory $$step";; \
	  esac; \
	  if $$command > $(signoff_out)/$$step.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  case $$step in \
	    rse_slice|otaru_rse|rse_slice_b|otaru_rse_b) tail -n 1 $(signoff_out)/$$step.log | grep -q '^SIGNOFF PASS ' || verdict=fail;; \
	  esac; \
	  echo "$$step $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(signoff_out)/steps.txt; \
	done
	@! grep -q " fail " $(signoff_out)/steps.txt

.PHONY: signoff
