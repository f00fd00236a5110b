# OWN BENCH IN THE SIMULATOR
# Every run of the bench in design.json, with its plusargs, in the four-state simulator. A run
# passes when its log ends in BENCH PASS and holds no BENCH FAIL and no error line. The
# simulator runs on after an SRAM model's $error, so such a run can still end in BENCH PASS.
# Four runs go side by side on one thread each.
BENCH_SIM_DIR := build/bench_sim
BENCH_RUNS = python3 tests/bench/bench_runs.py $(DESIGN_JSON)
BENCH_SIM_NAMES := $(shell $(BENCH_RUNS) names)
BENCH_SIM_TOP := $(shell $(BENCH_RUNS) top)
BENCH_SIM_FILES := $(shell $(BENCH_RUNS) files)
BENCH_SIM_TARGETS := $(addprefix bench_sim_,$(BENCH_SIM_NAMES))

.PHONY: bench_sim $(BENCH_SIM_TARGETS)

# A log without a verdict line stands for a bench that the simulator did not build or run, and
# its first error message is given instead.
$(BENCH_SIM_TARGETS): bench_sim_%: $(RTL_FILES) $(BENCH_SIM_FILES) $(DESIGN_JSON) tests/xcheck/kit.f \
    $(wildcard tests/cases/*.hex) tests/mutants/tiled.hex
	@mkdir -p $(BENCH_SIM_DIR)
	@rm -f $(BENCH_SIM_DIR)/$*.log $(BENCH_SIM_DIR)/$*.verdict
	@begun=$$(date +%s.%N); \
	$(call simulate_rtl,$(BENCH_SIM_TOP),$(RTL_FILES) $(BENCH_SIM_FILES),$(shell $(BENCH_RUNS) plusargs $*),$(BENCH_SIM_DIR)/$*.log); \
	seconds=$$(echo "$$(date +%s.%N) - $$begun" | bc); \
	if [ "$$(tail -n 1 $(BENCH_SIM_DIR)/$*.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_SIM_DIR)/$*.log \
	    && ! grep -q -E "^(ERROR|FATAL)" $(BENCH_SIM_DIR)/$*.log; then \
	    verdict="BENCH PASS"; \
	elif grep -q "^BENCH FAIL" $(BENCH_SIM_DIR)/$*.log; then \
	    verdict="$$(grep -m 1 "^BENCH FAIL" $(BENCH_SIM_DIR)/$*.log), first $$(grep -m 1 "^ERROR" $(BENCH_SIM_DIR)/$*.log)"; \
	elif grep -q -E "^(ERROR|FATAL)" $(BENCH_SIM_DIR)/$*.log; then \
	    verdict="error line: $$(grep -m 1 -E "^(ERROR|FATAL)" $(BENCH_SIM_DIR)/$*.log)"; \
	else \
	    verdict="no verdict: $$(grep -m 1 -i "error" $(BENCH_SIM_DIR)/$*.log || tail -n 1 $(BENCH_SIM_DIR)/$*.log)"; \
	fi; \
	printf "%-26s %6.1f s  %s\n" "$*" "$$seconds" "$$verdict" | tee $(BENCH_SIM_DIR)/$*.verdict; \
	test "$$verdict" = "BENCH PASS"

bench_sim:
	@$(MAKE) --no-print-directory -k -j 4 CHECK_THREADS=1 $(BENCH_SIM_TARGETS) > $(BENCH_SIM_DIR).log 2>&1 || true
	@echo "own bench in the simulator, $(words $(BENCH_SIM_NAMES)) runs:"
	@for name in $(BENCH_SIM_NAMES); do \
	    cat $(BENCH_SIM_DIR)/$$name.verdict 2>/dev/null || echo "$$name: not run"; \
	done
	@failed=0; for name in $(BENCH_SIM_NAMES); do \
	    grep -q "BENCH PASS$$" $(BENCH_SIM_DIR)/$$name.verdict 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "$$failed of $(words $(BENCH_SIM_NAMES)) runs failed"; exit 1; }
