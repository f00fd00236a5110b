# PASS SPACING SELF-TEST
# The score unit of a copy of the RTL takes a lane every 11 cycles, so every coarse pass waits
# in its cycle 71. The pin-level workload run must fail, and its first error must be the pass
# spacing. This runs outside CI.
PACE_DIR := build/pace_selftest
PACE_INTERVAL := localparam int INTERVAL = 63 / (LANES - 1);
PACE_LOG := $(PACE_DIR)/signoff/bench/run.test=workload,pins.log

.PHONY: pace_selftest pace_selftest_rtl

pace_selftest_rtl:
	rm -rf $(PACE_DIR)
	mkdir -p $(PACE_DIR)
	cp -r rtl $(PACE_DIR)/rtl
	test "$$(grep -c -F '$(PACE_INTERVAL)' $(PACE_DIR)/rtl/fre_score.sv)" = 1 \
	    || { echo "rtl/fre_score.sv does not hold the line '$(PACE_INTERVAL)' once"; exit 1; }
	sed -i 's|localparam int INTERVAL = 63 / (LANES - 1);|localparam int INTERVAL = 11;|' $(PACE_DIR)/rtl/fre_score.sv

pace_selftest: pace_selftest_rtl tests/pace/selftest_config.py
	python3 tests/pace/selftest_config.py $(PACE_DIR)
	! signoff run $(PACE_DIR)/fre.toml -j 2 --only bench --out $(PACE_DIR)/signoff > $(PACE_DIR)/signoff.log 2>&1
	@grep -q "^BENCH FAIL" $(PACE_LOG) || { tail -20 $(PACE_DIR)/signoff.log; echo "no BENCH FAIL in $(PACE_LOG)"; exit 1; }
	@grep -m 1 "^ERROR" $(PACE_LOG) | grep "cycles after the one before, expected 72" \
	    || { grep -m 1 "^ERROR" $(PACE_LOG); echo "the first error is not the pass spacing"; exit 1; }
