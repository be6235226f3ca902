# flat timing of both levels through the slices' own netlist and parasitics
flat_timing = build/flat_timing$(outline_suffix)
flat_inputs = SLICE_NETLIST=$(slice_layout)/6_final.v SLICE_SPEF=$(slice_layout)/6_final.spef \
  TOP_NETLIST=$(top_layout)/6_final.v TOP_SPEF=$(top_layout)/6_final.spef
FLAT_CPUS ?= 12-13
flat_sta := taskset -c $(FLAT_CPUS) sta -threads 2 -no_init -no_splash -exit

# Each mode and corner has an sta session of its own, because with several
# corners loaded some clock latencies mix corners.
flat-timing:
	@mkdir -p $(flat_timing)
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    run=$(flat_timing)/$${mode}_$$corner; \
	    mkdir -p $$run; \
	    rm -f $$run/summary.txt; \
	    echo "flat timing: $$mode $$corner"; \
	    env MODE=$$mode CORNER=$$corner FLAT_OUT=$(flat_timing) $(flat_inputs) $(flat_sta) flow/flat_timing.tcl \
	      > $$run/sta.log 2>&1 || failed=1; \
	    if [ ! -s $$run/summary.txt ]; then \
	      echo "FAIL  $$mode $$corner session: ended without its summary, see $$run/sta.log" > $$run/summary.txt; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	cat $(flat_timing)/{func,shift}_{slow,fast}/summary.txt > $(flat_timing)/summary.txt; \
	cat $(flat_timing)/summary.txt; \
	echo "flat-timing: $$(grep -c '^PASS  ' $(flat_timing)/summary.txt) passed, $$(grep -c '^FAIL  ' $(flat_timing)/summary.txt) failed"; \
	[ $$failed -eq 0 ] && ! grep -q '^FAIL  ' $(flat_timing)/summary.txt

flat-timing-bad:
	tests/flat_timing/bad_input.sh

.PHONY: flat-timing flat-timing-bad

# earliest arrivals at the slices' inputs, against their registers' mean clock
port_arrivals = build/port_arrivals$(outline_suffix)
port_arrivals_env = env LEVEL=otaru_rse MODE=func SLICE_DIR=$(slice_layout) TOP_DIR=$(top_layout) OUT=$(port_arrivals) \
  BUILD_DIR=$(port_arrivals)

port-arrivals:
	@mkdir -p $(port_arrivals)
	@$(port_arrivals_env) PART=slice taskset -c $(FLAT_CPUS) $(openroad) flow/port_arrivals.tcl > $(port_arrivals)/slice.log 2>&1
	@$(port_arrivals_env) PART=top taskset -c $(FLAT_CPUS) $(openroad) flow/port_arrivals.tcl > $(port_arrivals)/top.log 2>&1
	@cat $(port_arrivals)/port_arrivals.txt

.PHONY: port-arrivals
