# TESTS FOR THE MUTANT DRAWS
# Tests of the own bench that answer survivors of the sign-off's mutant draws with seeds 1 to 5.
# Each self-test runs the bench's run that holds its test, with that run's plusargs from
# design.json, in the simulator on a copy of the RTL with one change, and must fail with the
# error given. The reset synchroniser's change reaches both instances, and the test sees the
# one on pclk. The held divide shifts its numerator in the normalising step and holds it while
# dividing, as the survivor's state decode does. The bit length survivor sets bit 4 of the
# length taken below some bit of the operand, and the change keeps the part of it that every
# such place shares, a length of 16 for an operand of 0. changed_rtl_run comes from
# tests/score/score.mk, and the bench's top, files and runs from tests/bench/bench.mk, which is
# included first.
DRAWS_DIR := build/draws
DRAWS_RUN_tiled := apb
DRAWS_FILE_tiled := rtl/fre_corr.sv
DRAWS_LINE_tiled := window_load[8*s +: 8] = row_buffer[8*(COARSE_OFFSET + p * LANES + s) +: 8];
DRAWS_CHANGE_tiled := window_load[8*s +: 8] = row_buffer[8*(COARSE_OFFSET + p * LANES + s) +: 8] | ((COARSE_OFFSET + p * LANES + s == 14) ? 8'd2 : 8'd0);
DRAWS_ERROR_tiled := result data: seen

DRAWS_RUN_apb_release := apb
DRAWS_FILE_apb_release := rtl/fre_reset_sync.sv
DRAWS_LINE_apb_release := assign rst_n_out = scan_mode ? rst_n_in : released;
DRAWS_CHANGE_apb_release := assign rst_n_out = scan_mode ? released : rst_n_in;
DRAWS_ERROR_apb_release := apb_irq rose on pclk edge [0-9]+ after presetn, before the APB side left reset

DRAWS_RUN_reset_access := resets
DRAWS_FILE_reset_access := rtl/fre_apb_bridge.sv
DRAWS_LINE_reset_access := .d     (core_running),
DRAWS_CHANGE_reset_access := .d     (1'b1),
DRAWS_ERROR_reset_access := read of ID in a core reset: done 1, pslverr 1, rst_n 1 at its end

DRAWS_RUN_divide_held := boards
DRAWS_FILE_divide_held := rtl/fre_divsqrt.sv
DRAWS_LINE_divide_held := numerator_q <= {numerator_q[61:0], 2'b00};
DRAWS_CHANGE_divide_held := numerator_q <= numerator_q;
DRAWS_MORE_divide_held := "numerator_q <= {numerator_normalized[33:0], 30'd0};" "numerator_q <= {numerator_q[61:0], 2'b00};"
DRAWS_ERROR_divide_held := result data: seen

DRAWS_RUN_divide_low_bit := boards
DRAWS_FILE_divide_low_bit := rtl/fre_divsqrt.sv
DRAWS_LINE_divide_low_bit := assign numerator_normalized = numerator_q << numerator_zeros;
DRAWS_CHANGE_divide_low_bit := assign numerator_normalized = (numerator_q | 64'd1) << numerator_zeros;
DRAWS_ERROR_divide_low_bit := result data: seen

DRAWS_RUN_small_length := boards
DRAWS_FILE_small_length := rtl/fre_alu.sv
DRAWS_LINE_small_length := length = 6'd0;
DRAWS_CHANGE_small_length := length = 6'd16;
DRAWS_ERROR_small_length := result error: seen 0000000000000001, expected 0000000000000000

DRAWS_MUTANTS := tiled apb_release reset_access divide_held divide_low_bit small_length
DRAWS_SELFTESTS := $(addprefix draws_selftest_,$(DRAWS_MUTANTS))

.PHONY: draws_cases draws_selftest $(DRAWS_SELFTESTS)

draws_cases: tests/mutants/gen_draws.py model/fre_model.py
	python3 tests/mutants/gen_draws.py

draws_selftest: $(DRAWS_SELFTESTS)

$(DRAWS_SELFTESTS): draws_selftest_%: $(BENCH_SIM_FILES) $(DESIGN_JSON) tests/mutants/tiled.hex tests/score/mutate.py
	$(call changed_rtl_run,$(DRAWS_DIR),DRAWS,$*,$(BENCH_SIM_TOP),$(BENCH_SIM_FILES),$(shell $(BENCH_RUNS) plusargs $(DRAWS_RUN_$*)))
