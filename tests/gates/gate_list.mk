# CLOCK GATES
# Every fre_clock_gate instance of fre_top, named by its path below fre_top
GATE_LIST := \
    u_edge.u_ray_gate u_edge.u_center_gate \
    u_fit.u_control_gate u_fit.u_setup_gate u_fit.u_alu.u_result_gate u_fit.u_mac.u_stage1_gate \
    u_fit.u_mac.u_accumulator_gate u_fit.u_mac.u_result_gate u_fit.u_divsqrt.u_datapath_gate \
    u_fit.g_field[0].u_field_gate u_fit.g_field[1].u_field_gate u_fit.g_field[2].u_field_gate u_fit.g_field[3].u_field_gate \
    u_fit.g_field[4].u_field_gate u_fit.g_field[5].u_field_gate u_fit.g_field[6].u_field_gate u_fit.g_field[7].u_field_gate \
    u_fit.g_field[8].u_field_gate \
    u_fit.g_measured[0].u_measured_gate u_fit.g_measured[1].u_measured_gate u_fit.g_measured[2].u_measured_gate u_fit.g_measured[3].u_measured_gate \
    u_fit.u_regfile.g_entry_clock[0].u_clock_gate u_fit.u_regfile.g_entry_clock[1].u_clock_gate u_fit.u_regfile.g_entry_clock[2].u_clock_gate u_fit.u_regfile.g_entry_clock[3].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[4].u_clock_gate u_fit.u_regfile.g_entry_clock[5].u_clock_gate u_fit.u_regfile.g_entry_clock[6].u_clock_gate u_fit.u_regfile.g_entry_clock[7].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[8].u_clock_gate u_fit.u_regfile.g_entry_clock[9].u_clock_gate u_fit.u_regfile.g_entry_clock[10].u_clock_gate u_fit.u_regfile.g_entry_clock[11].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[12].u_clock_gate u_fit.u_regfile.g_entry_clock[13].u_clock_gate u_fit.u_regfile.g_entry_clock[14].u_clock_gate u_fit.u_regfile.g_entry_clock[15].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[16].u_clock_gate u_fit.u_regfile.g_entry_clock[17].u_clock_gate u_fit.u_regfile.g_entry_clock[18].u_clock_gate u_fit.u_regfile.g_entry_clock[19].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[20].u_clock_gate u_fit.u_regfile.g_entry_clock[21].u_clock_gate u_fit.u_regfile.g_entry_clock[22].u_clock_gate u_fit.u_regfile.g_entry_clock[23].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[24].u_clock_gate u_fit.u_regfile.g_entry_clock[25].u_clock_gate u_fit.u_regfile.g_entry_clock[26].u_clock_gate u_fit.u_regfile.g_entry_clock[27].u_clock_gate \
    u_fit.u_regfile.g_entry_clock[28].u_clock_gate u_fit.u_regfile.g_entry_clock[29].u_clock_gate u_fit.u_regfile.g_entry_clock[30].u_clock_gate u_fit.u_regfile.g_entry_clock[31].u_clock_gate \
    u_corr.u_search_gate u_corr.u_buffer_high_gate u_corr.u_window_low_gate u_corr.u_image_low_gate \
    u_corr.u_buffer_low_gate u_corr.u_window_high_gate u_corr.u_image_high_gate u_corr.u_template_high_gate \
    u_corr.g_lane[0].u_lane.u_clock_gate u_corr.g_lane[1].u_lane.u_clock_gate u_corr.g_lane[2].u_lane.u_clock_gate u_corr.g_lane[3].u_lane.u_clock_gate \
    u_corr.g_lane[4].u_lane.u_clock_gate u_corr.g_lane[5].u_lane.u_clock_gate u_corr.g_lane[6].u_lane.u_clock_gate \
    u_score.u_score_gate u_score.u_template_gate u_score.u_peak_gate u_score.u_result_gate \
    u_score.u_variance_gate u_score.u_numerator_gate u_score.u_advance_gate u_score.u_divider_gate \
    u_regs.u_control_gate u_regs.u_edge_min_gate u_regs.u_score_min_gate u_regs.u_memory_gate \
    u_regs.g_slot[0].u_origin_gate u_regs.g_slot[0].u_nominal_x_gate u_regs.g_slot[0].u_nominal_y_gate u_regs.g_slot[1].u_origin_gate \
    u_regs.g_slot[1].u_nominal_x_gate u_regs.g_slot[1].u_nominal_y_gate u_regs.g_slot[2].u_origin_gate u_regs.g_slot[2].u_nominal_x_gate \
    u_regs.g_slot[2].u_nominal_y_gate u_regs.g_slot[3].u_origin_gate u_regs.g_slot[3].u_nominal_x_gate u_regs.g_slot[3].u_nominal_y_gate \
    u_ingest.u_unit_gate u_ingest.g_pair[0].u_gate u_ingest.g_pair[1].u_gate u_ingest.g_pair[2].u_gate \
    u_ingest.g_pair[3].u_gate u_ingest.g_pair[4].u_gate u_ingest.g_pair[5].u_gate u_ingest.g_pair[6].u_gate \
    u_ingest.g_pair[7].u_gate u_ingest.g_pair[8].u_gate u_ingest.g_pair[9].u_gate u_ingest.g_pair[10].u_gate \
    u_ingest.g_pair[11].u_gate u_ingest.g_pair[12].u_gate u_ingest.g_pair[13].u_gate u_ingest.g_pair[14].u_gate \
    u_ingest.g_pair[15].u_gate \
    u_results.u_output_gate u_results.u_spare_gate u_mbist.u_engine_gate \
    u_bank0.u_dout_gate u_bank1.u_dout_gate u_bank2.u_dout_gate u_bank3.u_dout_gate \
    u_quarter.u_dout_gate u_fine_tmpl.u_dout_gate u_coarse_tmpl.u_dout_gate
