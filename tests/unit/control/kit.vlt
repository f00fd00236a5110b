`verilator_config

// Kit cell and macro models are taken as delivered
lint_off -file "*/sg13g2_stdcell.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_1P_*.v"
