# FINE-PASS BANK READ SELF-TEST
# The bank read condition in a copy of fre_corr is stuck at 1, so a fine pass reads again the
# word it already holds, and at a corner column of 92 wraps past the region's edge. The pin-level
# workload run must fail, and its first error must be a fine-pass bank read. This runs outside CI.
FETCH_DIR := build/fetch_selftest
FETCH_CONDITION := if ((fetch_step == 5'd0 || !group[0]) && !group[5]) begin
FETCH_LOG := $(FETCH_DIR)/signoff/bench/run.test=workload,pins.log

.PHONY: fetch_selftest fetch_selftest_rtl

fetch_selftest_rtl:
	rm -rf $(FETCH_DIR)
	mkdir -p $(FETCH_DIR)
	cp -r rtl $(FETCH_DIR)/rtl
	test "$$(grep -c -F "$(FETCH_CONDITION)" $(FETCH_DIR)/rtl/fre_corr.sv)" = 1 \
	    || { echo "rtl/fre_corr.sv does not hold the line \"$(FETCH_CONDITION)\" once"; exit 1; }
	sed -i "s/if ((fetch_step == 5'd0 || !group\[0\]) && !group\[5\]) begin/if (1'b1) begin/" $(FETCH_DIR)/rtl/fre_corr.sv

fetch_selftest: fetch_selftest_rtl tests/pace/selftest_config.py
	python3 tests/pace/selftest_config.py $(FETCH_DIR)
	! signoff run $(FETCH_DIR)/fre.toml -j 3 --only bench --out $(FETCH_DIR)/signoff > $(FETCH_DIR)/signoff.log 2>&1
	@grep -q "^BENCH FAIL" $(FETCH_LOG) || { tail -20 $(FETCH_DIR)/signoff.log; echo "no BENCH FAIL in $(FETCH_LOG)"; exit 1; }
	@grep -m 1 "^ERROR" $(FETCH_LOG) | grep -E "u_bank[0-3] address [0-9]+ requested in cycle [0-9]+ of fine pass [0-4], expected" \
	    || { grep -m 1 "^ERROR" $(FETCH_LOG); echo "the first error is not a fine-pass bank read"; exit 1; }
