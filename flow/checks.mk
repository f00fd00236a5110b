# PLACEMENT CHECKS
PLACE_CHECK_DIR := build/checks/place

# $(1) database, $(2) SDC, $(3) log
define place_checks
	PLACED_DB=$(1) CHECK_SDC=$(2) $(CHECK_LAYOUT_COMMAND) flow/place_checks.tcl > $(3) 2>&1 \
	    || { grep -h "^FAIL" $(3) || tail -20 $(3); exit 1; }
	@grep -h "bounded by\|placement checks" $(3)
endef

# $(1) database, $(2) SDC, $(3) log, $(4) failure that the check must report
define place_checks_fail
	! PLACED_DB=$(1) CHECK_SDC=$(2) $(CHECK_LAYOUT_COMMAND) flow/place_checks.tcl > $(3) 2>&1
	@grep -h -m 1 "^FAIL.*$(4)" $(3)
endef

.PHONY: place_check_tool place_check_tool_selftest

# Every mode's constraints are read on their own, so that each mode is timed alone.
place_check_tool: $(FLOW_DIR)/7_spares_reach.odb flow/place_checks.tcl
	@mkdir -p $(PLACE_CHECK_DIR)
	$(call place_checks,$<,constraints/fre_flow.sdc,$(PLACE_CHECK_DIR)/flow.log)
	$(call place_checks,$<,constraints/fre_func.sdc,$(PLACE_CHECK_DIR)/func.log)
	$(call place_checks,$<,constraints/fre_shift.sdc,$(PLACE_CHECK_DIR)/shift.log)

# Each check must fail once: on an SDC name that matches nothing, on an output left without a
# delay, on a macro moved onto its neighbour and on a cell whose power pin is left open.
place_check_tool_selftest: $(FLOW_DIR)/7_spares_reach.odb flow/place_checks.tcl tests/place/break_layout.tcl
	@mkdir -p $(PLACE_CHECK_DIR)
	printf 'source constraints/fre_func.sdc\nset_load 0.010 [get_ports {res_dat[*]}]\n' > $(PLACE_CHECK_DIR)/unmatched.sdc
	$(call place_checks_fail,$<,$(PLACE_CHECK_DIR)/unmatched.sdc,$(PLACE_CHECK_DIR)/unmatched.log,not found)
	printf 'source constraints/fre_func.sdc\nunset_output_delay -clock clk [get_ports res_valid]\n' > $(PLACE_CHECK_DIR)/unconstrained.sdc
	$(call place_checks_fail,$<,$(PLACE_CHECK_DIR)/unconstrained.sdc,$(PLACE_CHECK_DIR)/unconstrained.log,unconstrained)
	FAULT=macro PLACED_DB=$< BROKEN_DB=$(PLACE_CHECK_DIR)/macro.odb $(CHECK_LAYOUT_COMMAND) tests/place/break_layout.tcl > $(PLACE_CHECK_DIR)/break_macro.log 2>&1
	$(call place_checks_fail,$(PLACE_CHECK_DIR)/macro.odb,constraints/fre_func.sdc,$(PLACE_CHECK_DIR)/macro.log,overlap)
	FAULT=supply PLACED_DB=$< BROKEN_DB=$(PLACE_CHECK_DIR)/supply.odb $(CHECK_LAYOUT_COMMAND) tests/place/break_layout.tcl > $(PLACE_CHECK_DIR)/break_supply.log 2>&1
	$(call place_checks_fail,$(PLACE_CHECK_DIR)/supply.odb,constraints/fre_func.sdc,$(PLACE_CHECK_DIR)/supply.log,POWER net)
