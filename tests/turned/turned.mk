# TURNED BOARD SELF-TESTS
# The own bench's run with the turned board must fail on each copy of the RTL, with the first
# error given. In the divide copy a divide starts whenever the last operation issued was a
# divide, so the divide that rst_n cuts restarts after the release and writes the fit's sums.
# In the register-file copy entry 28 takes port 0's data while port 0 is idle, which undoes
# the absolute value of the turned board's negative sum. Each runs the sign-off's bench check
# on its copy, outside CI.
TURNED_DIR := build/turned_selftest
TURNED_CASES := divide_restart idle_port

TURNED_FILE_divide_restart := fre_divsqrt.sv
TURNED_LINE_divide_restart := assign start_divide = execute_valid && execute_op == OP_DIVA;
TURNED_CHANGE_divide_restart := assign start_divide = execute_op == OP_DIVA;
TURNED_ERROR_divide_restart := result data: seen 0000000000000000, expected 7e5f094d2685323d

TURNED_FILE_idle_port := fre_regfile.sv
TURNED_LINE_idle_port := assign hit_port0[e] = write_enable[0] && write_address[0] == 5'(e);
TURNED_CHANGE_idle_port := assign hit_port0[e] = (write_enable[0] || e == 28) && write_address[0] == 5'(e);
TURNED_ERROR_idle_port := result data: seen [0-9a-f]+, expected 65e6603d9cf03cc7

.PHONY: turned_selftest $(addprefix turned_selftest_,$(TURNED_CASES))

turned_selftest: $(addprefix turned_selftest_,$(TURNED_CASES))

$(addprefix turned_selftest_,$(TURNED_CASES)): turned_selftest_%: tests/turned/selftest_config.py tests/score/mutate.py
	rm -rf $(TURNED_DIR)/$*
	mkdir -p $(TURNED_DIR)/$*
	cp -r rtl $(TURNED_DIR)/$*/rtl
	python3 tests/score/mutate.py $(TURNED_DIR)/$*/rtl/$(TURNED_FILE_$*) "$(TURNED_LINE_$*)" "$(TURNED_CHANGE_$*)"
	python3 tests/turned/selftest_config.py $(TURNED_DIR)/$*
	! signoff run $(TURNED_DIR)/$*/fre.toml -j 2 --only bench --out $(TURNED_DIR)/$*/signoff > $(TURNED_DIR)/$*/signoff.log 2>&1
	@log=$$(ls $(TURNED_DIR)/$*/signoff/bench/run.*turned*.log) \
	    && grep -q "^BENCH FAIL" $$log || { tail -20 $(TURNED_DIR)/$*/signoff.log; echo "no BENCH FAIL in the turned board's run"; exit 1; }
	@grep -m 1 "^ERROR" $(TURNED_DIR)/$*/signoff/bench/run.*turned*.log | grep -E "$(TURNED_ERROR_$*)" \
	    || { echo "the first error is not '$(TURNED_ERROR_$*)'"; exit 1; }
