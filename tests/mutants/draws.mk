# TESTS FOR THE MUTANT DRAWS
# Runs of the SCORE_MIN bench that answer survivors of the sign-off's mutant draws with seeds 1
# to 5. tests/score/score.mk runs them and sees each fail on its one-line change of the RTL,
# given here. The reset synchroniser's change reaches both instances, and the test sees the
# one on pclk. The held divide shifts its numerator in the normalising step and holds it while
# dividing, as the survivor's state decode does. The bit length survivor sets bit 4 of the
# length taken below some bit of the operand, and the change keeps the part of it that every
# such place shares, a length of 16 for an operand of 0.
SCORE_FILE_tiled := rtl/fre_corr.sv
SCORE_LINE_tiled := window_load[8*s +: 8] = row_buffer[8*(COARSE_OFFSET + p * LANES + s) +: 8];
SCORE_CHANGE_tiled := window_load[8*s +: 8] = row_buffer[8*(COARSE_OFFSET + p * LANES + s) +: 8] | ((COARSE_OFFSET + p * LANES + s == 14) ? 8'd2 : 8'd0);
SCORE_ERROR_tiled := result data: seen

SCORE_FILE_apb_release := rtl/fre_reset_sync.sv
SCORE_LINE_apb_release := assign rst_n_out = scan_mode ? rst_n_in : released;
SCORE_CHANGE_apb_release := assign rst_n_out = scan_mode ? released : rst_n_in;
SCORE_ERROR_apb_release := apb_irq rose on pclk edge [0-9]+ after presetn, before the APB side left reset

SCORE_FILE_reset_access := rtl/fre_apb_bridge.sv
SCORE_LINE_reset_access := .d     (core_running),
SCORE_CHANGE_reset_access := .d     (1'b1),
SCORE_ERROR_reset_access := read of ID in a core reset: done 1, pslverr 1, rst_n 1 at its end

SCORE_TEST_divide_held := boards
SCORE_FILE_divide_held := rtl/fre_divsqrt.sv
SCORE_LINE_divide_held := numerator_q <= {numerator_q[61:0], 2'b00};
SCORE_CHANGE_divide_held := numerator_q <= numerator_q;
SCORE_MORE_divide_held := "numerator_q <= {numerator_normalized[33:0], 30'd0};" "numerator_q <= {numerator_q[61:0], 2'b00};"
SCORE_ERROR_divide_held := result data: seen

SCORE_TEST_divide_low_bit := boards
SCORE_FILE_divide_low_bit := rtl/fre_divsqrt.sv
SCORE_LINE_divide_low_bit := assign numerator_normalized = numerator_q << numerator_zeros;
SCORE_CHANGE_divide_low_bit := assign numerator_normalized = (numerator_q | 64'd1) << numerator_zeros;
SCORE_ERROR_divide_low_bit := result data: seen

SCORE_TEST_small_length := boards
SCORE_FILE_small_length := rtl/fre_alu.sv
SCORE_LINE_small_length := length = 6'd0;
SCORE_CHANGE_small_length := length = 6'd16;
SCORE_ERROR_small_length := result error: seen 0000000000000001, expected 0000000000000000

DRAWS_TESTS := tiled boards apb_release reset_access
DRAWS_MUTANTS := tiled apb_release reset_access divide_held divide_low_bit small_length

.PHONY: draws_cases draws_selftest

draws_cases: tests/mutants/gen_draws.py model/fre_model.py
	python3 tests/mutants/gen_draws.py

draws_selftest: $(addprefix score_selftest_,$(DRAWS_MUTANTS))
