# SCORE_FAILED TESTS
# The SCORE_FAILED test of the main bench runs on the patched RTL in Verilator, as the sign-off
# runs it, and in the simulator. The SCORE_MIN bench, whose STATUS checks the patch extends,
# runs in the simulator. Both read their cases from the patched copy.
ECO_TEST_DIR := $(ECO_DIR)/selftest
ECO_MAIN_BENCH = $(ECO_SOURCE)/tb/fre_tb.sv
ECO_SCORE_BENCH = $(addprefix $(ECO_SOURCE)/tb/,fre_cases_pkg.sv fre_score_tb.sv fre_score_probes.sv)

.PHONY: eco_score_failed eco_score_failed_selftest

eco_score_failed: $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_TEST_DIR)/verilator $(ECO_TEST_DIR)/sim
	$(VERILATOR_BUILD) --top fre_tb --Mdir $(ECO_TEST_DIR)/verilator $(ECO_RTL_LIST) $(ECO_MAIN_BENCH) \
	    > $(ECO_TEST_DIR)/verilator/build.log 2>&1 || { tail -20 $(ECO_TEST_DIR)/verilator/build.log; exit 1; }
	$(ECO_TEST_DIR)/verilator/Vfre_tb +test=score_failed > $(ECO_TEST_DIR)/verilator/score_failed.log 2>&1; \
	    $(call bench_passed,$(ECO_TEST_DIR)/verilator/score_failed.log)
	$(call simulate_rtl,fre_tb,$(ECO_RTL_LIST) $(ECO_MAIN_BENCH),+test=score_failed,$(ECO_TEST_DIR)/sim/score_failed.log); \
	    $(call bench_passed,$(ECO_TEST_DIR)/sim/score_failed.log)
	@for test in idle_units presetn_job cut_write; do \
	    $(call simulate_rtl,fre_score_tb,$(ECO_RTL_LIST) $(ECO_SCORE_BENCH),+test=$$test,$(ECO_TEST_DIR)/sim/$$test.log); \
	    $(call bench_passed,$(ECO_TEST_DIR)/sim/$$test.log); \
	    echo "SCORE_MIN bench $$test in the simulator: BENCH PASS"; \
	done

# SELF-TEST
# Each check of the SCORE_FAILED test runs on a copy of the patched RTL with one line changed,
# and the run must fail with the check's error.
ECO_MUTANTS := set flat framing passing write_zero write_one set_wins start job_read edge_min held_read \
    write_data irq rst_n presetn

# The set stuck at 0
ECO_MUTANT_FILE_set := fre_ctrl.sv
ECO_MUTANT_LINE_set := assign score_fail_set = (state == SEARCH) && search_done && score_low && !search_failed;
ECO_MUTANT_CHANGE_set := assign score_fail_set = 1'b0;
ECO_MUTANT_ERROR_set := STATUS after a job failed on its score

# A flat template's failed search sets it
ECO_MUTANT_FILE_flat := fre_ctrl.sv
ECO_MUTANT_LINE_flat := search_done && score_low && !search_failed;
ECO_MUTANT_CHANGE_flat := search_done && score_low;
ECO_MUTANT_ERROR_flat := SCORE_FAILED after job with flat templates

# A framing error sets it
ECO_MUTANT_FILE_framing := fre_ctrl.sv
ECO_MUTANT_LINE_framing := assign score_fail_set = (state == SEARCH) && search_done && score_low && !search_failed;
ECO_MUTANT_CHANGE_framing := assign score_fail_set = ((state == SEARCH) && search_done && score_low && !search_failed) || ((state == INGEST) && framing_error);
ECO_MUTANT_ERROR_framing := SCORE_FAILED after job with a framing error and a failed circle fit

# Every whole search sets it
ECO_MUTANT_FILE_passing := fre_ctrl.sv
ECO_MUTANT_LINE_passing := search_done && score_low && !search_failed;
ECO_MUTANT_CHANGE_passing := search_done && !search_failed;
ECO_MUTANT_ERROR_passing := SCORE_FAILED after job with no failure

# A write of 0 clears it
ECO_MUTANT_FILE_write_zero := fre_regs.sv
ECO_MUTANT_LINE_write_zero := (score_failed & !(write_status && req_wdata[4]))
ECO_MUTANT_CHANGE_write_zero := (score_failed & !(write_status && !req_wdata[4]))
ECO_MUTANT_ERROR_write_zero := STATUS after a write of 0

# A write of 1 keeps it
ECO_MUTANT_FILE_write_one := fre_regs.sv
ECO_MUTANT_LINE_write_one := (score_failed & !(write_status && req_wdata[4]))
ECO_MUTANT_CHANGE_write_one := score_failed
ECO_MUTANT_ERROR_write_one := STATUS after a W1C of SCORE_FAILED in a job

# A write of 1 wins over the set in the same cycle
ECO_MUTANT_FILE_set_wins := fre_regs.sv
ECO_MUTANT_LINE_set_wins := score_failed <= score_fail_set | (score_failed & !(write_status && req_wdata[4]));
ECO_MUTANT_CHANGE_set_wins := score_failed <= (score_fail_set | score_failed) & !(write_status && req_wdata[4]);
ECO_MUTANT_ERROR_set_wins := W1C of SCORE_FAILED in the cycle of its set cleared it

# START keeps it. The indent tells its clear from the reset's, which make would strip.
ECO_MUTANT_INDENT :=
ECO_MUTANT_FILE_start := fre_regs.sv
ECO_MUTANT_LINE_start := $(ECO_MUTANT_INDENT)                score_failed <= 1'b0;
ECO_MUTANT_CHANGE_start := $(ECO_MUTANT_INDENT)                score_failed <= score_failed;
ECO_MUTANT_ERROR_start := STATUS after START over SCORE_FAILED

# It reads only between jobs
ECO_MUTANT_FILE_job_read := fre_regs.sv
ECO_MUTANT_LINE_job_read := score_failed && !req_write,
ECO_MUTANT_CHANGE_job_read := score_failed && !req_write && !job_busy,
ECO_MUTANT_ERROR_job_read := STATUS in a job after its failed fiducial

# EDGE_MIN reads it in bit 4
ECO_MUTANT_FILE_edge_min := fre_regs.sv
ECO_MUTANT_LINE_edge_min := read_value = {16'd0, edge_min};
ECO_MUTANT_CHANGE_edge_min := read_value = {16'd0, edge_min} | {27'd0, score_failed, 4'd0};
ECO_MUTANT_ERROR_edge_min := EDGE_MIN with SCORE_FAILED set

# A held STATUS read follows it until the bridge takes the data
ECO_MUTANT_FILE_held_read := fre_regs.sv
ECO_MUTANT_LINE_held_read := end else if (state == MEMORY && wait_count == 2'd2 && !req_write) begin
ECO_MUTANT_CHANGE_held_read := end else if (state == ACKED && in_registers && word[4:0] == 5'd2 && !req_write) begin ack_rdata[4] <= score_failed; end else if (state == MEMORY && wait_count == 2'd2 && !req_write) begin
ECO_MUTANT_ERROR_held_read := STATUS read held across the set of SCORE_FAILED

# A write returns it
ECO_MUTANT_FILE_write_data := fre_regs.sv
ECO_MUTANT_LINE_write_data := score_failed && !req_write,
ECO_MUTANT_CHANGE_write_data := score_failed,
ECO_MUTANT_ERROR_write_data := data of a STATUS write with SCORE_FAILED set

# It raises the interrupt
ECO_MUTANT_FILE_irq := fre_regs.sv
ECO_MUTANT_LINE_irq := irq   <= irq_enable & done;
ECO_MUTANT_CHANGE_irq := irq   <= irq_enable & (done | score_failed);
ECO_MUTANT_ERROR_irq := apb_irq high with only SCORE_FAILED set

# rst_n keeps it
ECO_MUTANT_FILE_rst_n := fre_regs.sv
ECO_MUTANT_LINE_rst_n := irq          <= 1'b0;
ECO_MUTANT_CHANGE_rst_n := irq          <= 1'b0; score_failed <= score_failed;
ECO_MUTANT_ERROR_rst_n := STATUS in the first access answered after rst_n

# presetn clears the register block
ECO_MUTANT_FILE_presetn := fre_top.sv
ECO_MUTANT_LINE_presetn := .rst_sync_n      (rst_sync_n),
ECO_MUTANT_CHANGE_presetn := .rst_sync_n      (rst_sync_n & apb_rst_n),
ECO_MUTANT_ERROR_presetn := STATUS after presetn alone

ECO_MUTANT_RUNS := $(addprefix eco_score_failed_selftest_,$(ECO_MUTANTS))

.PHONY: $(ECO_MUTANT_RUNS)

eco_score_failed_selftest: $(ECO_MUTANT_RUNS)

$(ECO_MUTANT_RUNS): eco_score_failed_selftest_%: $(ECO_SOURCE)/applied tests/score/mutate.py
	rm -rf $(ECO_TEST_DIR)/$*
	mkdir -p $(ECO_TEST_DIR)/$*
	cp -r $(ECO_SOURCE)/rtl $(ECO_TEST_DIR)/$*/rtl
	python3 tests/score/mutate.py $(ECO_TEST_DIR)/$*/rtl/$(ECO_MUTANT_FILE_$*) "$(ECO_MUTANT_LINE_$*)" "$(ECO_MUTANT_CHANGE_$*)"
	-$(call simulate_rtl,fre_tb,$(ECO_TEST_DIR)/$*/rtl/*.sv $(ECO_MAIN_BENCH),+test=score_failed,$(ECO_TEST_DIR)/$*/run.log)
	@grep -q "^BENCH FAIL" $(ECO_TEST_DIR)/$*/run.log || { tail -20 $(ECO_TEST_DIR)/$*/run.log; echo "no BENCH FAIL on the changed RTL"; exit 1; }
	@grep -m 1 -E "^ERROR.*$(ECO_MUTANT_ERROR_$*)" $(ECO_TEST_DIR)/$*/run.log \
	    || { grep -m 3 "^ERROR" $(ECO_TEST_DIR)/$*/run.log; echo "no error '$(ECO_MUTANT_ERROR_$*)'"; exit 1; }
