`verilator_config

// Kit cell and macro models are read as delivered
lint_off -file "*/sg13g2_stdcell.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_1P_*.v"
lint_off -rule EOFNEWLINE -file "*/RM_IHPSG13_1P_*.v"
lint_off -rule SPECIFYIGN -file "*/RM_IHPSG13_1P_*.v"

// Benches drive the DUT from initial blocks with nonblocking assignments on purpose
lint_off -rule INITIALDLY -file "*/stream/tb_*.sv"
