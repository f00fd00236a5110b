# Boxthorn-FRE: RTL to GDS, the hand-off views and the sign-off run.
# `make ci` is the test command that continuous integration runs.

SIGNOFF_CONFIG := signoff/fre.toml
SIGNOFF_CORES ?= 5

# The project's own benches take the clk period from the design description, as the sign-off's do.
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
PERIOD_ARG := +period_ns=$(CLK_PERIOD_NS)

.PHONY: all ci ci-function ci-layout bench signoff signoff_checks route_check pictures views

all: place

include tools/tools.mk
include flow/flow.mk
-include flow/checks.mk
-include flow/backend.mk
-include tools/verify.mk
include flow/hold.mk
include flow/overflow.mk
include flow/spare_checks.mk
include eco/eco.mk
include tests/eco/eco.mk
include tests/pace/pace.mk
include tests/fetch/fetch.mk
include tests/turned/turned.mk
include tests/bench/bench.mk
include tests/mutants/draws.mk
include tests/score/score.mk
include tests/guard/guard.mk
include tests/power/power.mk
include tests/gates/gates.mk
include tests/trace/trace.mk
include tests/models/models.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# LAYOUT THROUGH PLACEMENT
# Each own check runs with its self-test, which must see it fail on a broken input. The
# equivalence self-test takes a minute more and runs outside CI. The bench checks run two at a
# time, and the gate rules run on the workload alone here and over all twelve runs before
# sign-off, to keep CI near 20 minutes. The ECO tools' tests follow on the placed layout, the
# tap proof's two runs side by side on two threads each.
ci-layout: place_check floorplan_check_selftest macro_port_check macro_port_check_selftest place_check_tool place_check_tool_selftest \
    spare_check spare_check_selftest fingerprint_selftest fingerprint_metal_selftest spare_used_placed_selftest
	$(MAKE) -j 2 equiv scan_sim scan_sim_selftest xcheck xcheck_selftest search_lanes search_lanes_selftest \
	    score_bench score_bench_selftest guard_bench guard_bench_selftest draws_selftest bench_sim \
	    xcheck_verilator gate_workload gate_bench_selftest gate_enable_changes_selftest model_rules_selftest \
	    workload_trace_selftest
	$(MAKE) -j 2 CHECK_THREADS=2 tap_proof_placed tap_proof_placed_selftest
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_spares_reach.def --out build/signoff/ci-early

# The two parts share no files, so they run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-layout

# HAND-OFF VIEWS
views: layout_views

# SIGN-OFF
# The project's own checks run on the same layout first: the floorplan and scan targets, the
# register-file distance on the routed design, the proof of the routed netlist against the RTL,
# the scan shift and the four-state reset check.
route_check: $(FLOW_DIR)/route/final.def
	python3 scripts/check_regfile_distance.py $<
	python3 scripts/check_floorplan.py $< $(FLOW_DIR)/floorplan.json flow/settings.tcl --routed

# The routed area check must fail against a budget below the routed design's.
route_check_selftest: $(FLOW_DIR)/route/final.def
	sed 's/^set routed_budget .*/set routed_budget 0.50/' flow/settings.tcl > $(FLOW_DIR)/tight_budget.tcl
	! python3 scripts/check_floorplan.py $< $(FLOW_DIR)/floorplan.json $(FLOW_DIR)/tight_budget.tcl --routed \
	    > $(FLOW_DIR)/tight_budget.txt
	grep "^FAIL routed utilization" $(FLOW_DIR)/tight_budget.txt

# The ECO tools' tests run again on the routed layout, which the next ECO starts from, and the
# layout reports of the run records must each fail on a broken input.
signoff_checks: place_check route_check route_check_selftest macro_port_check_routed spare_check_routed equiv_routed scan_sim \
    xcheck score_bench tap_proof_routed tap_proof_routed_selftest spare_used_routed_selftest gate_bench gate_bench_selftest \
    clock_report_selftest overflow_report_selftest hold_report_selftest workload_trace_selftest bench_testing

# The own bench in the simulator, the SRAM models against the kit's over every run, each gate's
# enable change, and the turned board's and the moved runs' self-tests. The model compare, the
# enable changes and the turned board take about 20 minutes together, so they run here and not
# in CI.
.PHONY: bench_testing
bench_testing: bench_sim draws_selftest model_rules_selftest model_compare model_compare_selftest \
    gate_enable_changes gate_enable_changes_selftest turned_selftest

# LAYOUT REPORTS
# The figures of the run records: hold cells by path, global-route overflow, the clk network and
# the timing classes at placement, after the tree and after routing.
.PHONY: layout_reports
layout_reports: hold_report overflow_report clock_report timing_classes

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_INPUTS := gds layout_views scan_enable_report signoff_checks fingerprint

.PHONY: signoff_run
signoff: $(SIGNOFF_INPUTS)
	$(MAKE) signoff_run

signoff_run:
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS) --out build/signoff/fre

# The pictures under runs/, made smaller from the flow's own, and the spare groups over the
# routed cells (red on clk, purple on pclk).
pictures: $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png $(FLOW_DIR)/congestion.png overflow_report
	for picture in placed routed congestion; do \
	    convert $(FLOW_DIR)/$$picture.png -resize 1000x -colors 64 runs/$$picture.png || exit 1; \
	done
	convert $(OVERFLOW_DIR)/overflow.png -resize 1000x -colors 64 runs/overflow.png
	python3 scripts/spare_picture.py $(FLOW_DIR)/route/final.def $(FLOW_DIR)/floorplan.json \
	    $(FLOW_DIR)/spares_plan.json $(FLOW_DIR)/spares.svg
	convert $(FLOW_DIR)/spares.svg -colors 32 runs/spares.png
