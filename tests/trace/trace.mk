# WORKLOAD INPUT TRACE
# The bench may not write files, so the workload's input pins are dumped by the simulator in a
# build of their own, with a generated module that names each input pin of the top. The bench
# and test cases of release 1.7 come from its commit, and the two traces must be equal at every
# pin change. The self-test changes one pin value in a copy of the trace.
TRACE_DIR ?= build/trace
TRACE_RELEASE := 67525dc
TRACE_PLUSARGS := +test=workload
TRACE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: workload_trace workload_trace_selftest

$(TRACE_DIR)/fre_trace_dump.sv: tests/trace/gen_dump.py design.json $(RTL_FILES)
	@mkdir -p $(TRACE_DIR)
	python3 tests/trace/gen_dump.py --out $@

# $(1) folder that the run starts in, with the bench's test cases, $(2) bench files, $(3) output folder
trace_run = mkdir -p $(3) && cd $(1) \
    && { $(call simulate_rtl,fre_tb,$(addprefix $(CURDIR)/,$(RTL_FILES)) $(2) $(CURDIR)/$(TRACE_DIR)/fre_trace_dump.sv --top fre_trace_dump,$(TRACE_PLUSARGS) +trace=$(3)/workload.vcd,$(3)/workload.log) \
        || { tail -20 $(3)/workload.log; exit 1; }; } \
    && { $(call bench_passed,$(3)/workload.log); } \
    && python3 $(CURDIR)/tests/trace/trace.py write $(3)/workload.vcd --out $(3)/workload.trace

workload_trace: $(TRACE_DIR)/fre_trace_dump.sv $(RTL_FILES) $(TRACE_BENCH_FILES) $(wildcard tests/cases/*.hex)
	rm -rf $(TRACE_DIR)/release $(TRACE_DIR)/current
	@mkdir -p $(TRACE_DIR)/release
	git archive $(TRACE_RELEASE) tb tests/cases tests/xcheck | tar -x -C $(TRACE_DIR)/release
	$(call trace_run,$(TRACE_DIR)/release,tb/fre_tb.sv,$(CURDIR)/$(TRACE_DIR)/release)
	$(call trace_run,.,$(TRACE_BENCH_FILES),$(CURDIR)/$(TRACE_DIR)/current)
	python3 tests/trace/trace.py compare $(TRACE_DIR)/release/workload.trace $(TRACE_DIR)/current/workload.trace

workload_trace_selftest: workload_trace
	sed '1000s/=\([01]\)/=x/' $(TRACE_DIR)/current/workload.trace > $(TRACE_DIR)/changed.trace
	! python3 tests/trace/trace.py compare $(TRACE_DIR)/release/workload.trace $(TRACE_DIR)/changed.trace > $(TRACE_DIR)/changed.log
	grep "^TRACE DIFFERS at line 1000" $(TRACE_DIR)/changed.log
