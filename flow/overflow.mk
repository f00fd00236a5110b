# GLOBAL ROUTE OVERFLOW
# Over-capacity edges of one global route by layer, area and tile, the nets on the worst of
# them by kind, and a picture. The inputs are read where they lie, so another build's database
# can be measured without its stage rules. OVERFLOW_BASE names another run's overflow.json for
# a side-by-side table.
OVERFLOW_DB ?= $(FLOW_DIR)/9_global_route.odb
OVERFLOW_INPUTS = $(dir $(OVERFLOW_DB))
OVERFLOW_CONGESTION ?= $(OVERFLOW_INPUTS)route_congestion.rpt
OVERFLOW_FLOORPLAN ?= $(OVERFLOW_INPUTS)floorplan.json
OVERFLOW_LOG ?= $(OVERFLOW_INPUTS)logs/9_global_route.log
OVERFLOW_DIR ?= $(FLOW_DIR)/overflow
OVERFLOW_NAME ?= $(notdir $(abspath $(OVERFLOW_INPUTS)..))
OVERFLOW_BASE ?=

.PHONY: overflow_report overflow_report_selftest clock_report_selftest
overflow_report: flow/overflow_report.tcl scripts/overflow_map.py
	@for input in $(OVERFLOW_DB) $(OVERFLOW_CONGESTION) $(OVERFLOW_FLOORPLAN) $(OVERFLOW_LOG); do \
	    test -f $$input || { echo "overflow report: no $$input"; exit 1; }; done
	mkdir -p $(OVERFLOW_DIR)
	OVERFLOW_DB=$(OVERFLOW_DB) OVERFLOW_CONGESTION=$(OVERFLOW_CONGESTION) OVERFLOW_DIR=$(OVERFLOW_DIR) \
	    FLOW_DIR=$(OVERFLOW_DIR) $(call run_layout,flow/overflow_report.tcl,$(OVERFLOW_DIR)/overflow.log)
	@grep "^overflow report" $(OVERFLOW_DIR)/overflow.log
	$(PYTHON_EXE) scripts/overflow_map.py map $(OVERFLOW_DIR) $(OVERFLOW_FLOORPLAN) --name "$(OVERFLOW_NAME)" \
	    --log $(OVERFLOW_LOG) --png $(OVERFLOW_DIR)/overflow.png
	$(if $(OVERFLOW_BASE),$(PYTHON_EXE) scripts/overflow_map.py compare $(OVERFLOW_DIR)/overflow.json $(OVERFLOW_BASE) \
	    | tee $(OVERFLOW_DIR)/overflow_compare.rpt)

# The session must fail on a router report with a line it cannot read.
overflow_report_selftest: flow/overflow_report.tcl
	mkdir -p $(OVERFLOW_DIR)/selftest
	sed '0,/congestion:/s/congestion:/crowding:/' $(OVERFLOW_CONGESTION) > $(OVERFLOW_DIR)/selftest/route_congestion.rpt
	! OVERFLOW_DB=$(OVERFLOW_DB) OVERFLOW_CONGESTION=$(OVERFLOW_DIR)/selftest/route_congestion.rpt \
	    OVERFLOW_DIR=$(OVERFLOW_DIR)/selftest FLOW_DIR=$(OVERFLOW_DIR)/selftest \
	    $(LAYOUT_COMMAND) -log $(OVERFLOW_DIR)/selftest/overflow.log flow/overflow_report.tcl > /dev/null
	grep "overflow report: unparsed line" $(OVERFLOW_DIR)/selftest/overflow.log

# CLOCK REPORT SELF-TEST
# The report must fail on a clk network load that it cannot classify: a copy of the tree
# stage's database with a spare NAND input moved onto a clk leaf net.
CLOCK_SELFTEST := $(FLOW_DIR)/clock_selftest
clock_report_selftest: $(FLOW_DIR)/8_cts.odb flow/clock_report.tcl flow/clock_selftest.tcl $(POWER_SCRIPTS)
	mkdir -p $(CLOCK_SELFTEST)
	cp $(FLOW_DIR)/macro_clocks.rpt $(CLOCK_SELFTEST)/
	CLOCK_SELFTEST_DB=$< FLOW_DIR=$(CLOCK_SELFTEST) \
	    $(call run_layout,flow/clock_selftest.tcl,$(CLOCK_SELFTEST)/clock_selftest_db.log)
	! CLOCK_NAME=selftest CLOCK_DB=$(CLOCK_SELFTEST)/clock_selftest.odb CLOCK_PARASITICS=placement FLOW_DIR=$(CLOCK_SELFTEST) \
	    $(LAYOUT_COMMAND) -log $(CLOCK_SELFTEST)/clock_selftest.log flow/clock_report.tcl > /dev/null
	grep "clock report: 1 clk network load of unknown kind: spare_g000_nand2_0/A (sg13g2_nand2_1)" \
	    $(CLOCK_SELFTEST)/clock_selftest.log
