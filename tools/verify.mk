# CHECK COMMANDS
CHECK_DIR := build/checks
CHECK_THREADS := 4
DESIGN_JSON ?= design.json

CHECK_LAYOUT_COMMAND = laypnr -threads $(CHECK_THREADS) -no_splash -exit
SIMULATION_COMMAND = poppy sim --threads $(CHECK_THREADS)
EQUIVALENCE_COMMAND = eqcheck --config

PLACED_DB := $(FLOW_DIR)/7_spares_reach.odb
PLACED_NETLIST := $(CHECK_DIR)/placed.v

.PHONY: equiv equiv_routed equiv_routed_selftest equiv_selftest scan_sim scan_sim_selftest xcheck xcheck_selftest \
    xcheck_job_selftest search_lanes search_lanes_selftest

# $(1) log, $(2) line that a passing run prints
expect_pass = grep -q "$(2)" $(1) || { tail -30 $(1); echo "no '$(2)' in $(1)"; exit 1; }

# PLACED NETLIST
$(PLACED_NETLIST): $(PLACED_DB) flow/placed_netlist.tcl
	@mkdir -p $(dir $@)
	PLACED_DB=$< NETLIST_OUT=$@ $(CHECK_LAYOUT_COMMAND) flow/placed_netlist.tcl > $(CHECK_DIR)/placed_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/placed_netlist.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the resolved folder with every input one level below.
EQUIV_DIR := $(CHECK_DIR)/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/in
SCAN_OUTPUTS := scan_out

$(EQUIV_INPUTS)/ref.v: $(RTL_FILES) $(DESIGN_JSON) scripts/equiv_job.py
	@mkdir -p $(dir $@)
	gatesyn ref --top $(shell python3 scripts/equiv_job.py top $(DESIGN_JSON)) --threads $(CHECK_THREADS) \
	    $(addprefix --lib ,$(shell python3 scripts/equiv_job.py liberty $(DESIGN_JSON))) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/ref.findings \
	    -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The flow's synthesis script runs again with its stages written. Its netlist should match the
# flow's byte for byte, or the stages guide the proof less well.
$(EQUIV_INPUTS)/stages/ladder.txt: $(RTL_FILES) tools/synth.tcl tools/equiv_stages.tcl constraints/fre_func.sdc
	rm -rf $(EQUIV_INPUTS)/stages
	@mkdir -p $(EQUIV_INPUTS)
	gatesyn tools/equiv_stages.tcl $(EQUIV_INPUTS)/stages $(CHECK_THREADS) $(EQUIV_DIR)/synth \
	    constraints/fre_func.sdc $(RTL_FILES) > $(EQUIV_DIR)/stages.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/fre_top.v $(NETLIST) \
	    || echo "note: the staged netlist differs from $(NETLIST)"

# $< netlist, $@ the copy without the scan outputs
strip_scan_outputs = @mkdir -p $(dir $@) && python3 scripts/equiv_job.py strip $< $@ $(SCAN_OUTPUTS)

# $(1) candidate netlist under in/
equiv_job = @mkdir -p $(dir $@) && python3 scripts/equiv_job.py job --design $(DESIGN_JSON) --template $< \
    --golden in/ref.v --candidate in/$(1) --hints in/stages --threads $(CHECK_THREADS) --out $@

# $(1) folder that holds job.yaml and in/, which gets the shared reference and stages
define equiv_inputs
	rm -rf $(1)/in/stages
	@mkdir -p $(1)/in
	cp -r $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/ref.v.boxes $(EQUIV_INPUTS)/stages $(1)/in/
endef

$(EQUIV_INPUTS)/placed.v: $(PLACED_NETLIST) scripts/equiv_job.py
	$(strip_scan_outputs)

$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml $(DESIGN_JSON) scripts/equiv_job.py $(FLOW_SDC)
	$(call equiv_job,placed.v)

EQUIV_READY := $(EQUIV_DIR)/job.yaml $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/placed.v $(EQUIV_INPUTS)/stages/ladder.txt

# Only exit 0 passes. A real fault may also end as "no answer".
equiv: $(EQUIV_READY)
	dir=$$(realpath -e $(EQUIV_DIR)) && cd "$$dir" && { $(EQUIVALENCE_COMMAND) job.yaml > eqcheck.out 2>&1 \
	    || { tail -20 eqcheck.out; exit 1; }; }
	@grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out

# One AND gate of the placed netlist becomes an OR gate, and the check must find the difference.
EQUIV_FAULT_DIR := $(CHECK_DIR)/equiv_selftest

equiv_selftest: $(EQUIV_READY)
	rm -rf $(EQUIV_FAULT_DIR)
	$(call equiv_inputs,$(EQUIV_FAULT_DIR))
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	sed '0,/^ sg13g2_and2_1 /s// sg13g2_or2_1 /' $(EQUIV_INPUTS)/placed.v > $(EQUIV_FAULT_DIR)/in/placed.v
	! cmp -s $(EQUIV_INPUTS)/placed.v $(EQUIV_FAULT_DIR)/in/placed.v
	dir=$$(realpath -e $(EQUIV_FAULT_DIR)) && cd "$$dir" && { $(EQUIVALENCE_COMMAND) job.yaml > eqcheck.out 2>&1; \
	    test $$? -eq 1 || { tail -20 eqcheck.out; echo "the changed gate was not found"; exit 1; }; }
	@grep -h "Verdict" $(EQUIV_FAULT_DIR)/eqcheck.out

# ROUTED NETLIST
# The same proof on the routed netlist, which is the one that ships. Fill and antenna cells
# have no function and drop out of the comparison.
EQUIV_ROUTED_DIR := $(CHECK_DIR)/equiv_routed
ROUTED_NETLIST := $(FLOW_DIR)/route/final.v

$(EQUIV_ROUTED_DIR)/in/routed.v: $(ROUTED_NETLIST) scripts/equiv_job.py
	$(strip_scan_outputs)

$(EQUIV_ROUTED_DIR)/job.yaml: tools/equiv_job.yaml $(DESIGN_JSON) scripts/equiv_job.py $(FLOW_SDC)
	$(call equiv_job,routed.v)

equiv_routed: $(EQUIV_READY) $(EQUIV_ROUTED_DIR)/job.yaml $(EQUIV_ROUTED_DIR)/in/routed.v
	$(call equiv_inputs,$(EQUIV_ROUTED_DIR))
	dir=$$(realpath -e $(EQUIV_ROUTED_DIR)) && cd "$$dir" && { $(EQUIVALENCE_COMMAND) job.yaml > eqcheck.out 2>&1 \
	    || { tail -20 eqcheck.out; exit 1; }; }
	@grep -h "Verdict" $(EQUIV_ROUTED_DIR)/eqcheck.out

# One AND gate of the routed netlist becomes an OR gate, and the check must not pass. Here the
# checker ends without an answer (exit 2) rather than with a difference, which fails as well.
EQUIV_ROUTED_FAULT_DIR := $(CHECK_DIR)/equiv_routed_selftest

equiv_routed_selftest: $(EQUIV_READY) $(EQUIV_ROUTED_DIR)/job.yaml $(EQUIV_ROUTED_DIR)/in/routed.v
	rm -rf $(EQUIV_ROUTED_FAULT_DIR)
	$(call equiv_inputs,$(EQUIV_ROUTED_FAULT_DIR))
	cp $(EQUIV_ROUTED_DIR)/job.yaml $(EQUIV_ROUTED_FAULT_DIR)/
	sed '0,/^ sg13g2_and2_1 /s// sg13g2_or2_1 /' $(EQUIV_ROUTED_DIR)/in/routed.v > $(EQUIV_ROUTED_FAULT_DIR)/in/routed.v
	! cmp -s $(EQUIV_ROUTED_DIR)/in/routed.v $(EQUIV_ROUTED_FAULT_DIR)/in/routed.v
	dir=$$(realpath -e $(EQUIV_ROUTED_FAULT_DIR)) && cd "$$dir" && { $(EQUIVALENCE_COMMAND) job.yaml > eqcheck.out 2>&1; \
	    test $$? -ne 0 || { tail -20 eqcheck.out; echo "the netlist with the changed gate passed"; exit 1; }; }
	@grep -h "Verdict" $(EQUIV_ROUTED_FAULT_DIR)/eqcheck.out

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_SIM = $(SIMULATION_COMMAND) -f tests/scan/netlist.f --top fre_scan_tb -nospecify --seed 1
SCAN_NETLIST = $(PLACED_NETLIST)

$(SCAN_DIR)/chains.args: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $< --args $@ --order $(SCAN_DIR)/chains.order

scan_sim: $(SCAN_DIR)/chains.args tests/scan/fre_scan_tb.sv tests/scan/netlist.f
	$(SCAN_SIM) $(SCAN_NETLIST) -f $< > $(SCAN_DIR)/scan_sim.log 2>&1 \
	    || { tail -30 $(SCAN_DIR)/scan_sim.log; exit 1; }
	@$(call expect_pass,$(SCAN_DIR)/scan_sim.log,SCAN PASS)
	@grep -h "SCAN PASS" $(SCAN_DIR)/scan_sim.log

# The first two flops of chain 7 trade scan inputs. The tracer must reject the netlist, and the
# simulation with the intact chain lengths must fail on it.
SCAN_FAULT_CHAIN = 7
SCAN_FAULT_ORDER = $(SCAN_DIR)/chains.order

scan_sim_selftest: $(SCAN_DIR)/chains.args
	python3 tests/scan/swap_flops.py $(SCAN_NETLIST) $(SCAN_FAULT_ORDER) $(SCAN_FAULT_CHAIN) $(SCAN_DIR)/swapped.v
	! python3 scripts/scan_chains.py $(SCAN_DIR)/swapped.v > $(SCAN_DIR)/swapped_trace.log 2>&1
	@grep -h "on no chain" $(SCAN_DIR)/swapped_trace.log
	! $(SCAN_SIM) $(SCAN_DIR)/swapped.v -f $< > $(SCAN_DIR)/swapped_sim.log 2>&1
	@grep -h -m 1 "chain $(SCAN_FAULT_CHAIN):" $(SCAN_DIR)/swapped_sim.log

# FOUR-STATE RESET CHECK
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_BENCH := tb/fre_cases_pkg.sv tests/xcheck/fre_xcheck_tb.sv
XCHECK_SIM = $(SIMULATION_COMMAND) -f tests/xcheck/kit.f $(RTL_FILES) $(XCHECK_BENCH) --top fre_xcheck_tb $(PERIOD_ARG)
XCHECK_CASES := $(wildcard tests/cases/*.hex)

# $(1) run name, $(2) options
define xcheck_run
	$(XCHECK_SIM) $(2) > $(XCHECK_DIR)/$(1).log 2>&1 || { tail -30 $(XCHECK_DIR)/$(1).log; exit 1; }
	@$(call expect_pass,$(XCHECK_DIR)/$(1).log,XCHECK PASS)
	@echo "$(1): XCHECK PASS"
endef

xcheck: $(RTL_FILES) $(XCHECK_BENCH) tests/xcheck/kit.f $(XCHECK_CASES)
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,unknown,--seed 1 +start=unknown)
	$(call xcheck_run,random_1,--seed 1 +start=random --two-state=random:1 --two-state-module fre_top)
	$(call xcheck_run,random_2,--seed 2 +start=random --two-state=random:2 --two-state-module fre_top)

# apb_irq is forced unknown in the middle of the first checked window.
xcheck_selftest: $(RTL_FILES) $(XCHECK_BENCH) tests/xcheck/fre_xcheck_fault.sv xcheck_job_selftest
	@mkdir -p $(XCHECK_DIR)
	! $(XCHECK_SIM) tests/xcheck/fre_xcheck_fault.sv --top fre_xcheck_fault --seed 1 > $(XCHECK_DIR)/fault.log 2>&1
	@grep -h -m 1 "unknown after the reset" $(XCHECK_DIR)/fault.log

# In a copy of the RTL, slot_failed loses its reset and its clear at START. The first job
# passes every slot, so its transform beats carry an unknown res_error.
XCHECK_JOB_DIR := $(XCHECK_DIR)/slot_failed

xcheck_job_selftest: $(RTL_FILES) $(XCHECK_BENCH) tests/score/mutate.py $(XCHECK_CASES)
	rm -rf $(XCHECK_JOB_DIR)
	@mkdir -p $(XCHECK_JOB_DIR)
	cp -r rtl $(XCHECK_JOB_DIR)/rtl
	python3 tests/score/mutate.py $(XCHECK_JOB_DIR)/rtl/fre_ctrl.sv "slot_failed     <= '0;" "" "slot_failed  <= '0;" ""
	! $(SIMULATION_COMMAND) -f tests/xcheck/kit.f $(XCHECK_JOB_DIR)/rtl/*.sv $(XCHECK_BENCH) \
	    --top fre_xcheck_tb --seed 1 $(PERIOD_ARG) +start=unknown > $(XCHECK_JOB_DIR)/unknown.log 2>&1
	@grep -h -m 1 "job [0-9] of the SCORE_MIN run: unknown after the reset: res_error" $(XCHECK_JOB_DIR)/unknown.log

# BENCHES ON THE RTL
# $(1) top, $(2) sources, $(3) plusargs, $(4) log
simulate_rtl = $(SIMULATION_COMMAND) -f tests/xcheck/kit.f $(2) --top $(1) --seed 1 $(PERIOD_ARG) $(3) > $(4) 2>&1

# SEARCH CLUSTER AT EVERY LANE COUNT
# The unit bench compares every coarse and fine score with the model and fails on any cycle that
# a coarse pass waits for the score unit.
SEARCH_DIR := $(CHECK_DIR)/search
SEARCH_LANES := 7 8 9 10 11 12
SEARCH_SIM = $(SIMULATION_COMMAND) -f tests/unit/search/files.f --top search_tb $(PERIOD_ARG) +vectors=$(SEARCH_DIR)/vectors

$(SEARCH_DIR)/vectors: tests/unit/search/gen_search.py model/fre_model.py model/fre_arith.py
	python3 tests/unit/search/gen_search.py --out $@ > /dev/null
	@touch $@

search_lanes: $(SEARCH_DIR)/vectors rtl/fre_corr.sv rtl/fre_lane.sv rtl/fre_score.sv tests/unit/search/search_tb.sv
	@for lanes in $(SEARCH_LANES); do \
	    $(SEARCH_SIM) -G LANES=$$lanes > $(SEARCH_DIR)/lanes_$$lanes.log 2>&1; \
	    grep "SEARCH PASS" $(SEARCH_DIR)/lanes_$$lanes.log || { tail -5 $(SEARCH_DIR)/lanes_$$lanes.log; exit 1; }; \
	done

# A score unit that takes a position every 11 cycles holds every coarse pass at seven lanes.
search_lanes_selftest: $(SEARCH_DIR)/vectors
	@mkdir -p $(SEARCH_DIR)/slow
	grep -c -F 'localparam int INTERVAL = 63 / (LANES - 1);' rtl/fre_score.sv
	sed 's|localparam int INTERVAL = 63 / (LANES - 1);|localparam int INTERVAL = 11;|' rtl/fre_score.sv > $(SEARCH_DIR)/slow/fre_score.sv
	sed 's|^rtl/fre_score.sv$$|$(SEARCH_DIR)/slow/fre_score.sv|' tests/unit/search/files.f > $(SEARCH_DIR)/slow/files.f
	! $(SIMULATION_COMMAND) -f $(SEARCH_DIR)/slow/files.f --top search_tb $(PERIOD_ARG) +vectors=$(SEARCH_DIR)/vectors -G LANES=7 \
	    > $(SEARCH_DIR)/slow/lanes_7.log 2>&1
	@grep -m 1 "lane stall cycles in the coarse search" $(SEARCH_DIR)/slow/lanes_7.log


# ECO SET
ECO_SET_SCRIPT := tools/eco_set.py

# $(1) release netlist, $(2) patched netlist, $(3) new registers, $(4) folder, $(5) more options
eco_set_command = python3 tools/eco_set.py --frozen $(1) --patched $(2) --new '$(3)' --top fre_top \
    $(addprefix --lib ,$(shell python3 scripts/equiv_job.py liberty design.json)) --clock clk --clock pclk \
    --hold scan_en=0 --hold scan_mode=0 --threads $(CHECK_THREADS) --out $(4) $(5) > $(4).log 2>&1
find_eco_set = $(call eco_set_command,$(1),$(2),$(3),$(4)) || { cat $(4).log; exit 1; }; cat $(4).log

# Held to fewer rounds than the proof needs, the search must end without a set.
find_eco_set_selftest = ! $(call eco_set_command,$(1),$(2),$(3),$(4),--rounds 2) && grep -h "no proof" $(4).log

# ECO TAPS
# Candidate nets of a metal-only ECO, proved against the release's RTL in rounds of the checker.
ECO_TAPS_SCRIPT := tools/eco_taps.py

# The release's routed netlist, unless a target names another
ECO_TAPS_NETLIST ?= $(EQUIV_ROUTED_DIR)/in/routed.v
ECO_TAPS_QUERY_NETLIST ?= $(ROUTED_NETLIST)

# $(1) taps.toml, $(2) folder, $(3) more options
eco_taps_command = python3 tools/eco_taps.py --taps $(1) --netlist $(ECO_TAPS_NETLIST) \
    --query-netlist $(ECO_TAPS_QUERY_NETLIST) --rtl rtl --design design.json --stages $(EQUIV_INPUTS)/stages \
    --threads $(CHECK_THREADS) --out $(2) $(3) > $(2).log 2>&1
find_eco_taps = $(call eco_taps_command,$(1),$(2)) || { cat $(2).log; exit 1; }; cat $(2).log
