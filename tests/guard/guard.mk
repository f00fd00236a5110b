# REQUEST GUARD BENCH
# Core resets shorter than the interface allows, each cutting an APB write. Both tests run in
# Verilator and in the simulator. The threshold test needs the probe that the bench binds into
# fre_regs, so only the refusal test runs in the sign-off. VERILATOR_BUILD, bench_passed and
# SCORE_KIT come from tests/score/score.mk, which is included first.
GUARD_DIR ?= build/guard
GUARD_TESTS := refuse threshold
GUARD_BENCH := tb/fre_cases_pkg.sv tests/guard/fre_guard_tb.sv

.PHONY: guard_bench guard_bench_selftest

guard_bench: $(RTL_FILES) $(GUARD_BENCH) $(SCORE_KIT)
	@mkdir -p $(GUARD_DIR)/verilator $(GUARD_DIR)/sim
	$(VERILATOR_BUILD) --top fre_guard_tb --Mdir $(GUARD_DIR)/verilator $(RTL_FILES) $(GUARD_BENCH) \
	    > $(GUARD_DIR)/verilator/build.log 2>&1 || { tail -20 $(GUARD_DIR)/verilator/build.log; exit 1; }
	@for test in $(GUARD_TESTS); do \
	    $(GUARD_DIR)/verilator/Vfre_guard_tb $(PERIOD_ARG) +test=$$test > $(GUARD_DIR)/verilator/$$test.log 2>&1; \
	    $(call bench_passed,$(GUARD_DIR)/verilator/$$test.log); \
	    echo "$$test in Verilator: BENCH PASS"; \
	done
	@for test in $(GUARD_TESTS); do \
	    $(call simulate_rtl,fre_guard_tb,$(RTL_FILES) $(GUARD_BENCH),+test=$$test,$(GUARD_DIR)/sim/$$test.log); \
	    $(call bench_passed,$(GUARD_DIR)/sim/$$test.log); \
	    echo "$$test in the simulator: BENCH PASS"; \
	done
	@grep -h "^guard threshold" $(GUARD_DIR)/sim/threshold.log

# SELF-TEST
# Each change removes the guard from a copy of the RTL, and the refusal test must fail on it
# with the error given. The first two, a reset value inverted and a lost reset, are forms of the
# mutants check and leave armed high. The third keeps armed but never answers an unarmed
# request. The bridge's core_running flop stays low for at least three clk cycles (21.4 ns) in
# every core reset, longer than a pclk cycle, so the bridge withdraws such a request by itself
# and only the guard probe sees the missing refusal.
GUARD_MUTANTS := armed_set lost_reset no_refusal

GUARD_LINE_armed_set := armed      <= 1'b0;
GUARD_CHANGE_armed_set := armed      <= 1'b1;
GUARD_ERROR_armed_set := the request was up when the core left reset, and the write was answered

GUARD_LINE_lost_reset := armed      <= 1'b0;
GUARD_CHANGE_lost_reset :=
GUARD_ERROR_lost_reset := the request was up when the core left reset, and the write was answered

GUARD_LINE_no_refusal := if (req && !armed) begin
GUARD_CHANGE_no_refusal := if (1'b0) begin
GUARD_ERROR_no_refusal := the core did not refuse the request that it found unarmed

GUARD_SELFTESTS := $(addprefix guard_selftest_,$(GUARD_MUTANTS))

.PHONY: $(GUARD_SELFTESTS)

guard_bench_selftest: $(GUARD_SELFTESTS)

$(GUARD_SELFTESTS): guard_selftest_%: $(RTL_FILES) $(GUARD_BENCH) tests/score/mutate.py
	rm -rf $(GUARD_DIR)/$*
	mkdir -p $(GUARD_DIR)/$*
	cp -r rtl $(GUARD_DIR)/$*/rtl
	python3 tests/score/mutate.py $(GUARD_DIR)/$*/rtl/fre_regs.sv "$(GUARD_LINE_$*)" "$(GUARD_CHANGE_$*)"
	-$(call simulate_rtl,fre_guard_tb,$(GUARD_DIR)/$*/rtl/*.sv $(GUARD_BENCH),+test=refuse,$(GUARD_DIR)/$*/run.log)
	@grep -q "^BENCH FAIL" $(GUARD_DIR)/$*/run.log || { tail -20 $(GUARD_DIR)/$*/run.log; echo "no BENCH FAIL on the changed RTL"; exit 1; }
	@grep -m 1 "^ERROR" $(GUARD_DIR)/$*/run.log
	@grep -q -E "^ERROR.*$(GUARD_ERROR_$*)" $(GUARD_DIR)/$*/run.log \
	    || { echo "no error '$(GUARD_ERROR_$*)'"; exit 1; }
