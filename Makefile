# Boxthorn-FRE: RTL to GDS, the hand-off views and the sign-off run.
# `make ci` is the test command that continuous integration runs.

SIGNOFF_CONFIG := signoff/fre.toml
SIGNOFF_ECO2_CONFIG := signoff/fre_eco2.toml
SIGNOFF_CORES ?= 5

.PHONY: all ci ci-function ci-function-eco2 ci-layout bench signoff signoff_checks route_check pictures views

all: place

include tools/tools.mk
include flow/flow.mk
-include flow/checks.mk
-include flow/backend.mk
-include tools/verify.mk
include flow/spare_checks.mk
include eco/eco.mk
include tests/pace/pace.mk
include tests/fetch/fetch.mk
include tests/score/score.mk
include tests/guard/guard.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Release 1.4's level runs on the patched copy of the sources.
ci-function-eco2:
	$(MAKE) ECO=eco2 eco_source
	signoff run $(SIGNOFF_ECO2_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-function-eco2

# LAYOUT THROUGH PLACEMENT
# Each own check runs with its self-test, which must see it fail on a broken input. The
# equivalence self-test takes a minute more and runs outside CI.
ci-layout: place_check floorplan_check_selftest place_check_tool place_check_tool_selftest spare_check spare_check_selftest fingerprint_selftest fingerprint_metal_selftest
	$(MAKE) equiv scan_sim scan_sim_selftest xcheck xcheck_selftest search_lanes search_lanes_selftest \
	    score_bench score_bench_selftest guard_bench guard_bench_selftest xcheck_verilator
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_placed.def --out build/signoff/ci-early

# The three parts share no files, so they run side by side.
ci:
	$(MAKE) -j 3 ci-function ci-function-eco2 ci-layout

# HAND-OFF VIEWS
# Release 1.4's views come from the ECO's database into build/eco2/views. Release 1.3's, which its
# own sign-off level reads, are built first into build/views.
views: layout_views
	$(MAKE) ECO=eco2 eco_views

# SIGN-OFF
# The project's own checks run on the same layout first: the floorplan and scan targets, the
# register-file distance on the routed design, the proof of the routed netlist against the RTL,
# the scan shift and the four-state reset check.
route_check: $(FLOW_DIR)/route/final.def
	python3 scripts/check_regfile_distance.py $<

signoff_checks: place_check route_check spare_check_routed equiv_routed scan_sim xcheck score_bench

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_INPUTS := gds layout_views scan_enable_report signoff_checks fingerprint

# Release 1.3's level is built and checked first. Its sign-off run then goes beside the build of
# release 1.4's ECO on its routed layout, and the ECO's own checks beside the ECO's sign-off run.
.PHONY: signoff_run signoff_eco2 signoff_eco2_run
signoff: $(SIGNOFF_INPUTS)
	$(MAKE) -j 2 signoff_run signoff_eco2

signoff_run:
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS) --out build/signoff/fre

signoff_eco2:
	$(MAKE) ECO=eco2 eco_layout_inputs
	$(MAKE) -j 2 ECO=eco2 eco_own_checks signoff_eco2_run

signoff_eco2_run:
	signoff run $(SIGNOFF_ECO2_CONFIG) -j 6 $(SIGNOFF_ARGS) --out build/signoff/fre_eco2

# The pictures under runs/, made smaller from the flow's own, and the spare groups over the
# routed cells (red on clk, purple on pclk).
pictures: $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png $(FLOW_DIR)/congestion.png
	for picture in placed routed congestion; do \
	    convert $(FLOW_DIR)/$$picture.png -resize 1000x -colors 64 runs/$$picture.png || exit 1; \
	done
	python3 scripts/spare_picture.py $(FLOW_DIR)/route/final.def $(FLOW_DIR)/floorplan.json \
	    $(FLOW_DIR)/spares_plan.json $(FLOW_DIR)/spares.svg
	convert $(FLOW_DIR)/spares.svg -colors 32 runs/spares.png
