# ECO 2: STATUS bit 4, SCORE_FAILED, in metal alone on release 1.3's spare cells
ECO_NEW_REGISTERS := u_regs\.score_failed
ECO_METAL_ONLY := 1
