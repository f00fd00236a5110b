# POWER BREAKDOWN
# The sign-off run's power of every instance, by unit of the routed design. POWER_SIGNOFF and
# POWER_DEF may name the folders of a recorded release instead of this tree's own run.
POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff/fre
POWER_DEF ?= $(FLOW_DIR)/route/final.def

.PHONY: power_breakdown power_breakdown_selftest duty duty_selftest

power_breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_DEF) --out $(POWER_DIR)/breakdown.txt

# SELF-TEST
# A power table cut short, a report without its clock figure and a total 1% above the
# instances' sum must each fail.
power_breakdown_selftest: scripts/power_breakdown.py
	rm -rf $(POWER_DIR)/broken
	mkdir -p $(POWER_DIR)/broken/short/power $(POWER_DIR)/broken/figure/power
	cp $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/power.tcl $(POWER_DIR)/broken/short/
	mv $(POWER_DIR)/broken/short/power.tcl $(POWER_DIR)/broken/short/power/
	head -n 60000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/broken/short/power/instances.tsv
	! python3 scripts/power_breakdown.py $(POWER_DIR)/broken/short $(POWER_DEF) > $(POWER_DIR)/broken/short.txt
	grep "^POWER BREAKDOWN FAIL: instances.tsv and the DEF differ" $(POWER_DIR)/broken/short.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_DIR)/broken/figure/report.json
	cp $(POWER_SIGNOFF)/power/power.tcl $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DIR)/broken/figure/power/
	! python3 scripts/power_breakdown.py $(POWER_DIR)/broken/figure $(POWER_DEF) > $(POWER_DIR)/broken/figure.txt
	grep "^POWER BREAKDOWN FAIL: .*figures missing: clock_power_mw" $(POWER_DIR)/broken/figure.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_DIR)/broken/figure/report.json
	! python3 scripts/power_breakdown.py $(POWER_DIR)/broken/figure $(POWER_DEF) > $(POWER_DIR)/broken/total.txt
	grep "^CHECK FAIL: units add up to" $(POWER_DIR)/broken/total.txt

# DUTY OF THE WORKLOAD RUN
# The pin-level bench runs its workload test with duty probes bound into the RTL by module name.
# The probes trace their levels every clk cycle, and the table counts the cycles inside the job
# window that the bench prints. Clock gates are weighted by the flops of the synthesized netlist
# that each one clocks, so the netlist must come from the same RTL.
DUTY_NETLIST ?= $(FLOW_DIR)/synth/fre_top.v
DUTY_KIT := tests/xcheck/kit.f
DUTY_BENCH := tb/fre_tb.sv tb/fre_probes.sv tb/fre_pace.sv tb/fre_fetch.sv tests/power/fre_duty_probes.sv
DUTY_BINARY := $(POWER_DIR)/verilator/Vfre_tb
DUTY_RUN = $(DUTY_BINARY) +test=workload +pins $(PERIOD_ARG)

$(DUTY_BINARY): $(RTL_FILES) $(DUTY_BENCH) $(DUTY_KIT)
	@mkdir -p $(POWER_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    -f $(DUTY_KIT) --top fre_tb --Mdir $(POWER_DIR)/verilator $(RTL_FILES) $(DUTY_BENCH) \
	    > $(POWER_DIR)/verilator/build.log 2>&1 || { tail -20 $(POWER_DIR)/verilator/build.log; exit 1; }

$(POWER_DIR)/duty_trace.txt: $(DUTY_BINARY) $(wildcard tests/cases/*.hex)
	$(DUTY_RUN) +duty_trace=$@.part > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	mv $@.part $@

duty: $(POWER_DIR)/duty_trace.txt tests/power/duty_table.py
	python3 tests/power/duty_table.py --trace $< --log $(POWER_DIR)/workload.log --netlist $(DUTY_NETLIST) \
	    --out $(POWER_DIR)/duty.txt --gate-duty $(POWER_DIR)/gate_duty.tsv

# SELF-TEST
# A trace cut short, and a log that lacks the end of the job, must both fail.
duty_selftest: $(POWER_DIR)/duty_trace.txt tests/power/duty_table.py
	head -n 20000 $< > $(POWER_DIR)/short_trace.txt
	! python3 tests/power/duty_table.py --trace $(POWER_DIR)/short_trace.txt --log $(POWER_DIR)/workload.log \
	    --netlist $(DUTY_NETLIST) > $(POWER_DIR)/short_trace.log
	grep "^DUTY FAIL: .*no end line" $(POWER_DIR)/short_trace.log
	grep -v "^FIGURE job_end_ns" $(POWER_DIR)/workload.log > $(POWER_DIR)/no_end.log
	! python3 tests/power/duty_table.py --trace $< --log $(POWER_DIR)/no_end.log \
	    --netlist $(DUTY_NETLIST) > $(POWER_DIR)/no_end.txt
	grep "^DUTY FAIL: .*0 lines FIGURE job_end_ns" $(POWER_DIR)/no_end.txt
