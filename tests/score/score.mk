# SCORE_MIN BENCH
# Each test runs in Verilator, as the sign-off runs its benches, and in the simulator. The
# probes of tb/fre_score_probes.sv are bound into the RTL by module name, so the bench runs on
# the RTL alone.
SCORE_DIR ?= build/score
SCORE_TESTS := idle_units presetn_job cut_write
SCORE_BENCH := tb/fre_cases_pkg.sv tb/fre_score_tb.sv tb/fre_score_probes.sv
SCORE_KIT := tests/xcheck/kit.f
VERILATOR_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f $(SCORE_KIT)

.PHONY: score_bench score_bench_selftest xcheck_verilator

# $(1) log of a run. An $error of an SRAM model stops Verilator but not the simulator.
bench_passed = grep -q "^BENCH PASS" $(1) && ! grep -q "^BENCH FAIL" $(1) && ! grep -q -E "^(\[[0-9]+\] )?(%Error|ERROR: )" $(1) \
    || { tail -20 $(1); echo "no BENCH PASS in $(1), or an error"; exit 1; }

score_bench: $(RTL_FILES) $(SCORE_BENCH) $(SCORE_KIT) $(wildcard tests/cases/*.hex)
	@mkdir -p $(SCORE_DIR)/verilator $(SCORE_DIR)/sim
	$(VERILATOR_BUILD) --top fre_score_tb --Mdir $(SCORE_DIR)/verilator $(RTL_FILES) $(SCORE_BENCH) \
	    > $(SCORE_DIR)/verilator/build.log 2>&1 || { tail -20 $(SCORE_DIR)/verilator/build.log; exit 1; }
	@for test in $(SCORE_TESTS); do \
	    $(SCORE_DIR)/verilator/Vfre_score_tb $(PERIOD_ARG) +test=$$test > $(SCORE_DIR)/verilator/$$test.log 2>&1; \
	    $(call bench_passed,$(SCORE_DIR)/verilator/$$test.log); \
	    echo "$$test in Verilator: BENCH PASS"; \
	done
	@for test in $(SCORE_TESTS); do \
	    $(call simulate_rtl,fre_score_tb,$(RTL_FILES) $(SCORE_BENCH),+test=$$test,$(SCORE_DIR)/sim/$$test.log); \
	    $(call bench_passed,$(SCORE_DIR)/sim/$$test.log); \
	    echo "$$test in the simulator: BENCH PASS"; \
	done

# SELF-TEST
# Each test runs on a copy of the RTL with one change, and must fail with the error given. A
# change of two lines gives the second pair in SCORE_MORE_name.
SCORE_FILE_idle_units := rtl/fre_ctrl.sv
SCORE_LINE_idle_units := assign edge_start     = circle_start;
SCORE_CHANGE_idle_units := assign edge_start     = circle_start || (search_done && score_low);
SCORE_ERROR_idle_units := edge sampler started for slot [0-9]+, which fails on its score

SCORE_FILE_presetn_job := rtl/fre_top.sv
SCORE_LINE_presetn_job := .rst_sync_n      (rst_sync_n),
SCORE_CHANGE_presetn_job := .rst_sync_n      (rst_sync_n & apb_rst_n),
SCORE_ERROR_presetn_job := SCORE_MIN after presetn pulse [0-9]+ in the job

SCORE_FILE_cut_write := rtl/fre_regs.sv
SCORE_LINE_cut_write := score_min       <= 16'h8000;
SCORE_CHANGE_cut_write := score_min       <= score_min;
SCORE_ERROR_cut_write := ns into a SCORE_MIN write: first read of 0014 that the core answered

SCORE_SELFTESTS := $(addprefix score_selftest_,$(SCORE_TESTS))

.PHONY: $(SCORE_SELFTESTS)

score_bench_selftest: $(SCORE_SELFTESTS)

# $(1) folder, $(2) prefix of the change's variables, $(3) name, $(4) top, $(5) bench files,
# $(6) plusargs
define changed_rtl_run
	rm -rf $(1)/$(3)
	mkdir -p $(1)/$(3)
	cp -r rtl $(1)/$(3)/rtl
	python3 tests/score/mutate.py $(1)/$(3)/$($(2)_FILE_$(3)) "$($(2)_LINE_$(3))" "$($(2)_CHANGE_$(3))" $($(2)_MORE_$(3))
	-$(call simulate_rtl,$(4),$(1)/$(3)/rtl/*.sv $(5),$(6),$(1)/$(3)/run.log)
	@grep -q "^BENCH FAIL" $(1)/$(3)/run.log || { tail -20 $(1)/$(3)/run.log; echo "no BENCH FAIL on the changed RTL"; exit 1; }
	@grep -m 1 "^ERROR" $(1)/$(3)/run.log
	@grep -m 1 -E "^ERROR.*$($(2)_ERROR_$(3))" $(1)/$(3)/run.log \
	    || { echo "no error '$($(2)_ERROR_$(3))'"; exit 1; }
endef

$(SCORE_SELFTESTS): score_selftest_%: $(SCORE_BENCH) tests/score/mutate.py
	$(call changed_rtl_run,$(SCORE_DIR),SCORE,$*,fre_score_tb,$(SCORE_BENCH),+test=$*)

# FOUR-STATE RESET CHECK IN VERILATOR
# Two states leave nothing unknown to find, so this run shows only that the check's whole jobs
# give the model's beats in Verilator too.
xcheck_verilator: $(RTL_FILES) $(XCHECK_BENCH) $(SCORE_KIT) $(wildcard tests/cases/*.hex)
	@mkdir -p $(SCORE_DIR)/xcheck
	$(VERILATOR_BUILD) --top fre_xcheck_tb --Mdir $(SCORE_DIR)/xcheck $(RTL_FILES) $(XCHECK_BENCH) \
	    > $(SCORE_DIR)/xcheck/build.log 2>&1 || { tail -20 $(SCORE_DIR)/xcheck/build.log; exit 1; }
	$(SCORE_DIR)/xcheck/Vfre_xcheck_tb $(PERIOD_ARG) +start=random > $(SCORE_DIR)/xcheck/run.log 2>&1 \
	    || { tail -20 $(SCORE_DIR)/xcheck/run.log; exit 1; }
	@grep -q "^XCHECK PASS" $(SCORE_DIR)/xcheck/run.log || { tail -20 $(SCORE_DIR)/xcheck/run.log; echo "no XCHECK PASS"; exit 1; }
	@echo "four-state reset check in Verilator: XCHECK PASS"
