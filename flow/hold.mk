# HOLD CELLS BY PATH
# Every hold cell of a routed layout traced to the path it fixes, one layout session a corner,
# and grouped by units, endpoint, mode, corner and clock arrivals. HOLD_RELEASE labels the table.
HOLD_DB ?= $(FLOW_DIR)/route/final.odb
HOLD_RULES ?= $(firstword $(wildcard $(dir $(HOLD_DB))rcx_slow.rules $(dir $(HOLD_DB))../rcx_slow.rules) $(FLOW_DIR)/rcx_slow.rules)
HOLD_DIR ?= $(FLOW_DIR)/hold
HOLD_RELEASE ?= build
HOLD_THREADS ?= 4
HOLD_CORNERS := slow fast
HOLD_BROKEN := $(HOLD_DIR)/selftest

.PHONY: hold_report hold_report_selftest

hold_report hold_report_selftest: private TOOL_THREADS := $(HOLD_THREADS)

# $(1) database, $(2) folder, $(3) environment of the sessions
hold_trace = mkdir -p $(2) && cp $(HOLD_RULES) $(2)/rcx_slow.rules && \
    for corner in $(HOLD_CORNERS); do \
        $(3) FLOW_DIR=$(2) HOLD_DB=$(1) HOLD_CORNER=$$corner HOLD_RECORD=$(2)/trace_$$corner.tsv \
            $(call run_layout,flow/hold_trace.tcl,$(2)/trace_$$corner.log) || exit 1; \
    done

# $(1) folder of the traces, $(2) output name
hold_groups = python3 scripts/hold_groups.py $(foreach corner,$(HOLD_CORNERS),$(1)/trace_$(corner).tsv) \
    --release $(HOLD_RELEASE) --table $(1)/$(2).txt --tsv $(1)/$(2).tsv

hold_report: $(HOLD_DB) $(HOLD_RULES)
	$(call hold_trace,$(HOLD_DB),$(HOLD_DIR))
	$(call hold_groups,$(HOLD_DIR),hold_groups)

# The grouping must fail on a hold cell whose output is cut, so that it reaches no endpoint, and
# on a trace line that it cannot parse.
hold_report_selftest: hold_report
	rm -rf $(HOLD_BROKEN) && mkdir -p $(HOLD_BROKEN)
	awk -F'\t' '$$1 == "buffer" { print $$2; exit }' $(HOLD_DIR)/trace_slow.tsv > $(HOLD_BROKEN)/cut_cell
	test -s $(HOLD_BROKEN)/cut_cell
	$(call hold_trace,$(HOLD_DB),$(HOLD_BROKEN)/cut,HOLD_CUT=$$(cat $(HOLD_BROKEN)/cut_cell))
	! $(call hold_groups,$(HOLD_BROKEN)/cut,hold_groups) > $(HOLD_BROKEN)/cut.txt
	grep "^FAIL trace: $$(cat $(HOLD_BROKEN)/cut_cell) (.*) reaches no endpoint" $(HOLD_BROKEN)/cut.txt
	mkdir -p $(HOLD_BROKEN)/garbled
	cp $(HOLD_DIR)/trace_fast.tsv $(HOLD_BROKEN)/garbled/
	{ cat $(HOLD_DIR)/trace_slow.tsv; printf 'path\thold0\tslow\tmet\n'; } > $(HOLD_BROKEN)/garbled/trace_slow.tsv
	! $(call hold_groups,$(HOLD_BROKEN)/garbled,hold_groups) > $(HOLD_BROKEN)/garbled.txt
	grep "^FAIL read: .*unparsable line 'path" $(HOLD_BROKEN)/garbled.txt
	@echo "hold report self-test: both broken inputs failed"
