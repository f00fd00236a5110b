# ECO 2: STATUS bit 4, SCORE_FAILED, in metal alone on release 1.3's spare cells
ECO_NEW_REGISTERS := u_regs\.score_failed
ECO_METAL_ONLY := 1

# Release 1.3's base-layer fingerprint, as its sign-off record gives it
ECO_RELEASE_BASE := 047352cd45d24dcd1d89ab48a7ffc977fb45ae0bcb53b4b67597d9060f4c8d5b

# The SCORE_FAILED test and its one-line mutants, from eco/eco2/checks.mk
ECO_EXTRA_SELFTESTS := eco_score_failed eco_score_failed_selftest
