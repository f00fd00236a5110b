# Boxthorn-FRE: RTL to GDS, the hand-off views and the sign-off run.
# `make ci` is the test command that continuous integration runs.

SIGNOFF_CONFIG := signoff/fre.toml
ECO1_CONFIG := signoff/fre_eco1.toml
SIGNOFF_CORES ?= 6

.PHONY: all ci ci-function ci-layout bench signoff signoff_checks route_check pictures

all: place

include tools/tools.mk
include flow/flow.mk
-include flow/checks.mk
-include flow/backend.mk
-include tools/verify.mk
include tests/pace/pace.mk
include tests/fetch/fetch.mk
include eco/eco1/eco1.mk
include eco/eco1/checks.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

ci-function: eco1_source
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco1

# LAYOUT THROUGH PLACEMENT
# Each own check runs with its self-test, which must see it fail on a broken input. The
# equivalence self-test takes a minute more and runs outside CI.
ci-layout: place_check floorplan_check_selftest place_check_tool place_check_tool_selftest
	$(MAKE) equiv scan_sim scan_sim_selftest xcheck xcheck_selftest search_lanes search_lanes_selftest
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_placed.def --out build/signoff/ci-early
	$(MAKE) eco1_synth
	signoff run $(ECO1_CONFIG) --early $(ECO1_NETLIST) --out build/signoff/ci-early-eco1

# The two halves share no files, so they run side by side.
ci:
	$(MAKE) eco1_source
	$(MAKE) -j 2 ci-function ci-layout

# SIGN-OFF
# The project's own checks run on the same layout first: the floorplan and scan targets, the
# register-file distance on the routed design, the proof of the routed netlist against the RTL,
# the scan shift and the four-state reset check.
route_check: $(FLOW_DIR)/route/final.def
	python3 scripts/check_regfile_distance.py $<

signoff_checks: place_check route_check equiv_routed scan_sim xcheck

# SIGNOFF_ARGS=--record renews runs/signoff.csv. Release 1.1 and the ECO of release 1.2 on its
# database are two levels. Their layouts and own checks are built one after the other, and the
# two sign-off runs then go side by side.
SIGNOFF_FRE_INPUTS := gds views scan_enable_report signoff_checks
SIGNOFF_ECO1_INPUTS := eco1_gds eco1_views eco1_checks eco1_except_check eco1_except_check_selftest \
    eco1_set_selftest eco1_equiv_selftest eco1_scan_selftest

.PHONY: signoff_fre signoff_eco1 signoff_fre_run signoff_eco1_run
signoff:
	$(MAKE) $(SIGNOFF_FRE_INPUTS)
	$(MAKE) $(SIGNOFF_ECO1_INPUTS)
	$(MAKE) -j 2 signoff_fre_run signoff_eco1_run

signoff_fre: $(SIGNOFF_FRE_INPUTS)
	$(MAKE) signoff_fre_run

signoff_eco1: $(SIGNOFF_ECO1_INPUTS)
	$(MAKE) signoff_eco1_run

signoff_fre_run:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/fre

signoff_eco1_run:
	signoff run $(ECO1_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/fre_eco1

# The pictures under runs/, made smaller from the flow's own.
pictures: $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png $(FLOW_DIR)/congestion.png
	for picture in placed routed congestion; do \
	    convert $(FLOW_DIR)/$$picture.png -resize 1000x -colors 64 runs/$$picture.png || exit 1; \
	done
