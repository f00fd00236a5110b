# CLOCK-GATE IDLE BENCH
# The pin-level bench runs every run of the own bench with an idle check bound into the unit of
# each gate in GATE_LIST (tests/gates/fre_gates_probes.sv) in Verilator, and the workload in the
# simulator as well. One Verilator build serves these runs and a run for each gate with its
# enable forced high, which must fail on that gate. GATE_EXTRA_FILES adds other probe files to
# the same build.
# bench_passed and SCORE_KIT come from tests/score/score.mk, which is included first.
GATES_DIR ?= build/gates
include tests/gates/gate_list.mk
GATE_EXTRA_FILES ?=
GATE_BENCH := tb/fre_tb.sv tb/fre_probes.sv tb/fre_pace.sv tb/fre_fetch.sv tests/gates/fre_gates_probes.sv $(GATE_EXTRA_FILES)
GATE_PLUSARGS := +test=workload +pins
GATE_BINARY := $(GATES_DIR)/verilator/Vfre_tb
GATE_RELEASED := tests/gates/release_1.5_gates.txt
GATE_FORCE_JOBS := 4

# The build is not optimised. The bench's main process becomes one function that gcc takes
# twelve minutes over at -O1 and about three at -O0, and the workload then runs in 10 to 14 s
# instead of 2 s.
GATE_VERILATOR_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wwarn-IMPLICIT -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -f $(SCORE_KIT)

# A bind that names a signal its unit lacks gets an undriven net, and the check then reads 0 in
# its place. Such a build is refused. $(1) build log
gate_build_refused = grep "^%Warning-IMPLICIT" $(1) && { rm -f $@; echo "a probe names a signal that its unit does not have"; exit 1; } || true

.PHONY: gate_bench gate_bench_selftest gate_workload

$(GATE_BINARY): $(RTL_FILES) $(GATE_BENCH) $(SCORE_KIT)
	@mkdir -p $(GATES_DIR)/verilator
	$(GATE_VERILATOR_BUILD) --top fre_tb --Mdir $(GATES_DIR)/verilator $(RTL_FILES) $(GATE_BENCH) \
	    > $(GATES_DIR)/verilator/build.log 2>&1 || { tail -20 $(GATES_DIR)/verilator/build.log; exit 1; }
	@$(call gate_build_refused,$(GATES_DIR)/verilator/build.log)

# Every listed gate is checked in an idle cycle, and every gate without a check is one of
# release 1.5's. The first errors are printed to name the failing gate. $(1) log of a normal run
gate_log_passed = { grep -m 5 "^ERROR" $(1) || true; }; $(call bench_passed,$(1)); \
    grep -q "^GATES PASS" $(1) || { grep -E "^(ERROR|gate|GATES)" $(1) | tail -20; echo "no GATES PASS in $(1)"; exit 1; }; \
    for gate in $(GATE_LIST); do \
        grep -q -F "gate $$gate: " $(1) && grep -F "gate $$gate: " $(1) \
            | grep -q -E "^gate [^ ]+: [1-9][0-9]* idle cycles checked, [0-9]+ busy, 0 errors" \
            || { echo "gate $$gate not checked in $(1)"; exit 1; }; \
    done; \
    test $$(grep -c -E "^gate [^ ]+: [0-9]+ idle cycles checked" $(1)) -eq $(words $(GATE_LIST)) \
        || { grep -E "^gate [^ ]+: [0-9]+ idle cycles checked" $(1); echo "checked gates differ from GATE_LIST"; exit 1; }; \
    sed -n 's/^clock gate without idle check: //p' $(1) | grep -v -x -F -f $(GATE_RELEASED) \
        | sed 's/^/no idle check for the new clock gate /' | grep . && exit 1 || true

define gates_passed
	@$(call gate_log_passed,$(1))
	@grep -h -E "^gate [^ ]+: [0-9]+ idle cycles checked" $(1)
endef

# ALL BENCH RUNS
# Every run of the own bench (design.json) goes through the same build with the pins probed,
# longest first by its last time. Each run must pass with every gate checked, and the table
# gives each gate's idle and busy edges per run.
GATE_RUNS_DIR := $(GATES_DIR)/runs
GATE_RUNS := $(GATES_DIR)/runs.txt
GATE_JOBS := 4

# $(1) binary, $(2) folder of the logs
gate_run_all = xargs -P $(GATE_JOBS) -L 1 sh -c 'start=$$(date +%s); \
    $(1) $(PERIOD_ARG) "$$@" +pins > "$(2)/$$0.log" 2>&1; echo $$(($$(date +%s) - start)) > "$(2)/$$0.seconds"'

gate_bench: $(GATE_BINARY) $(GATE_BENCH) $(GATE_RELEASED) $(wildcard tests/cases/*.hex tests/gates/*.hex) design.json tests/gates/gate_runs.py
	@test -n "$(GATE_LIST)" || { echo "GATE_LIST names no clock gate"; exit 1; }
	@mkdir -p $(GATE_RUNS_DIR) $(GATES_DIR)/sim
	python3 tests/gates/gate_runs.py list design.json $(GATE_RUNS_DIR) > $(GATE_RUNS)
	rm -f $(GATE_RUNS_DIR)/*.log
	$(call gate_run_all,$(GATE_BINARY),$(GATE_RUNS_DIR)) < $(GATE_RUNS)
	@for run in $$(cut -d " " -f 1 $(GATE_RUNS)); do \
	    $(call gate_log_passed,$(GATE_RUNS_DIR)/$$run.log); \
	done
	@python3 tests/gates/gate_runs.py table design.json $(GATE_RUNS_DIR) $(GATES_DIR)/gate_runs.csv $(GATE_LIST)
	@echo "$$(wc -l < $(GATE_RUNS)) runs in Verilator with $(words $(GATE_LIST)) gate checks: BENCH PASS"
	-$(call simulate_rtl,fre_tb,$(RTL_FILES) $(GATE_BENCH),$(GATE_PLUSARGS),$(GATES_DIR)/sim/workload.log)
	$(call gates_passed,$(GATES_DIR)/sim/workload.log)
	@echo "workload in the simulator with $(words $(GATE_LIST)) gate checks: BENCH PASS"

# The workload alone in Verilator, the quick form of gate_bench.
gate_workload: $(GATE_BINARY) $(GATE_BENCH) $(GATE_RELEASED) $(wildcard tests/cases/*.hex tests/gates/*.hex)
	@test -n "$(GATE_LIST)" || { echo "GATE_LIST names no clock gate"; exit 1; }
	-$(GATE_BINARY) $(PERIOD_ARG) $(GATE_PLUSARGS) > $(GATES_DIR)/verilator/workload.log 2>&1
	$(call gates_passed,$(GATES_DIR)/verilator/workload.log)
	@echo "workload in Verilator with $(words $(GATE_LIST)) gate checks: BENCH PASS"

# SELF-TEST
# Each listed gate's enable is forced high in turn, and the run must stop with that gate's idle
# error as its first, after the gated clock was seen running. A name that matches no gate must
# fail the run. The first gate is forced in the simulator as well.
GATE_UNKNOWN := u_none.u_none_gate
GATE_FIRST := $(firstword $(GATE_LIST))

# $(1) gate, $(2) log
gate_forced_failed = { grep -q "^BENCH FAIL" $(2) || { tail -20 $(2); echo "no BENCH FAIL with +gate_force=$(1)"; exit 1; }; \
    grep -m 1 "^ERROR" $(2) | grep -F "gate $(1): enable 1 in an idle cycle" \
        || { grep "^ERROR" $(2) | head -5; echo "the first error is not the idle check of $(1)"; exit 1; }; \
    grep -F "gate $(1): gated clock rose at " $(2) | grep -E " rose at ([1-9][0-9]*) of \1 clk edges" \
        || { echo "the gated clock of $(1) was not seen running"; exit 1; }; }

gate_bench_selftest: $(GATE_BINARY) $(GATE_BENCH) $(wildcard tests/cases/*.hex)
	@test -n "$(GATE_LIST)" || { echo "GATE_LIST names no clock gate"; exit 1; }
	rm -rf $(GATES_DIR)/forced
	@mkdir -p $(GATES_DIR)/forced
	printf '%s\n' $(GATE_LIST) $(GATE_UNKNOWN) | xargs -P $(GATE_FORCE_JOBS) -I GATE \
	    sh -c '$(GATE_BINARY) $(PERIOD_ARG) $(GATE_PLUSARGS) +gate_force=GATE > "$(GATES_DIR)/forced/GATE.log" 2>&1; true'
	@for gate in $(GATE_LIST); do \
	    $(call gate_forced_failed,$$gate,"$(GATES_DIR)/forced/$$gate.log"); \
	done
	@grep -q "^BENCH FAIL" $(GATES_DIR)/forced/$(GATE_UNKNOWN).log \
	    && grep -m 1 -F "+gate_force=$(GATE_UNKNOWN): 0 clock gates of that name" $(GATES_DIR)/forced/$(GATE_UNKNOWN).log \
	    || { tail -20 $(GATES_DIR)/forced/$(GATE_UNKNOWN).log; echo "no failure for a name that matches no gate"; exit 1; }
	-$(call simulate_rtl,fre_tb,$(RTL_FILES) $(GATE_BENCH),$(GATE_PLUSARGS) +gate_force=$(GATE_FIRST),$(GATES_DIR)/forced/sim.log)
	@$(call gate_forced_failed,$(GATE_FIRST),$(GATES_DIR)/forced/sim.log)

# ENABLE CHANGES
# A test copy of the RTL holds one widening change of each gate's enable expression, chosen at
# run time by +enable_change=NAME, so one Verilator build serves every gate. Each gate's change
# runs with the bench run named for it in enable_changes.py and must stop on that gate's own
# idle error. A run with no change selected must pass, and its log must count as a missing change.
# Known misses are listed with their reasons in GATE_CHANGE_MISSES.
GATE_CHANGE_DIR := $(GATES_DIR)/changes
GATE_CHANGE_RTL := $(GATE_CHANGE_DIR)/rtl
GATE_CHANGE_BINARY := $(GATE_CHANGE_DIR)/verilator/Vfre_tb
GATE_CHANGE_MISSES := tests/gates/enable_misses.txt
GATE_CHANGE_TOOLS := tests/gates/enable_changes.py tests/gates/gate_runs.py

.PHONY: gate_enable_changes gate_enable_changes_selftest

$(GATE_CHANGE_BINARY): $(RTL_FILES) $(GATE_BENCH) $(SCORE_KIT) $(GATE_CHANGE_TOOLS)
	python3 tests/gates/enable_changes.py copy rtl $(GATE_CHANGE_RTL)
	@mkdir -p $(GATE_CHANGE_DIR)/verilator
	$(GATE_VERILATOR_BUILD) --top fre_tb --Mdir $(GATE_CHANGE_DIR)/verilator $(GATE_CHANGE_RTL)/fre_enable_change_pkg.sv \
	    $(addprefix $(GATE_CHANGE_RTL)/,$(notdir $(RTL_FILES))) $(GATE_BENCH) \
	    > $(GATE_CHANGE_DIR)/verilator/build.log 2>&1 || { tail -20 $(GATE_CHANGE_DIR)/verilator/build.log; exit 1; }
	@$(call gate_build_refused,$(GATE_CHANGE_DIR)/verilator/build.log)

# Each run stops at its first error, which decides its verdict, because the errors of most
# changes start well before the end of their run. The output is line-buffered for this, and
# the log exists before the run starts so that the watch on it cannot end first.
gate_change_run_all = xargs -P $(GATE_JOBS) -L 1 sh -c 'start=$$(date +%s); log="$(GATE_CHANGE_DIR)/runs/$$0.log"; : > "$$log"; \
    stdbuf -oL $(GATE_CHANGE_BINARY) $(PERIOD_ARG) "$$@" +pins +enable_change=$$0 > "$$log" 2>&1 & pid=$$!; \
    tail -s 0.2 -f --pid=$$pid "$$log" | { grep -q -m 1 "^ERROR"; kill $$pid 2>/dev/null; }; wait $$pid 2>/dev/null; \
    echo $$(($$(date +%s) - start)) > "$(GATE_CHANGE_DIR)/runs/$$0.seconds"'

gate_enable_changes: $(GATE_CHANGE_BINARY) $(GATE_BENCH) $(wildcard tests/cases/*.hex tests/gates/*.hex) design.json $(wildcard $(GATE_CHANGE_MISSES))
	@test -n "$(GATE_LIST)" || { echo "GATE_LIST names no clock gate"; exit 1; }
	rm -rf $(GATE_CHANGE_DIR)/runs
	@mkdir -p $(GATE_CHANGE_DIR)/runs
	python3 tests/gates/enable_changes.py plan design.json $(GATE_LIST) > $(GATE_CHANGE_DIR)/plan.txt
	echo "no_change $(GATE_PLUSARGS)" | cat - $(GATE_CHANGE_DIR)/plan.txt | sed 's/ +pins$$//' | $(gate_change_run_all)
	@$(call gate_log_passed,$(GATE_CHANGE_DIR)/runs/no_change.log)
	@echo "workload with no enable change: BENCH PASS"
	@python3 tests/gates/enable_changes.py table $(GATE_CHANGE_DIR)/runs $(GATES_DIR)/enable_changes.csv \
	    $(GATE_CHANGE_MISSES) $(GATE_CHANGE_DIR)/runs/no_change.log $(GATE_LIST)

gate_enable_changes_selftest: $(GATE_CHANGE_TOOLS) $(RTL_FILES)
	python3 tests/gates/enable_changes.py selftest rtl
