# KLayout's Python module, which python3 also has where PYTHON_EXE is not set
PYTHON_EXE ?= python3

VIEWS_DIR ?= build/views
export VIEWS_DIR

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(KIT_CELLS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $(KIT_CELLS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
GDS_CELLS = $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
    $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
    $(KIT_CELLS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
FINAL_GDS := $(FLOW_DIR)/final/fre_top.gds

.PHONY: cts route gds layout_views views_selftest scan_enable_report

cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/route/final.def $(FLOW_DIR)/routed.png $(FLOW_DIR)/congestion.png
gds: $(FINAL_GDS)

# CLOCK TREE
$(eval $(call stage,cts,$(FLOW_DIR)/7_spares_reach.odb flow/cts.tcl flow/macro_clocks.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/8_cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,flow/cts.tcl,$(LOGS)/8_cts.log)
	@grep -E "CTS-0901|^worst slack|^tns" $(LOGS)/8_cts.log
	@cat $(FLOW_DIR)/macro_clocks.rpt

# PORT PATHS OF THE EARLY MACROS
# $(1) database, $(2) log
macro_port_paths = PORT_PATHS_DB=$(1) $(call run_layout,flow/macro_port_paths.tcl,$(2))

.PHONY: macro_port_check macro_port_check_routed macro_port_check_selftest
macro_port_check: $(FLOW_DIR)/7_spares_reach.odb flow/macro_port_paths.tcl
	$(call macro_port_paths,$<,$(LOGS)/macro_port_paths.log)
	@grep -h "^port paths" $(LOGS)/macro_port_paths.log

macro_port_check_routed: $(FLOW_DIR)/route/final.def flow/macro_port_paths.tcl
	$(call macro_port_paths,$(FLOW_DIR)/route/final.odb,$(LOGS)/macro_port_paths_routed.log)
	@grep -h "^port paths" $(LOGS)/macro_port_paths_routed.log

# The check must fail on the result registers, which drive res_data.
macro_port_check_selftest: $(FLOW_DIR)/7_spares_reach.odb flow/macro_port_paths.tcl
	! PORT_PATHS_DB=$< PORT_PATHS_CELLS='u_results.res_data*' $(LAYOUT_COMMAND) \
	    -log $(LOGS)/macro_port_paths_selftest.log flow/macro_port_paths.tcl > /dev/null
	@grep -h "^FAIL port paths" $(LOGS)/macro_port_paths_selftest.log

# AREA BY UNIT
# The routed cells by unit, with the cells that the layout adds in groups of their own.
.PHONY: unit_area
unit_area: $(FLOW_DIR)/route/final.def scripts/unit_area.py
	python3 scripts/unit_area.py $< $(FLOW_DIR)/floorplan.json | tee $(FLOW_DIR)/unit_area.txt

# TIMING CLASSES
# Every endpoint within 1.5 ns of failing at placement, after the tree and after routing, by
# class, for the run records.
CLASS_DIR := $(FLOW_DIR)/classes

# $(1) name, $(2) database, $(3) parasitics, $(4) 1 with the tree built
define timing_class_run
	PATHS_DB=$(2) PATHS_PARASITICS=$(3) PATHS_TREE=$(4) PATHS_SLACK=1.5 PATHS_OUT=$(CLASS_DIR)/$(1)_paths.txt \
	    $(call run_layout,flow/timing_paths.tcl,$(CLASS_DIR)/$(1).log)
	python3 scripts/timing_classes.py $(CLASS_DIR)/$(1)_paths.txt > $(CLASS_DIR)/$(1).txt
endef

.PHONY: timing_classes
timing_classes: $(FLOW_DIR)/route/final.def flow/timing_paths.tcl scripts/timing_classes.py
	@mkdir -p $(CLASS_DIR)
	$(call timing_class_run,placed,$(FLOW_DIR)/7_placed.odb,placement,0)
	$(call timing_class_run,cts,$(FLOW_DIR)/8_cts.odb,placement,1)
	$(call timing_class_run,routed,$(FLOW_DIR)/route/final.odb,extraction,1)
	@for stage in placed cts routed; do echo "== $$stage"; cat $(CLASS_DIR)/$$stage.txt; done

# The classifier must refuse a path line without the endpoint's cell, and must count the enable of
# every clock gate as one of the two enable classes, from a port or a macro read too.
CLASS_SELFTEST := $(CLASS_DIR)/selftest

.PHONY: timing_classes_selftest
timing_classes_selftest: scripts/timing_classes.py
	@mkdir -p $(CLASS_SELFTEST)
	echo "0.5000 u_ctrl.state/Q u_edge.u_ray_gate.u_cell/GATE" > $(CLASS_SELFTEST)/no_cell.txt
	! python3 scripts/timing_classes.py $(CLASS_SELFTEST)/no_cell.txt > $(CLASS_SELFTEST)/no_cell.out
	grep "unparsed line" $(CLASS_SELFTEST)/no_cell.out
	{ echo "0.5000 pix_valid u_ingest.u_accumulate_gate.u_cell/GATE sg13g2_slgcp_1"; \
	  echo "0.6000 u_bank0.u_macro/A_DOUT[3] u_bank0.u_read_gate.u_cell/GATE sg13g2_slgcp_1"; \
	  echo "0.7000 u_fit.u_mac.result_address[2]/Q u_fit.u_regfile.g_entry_clock[19].u_clock_gate.u_cell/GATE sg13g2_slgcp_1"; \
	  echo "0.8000 pix_valid u_ingest.valid_q/D sg13g2_sdfrbpq_1"; } > $(CLASS_SELFTEST)/enables.txt
	python3 scripts/timing_classes.py $(CLASS_SELFTEST)/enables.txt > $(CLASS_SELFTEST)/enables.out
	grep -E "^clock-gate enables +0 +2 " $(CLASS_SELFTEST)/enables.out
	grep -E "^register-file entry enables +0 +1 " $(CLASS_SELFTEST)/enables.out
	grep -E "^port +0 +1 " $(CLASS_SELFTEST)/enables.out
	! grep "^macro read" $(CLASS_SELFTEST)/enables.out

# CLOCK AND POWER REPORTS
# The clk network after the tree and after routing, and the power at the typical corner with
# each clock gate's enable at its duty from GATE_DUTY (gate instance and duty a line); a gate
# not listed there is counted as always enabled.
GATE_DUTY ?= $(FLOW_DIR)/gate_duty.tsv
export GATE_DUTY
POWER_SCRIPTS := flow/power_activity.tcl $(FLOW_COMMON)

# $(1) name, $(2) database, $(3) parasitics
clock_report_run = CLOCK_NAME=$(1) CLOCK_DB=$(2) CLOCK_PARASITICS=$(3) \
    $(call run_layout,flow/clock_report.tcl,$(LOGS)/clock_$(1).log)
power_estimate_run = POWER_NAME=$(1) POWER_DB=$(2) POWER_PARASITICS=$(3) \
    $(call run_layout,flow/power_estimate.tcl,$(LOGS)/power_$(1).log)

.PHONY: clock_report power_estimate power_estimate_routed
clock_report: $(FLOW_DIR)/route/final.def flow/clock_report.tcl $(POWER_SCRIPTS)
	$(call clock_report_run,cts,$(FLOW_DIR)/8_cts.odb,placement)
	$(call clock_report_run,routed,$(FLOW_DIR)/route/final.odb,extraction)
	@cat $(FLOW_DIR)/clock_cts.rpt $(FLOW_DIR)/clock_routed.rpt

power_estimate: $(FLOW_DIR)/8_cts.odb flow/power_estimate.tcl $(POWER_SCRIPTS)
	$(call power_estimate_run,cts,$<,placement)
	@grep "^gate duty" $(LOGS)/power_cts.log
	@cat $(FLOW_DIR)/power_cts.rpt

power_estimate_routed: $(FLOW_DIR)/route/final.def flow/power_estimate.tcl $(POWER_SCRIPTS)
	$(call power_estimate_run,routed,$(FLOW_DIR)/route/final.odb,extraction)
	@grep "^gate duty" $(LOGS)/power_routed.log
	@cat $(FLOW_DIR)/power_routed.rpt

# ROUTING
$(eval $(call stage,global_route,$(FLOW_DIR)/8_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/9_global_route.odb: $(STAMPS)/global_route.sum
	$(call run_layout,flow/global_route.tcl,$(LOGS)/9_global_route.log)
	@grep -E "GRT-9010|^worst slack|^tns" $(LOGS)/9_global_route.log

# The kit's extraction rules with the capacitance scaled to the sign-off's slow corner
SLOW_RULES := $(FLOW_DIR)/rcx_slow.rules
KIT_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
$(SLOW_RULES): flow/scale_rules.py flow/settings.tcl $(KIT_RULES)
	python3 flow/scale_rules.py $(KIT_RULES) $@ $$(sed -n 's/^set slow_cap_scale //p' flow/settings.tcl)

$(eval $(call stage,detail_route,$(FLOW_DIR)/9_global_route.odb $(SLOW_RULES) flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/10_routed.odb: $(STAMPS)/detail_route.sum
	$(call run_layout,flow/detail_route.tcl,$(LOGS)/10_routed.log)
	@grep -E "DRT-0199|^worst slack|^tns" $(LOGS)/10_routed.log | tail -4

$(eval $(call stage,finish,$(FLOW_DIR)/10_routed.odb $(SLOW_RULES) flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/route/final.def: $(STAMPS)/finish.sum
	$(call run_layout,flow/finish.tcl,$(LOGS)/11_finish.log)
	@grep -E "^worst slack|^tns|^Design area" $(LOGS)/11_finish.log

# PICTURES
$(eval $(call stage,routed_picture,$(FLOW_DIR)/route/final.def flow/picture.tcl,openroad))
$(FLOW_DIR)/routed.png: $(STAMPS)/routed_picture.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/route/final.def PICTURE_PNG=$@ \
	    openroad -threads $(TOOL_THREADS) -no_splash -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

$(eval $(call stage,congestion_picture,$(FLOW_DIR)/9_global_route.odb flow/congestion_picture.tcl,openroad))
$(FLOW_DIR)/congestion.png: $(STAMPS)/congestion_picture.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/9_global_route.def PICTURE_PNG=$@ \
	    openroad -threads $(TOOL_THREADS) -no_splash -exit flow/congestion_picture.tcl > $(LOGS)/congestion_picture.log 2>&1

# GDS
$(eval $(call stage,gds,$(FLOW_DIR)/route/final.def flow/gds_merge.py,$(PYTHON_EXE) $(GDS_LEFS) $(GDS_CELLS)))
$(FINAL_GDS): $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(FLOW_DIR)/route/final.def $@ --top fre_top \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS))

# HAND-OFF VIEWS
# The views and their checks run on four threads, which their sessions of a few seconds don't outgrow.
VIEW_THREADS := 4
VIEW_SPEF := $(VIEWS_DIR)/fre_top_slow_1p08V_125C.spef $(VIEWS_DIR)/fre_top_fast_1p32V_m40C.spef
VIEW_LIBERTY := $(VIEWS_DIR)/fre_top_slow_1p08V_125C.lib $(VIEWS_DIR)/fre_top_fast_1p32V_m40C.lib
VIEW_WRITTEN := $(VIEW_LIBERTY) $(addprefix $(VIEWS_DIR)/,fre_top.lef fre_top.v fre_top_lvs.v \
    fre_top_func.sdc fre_top_shift.sdc fre_top_pins.csv)
VIEW_FILES := $(VIEW_WRITTEN) $(VIEW_SPEF)
VIEW_CHECK_DIR := build/checks/views
VIEW_SETUP := flow/view_setup.tcl
export VIEW_CHECK_DIR

layout_views: $(VIEW_CHECK_DIR)/passed

$(VIEW_WRITTEN) $(VIEW_CHECK_DIR)/passed views_selftest: private TOOL_THREADS := $(VIEW_THREADS)

# The timing models are written from constraints without the driving cells, which would
# otherwise be counted into every arc of the model.
$(VIEWS_DIR)/sdc/fre_%_model.sdc: constraints/fre_%.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# One extraction as the sign-off makes it, scaled for each corner. The layout tool's own
# extraction read 30 ps less setup slack than the sign-off's on the worst path.
$(eval $(call stage,view_parasitics,$(FLOW_DIR)/route/final.def flow/view_parasitics.tcl $(VIEW_SETUP) $(FLOW_COMMON),openroad))
$(VIEW_SPEF) &: $(STAMPS)/view_parasitics.sum
	@mkdir -p $(VIEWS_DIR)
	openroad -threads $(VIEW_THREADS) -no_splash -exit flow/view_parasitics.tcl > $(LOGS)/view_parasitics.log 2>&1 \
	    || { tail -20 $(LOGS)/view_parasitics.log; exit 1; }

$(eval $(call stage,views,$(FLOW_DIR)/route/final.def flow/views.tcl $(VIEW_SETUP) constraints/fre_func.sdc constraints/fre_shift.sdc,$(LAYOUT_COMMAND)))
$(VIEW_WRITTEN) &: $(STAMPS)/views.sum $(VIEW_SPEF) $(VIEWS_DIR)/sdc/fre_func_model.sdc $(VIEWS_DIR)/sdc/fre_shift_model.sdc
	VIEW_CORNER=slow VIEW_MODE=func $(call run_layout,flow/views.tcl,$(LOGS)/views_slow.log)
	VIEW_CORNER=fast VIEW_MODE=func $(call run_layout,flow/views.tcl,$(LOGS)/views_fast.log)
	VIEW_CORNER=slow VIEW_MODE=shift $(call run_layout,flow/views.tcl,$(LOGS)/views_shift.log)
	@grep -h "^worst slack" $(LOGS)/views_slow.log $(LOGS)/views_fast.log

# The abstract's outline, pins and obstructions, which the sign-off's rebuilt check holds equal
# to the committed copy of release 1.0's.
$(VIEWS_DIR)/fre_top_lef_geometry.txt: $(VIEWS_DIR)/fre_top.lef scripts/lef_geometry.py
	python3 scripts/lef_geometry.py $< $@

# VIEW CHECKS
# Port figures of each Liberty view against the routed netlist with its SPEF, each timed in a
# session of its own. The tolerance is stated in doc/integration.rst.
VIEW_TOLERANCE_NS := 0.010
VIEW_CHECK_SCRIPTS := flow/view_timing.tcl flow/view_sdc.tcl scripts/check_view_timing.py \
    scripts/check_view_lef.py scripts/check_view_spef.py

# $(1) side, $(2) corner
view_timing = VIEW_SIDE=$(1) VIEW_CORNER=$(2) $(call run_layout,flow/view_timing.tcl,$(VIEW_CHECK_DIR)/$(1)_$(2).log)

# $(1) SDC, $(2) log
view_sdc = VIEW_SDC=$(1) $(call run_layout,flow/view_sdc.tcl,$(2))

$(VIEW_CHECK_DIR)/passed: $(VIEW_FILES) $(VIEWS_DIR)/fre_top_lef_geometry.txt $(VIEW_CHECK_SCRIPTS) $(VIEW_SETUP) \
    views/fre_top_pins.csv
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $@
	$(call view_timing,design,slow)
	$(call view_timing,model,slow)
	$(call view_timing,design,fast)
	$(call view_timing,model,fast)
	python3 scripts/check_view_timing.py --tolerance $(VIEW_TOLERANCE_NS) \
	    --corner slow_1p08V_125C $(VIEW_CHECK_DIR)/design_slow.csv $(VIEW_CHECK_DIR)/model_slow.csv \
	    --corner fast_1p32V_m40C $(VIEW_CHECK_DIR)/design_fast.csv $(VIEW_CHECK_DIR)/model_fast.csv
	$(call view_sdc,$(VIEWS_DIR)/fre_top_func.sdc,$(VIEW_CHECK_DIR)/sdc_func.log)
	$(call view_sdc,$(VIEWS_DIR)/fre_top_shift.sdc,$(VIEW_CHECK_DIR)/sdc_shift.log)
	python3 scripts/check_view_lef.py $(VIEWS_DIR)/fre_top.lef views/fre_top_pins.csv
	python3 scripts/check_view_spef.py $(VIEWS_DIR)/fre_top.v $(VIEW_SPEF)
	@touch $@

# Each check must fail once: on a slow view whose setup arcs are moved, on an SDC that names a
# port that is not there, on a pin moved to another layer and on a SPEF with a renamed net.
VIEW_BROKEN := $(VIEW_CHECK_DIR)/broken

views_selftest: $(VIEW_CHECK_DIR)/passed
	@mkdir -p $(VIEW_BROKEN)
	sed 's/^ values("-0\.\([0-9]\)/ values("-0.0\1/' $(VIEWS_DIR)/fre_top_slow_1p08V_125C.lib > $(VIEW_BROKEN)/fre_top_slow_1p08V_125C.lib
	VIEW_LIBERTY=$(VIEW_BROKEN)/fre_top_slow_1p08V_125C.lib VIEW_CHECK_DIR=$(VIEW_BROKEN) \
	    VIEW_SIDE=model VIEW_CORNER=slow $(call run_layout,flow/view_timing.tcl,$(VIEW_BROKEN)/model_slow.log)
	! python3 scripts/check_view_timing.py --tolerance $(VIEW_TOLERANCE_NS) \
	    --corner slow_1p08V_125C $(VIEW_CHECK_DIR)/design_slow.csv $(VIEW_BROKEN)/model_slow.csv > $(VIEW_BROKEN)/timing.txt
	@grep -m 1 "^FAIL.*setup" $(VIEW_BROKEN)/timing.txt
	{ cat $(VIEWS_DIR)/fre_top_func.sdc; echo 'set_load 0.010 [get_ports {res_dat[*]}]'; } > $(VIEW_BROKEN)/unfound.sdc
	! VIEW_SDC=$(VIEW_BROKEN)/unfound.sdc $(LAYOUT_COMMAND) -log $(VIEW_BROKEN)/sdc.log flow/view_sdc.tcl > /dev/null
	@grep -m 1 "^FAIL.*res_dat" $(VIEW_BROKEN)/sdc.log
	sed '0,/^      LAYER Metal4 ;/s//      LAYER Metal3 ;/' $(VIEWS_DIR)/fre_top.lef > $(VIEW_BROKEN)/fre_top.lef
	! python3 scripts/check_view_lef.py $(VIEW_BROKEN)/fre_top.lef views/fre_top_pins.csv > $(VIEW_BROKEN)/lef.txt
	@grep -m 1 "^FAIL.*Metal3" $(VIEW_BROKEN)/lef.txt
	awk 'renamed == 1 && /^\*[0-9]/ { $$2 = "renamed_" $$2; renamed = 2 } /^\*NAME_MAP/ { renamed = 1 } { print }' \
	    $(VIEWS_DIR)/fre_top_slow_1p08V_125C.spef > $(VIEW_BROKEN)/fre_top.spef
	! python3 scripts/check_view_spef.py $(VIEWS_DIR)/fre_top.v $(VIEW_BROKEN)/fre_top.spef > $(VIEW_BROKEN)/spef.txt
	@grep -m 1 "^FAIL.*not in the netlist" $(VIEW_BROKEN)/spef.txt
	@echo "every view check failed on its broken input"

# SCAN_EN TREE
# Buffers, levels, insertion delay, slew and shift-mode slack of the scan_en tree at each corner,
# timed on the views' parasitics with the hand-off shift SDC, for the run records.
SCAN_ENABLE_DIR := build/checks/scan_enable

scan_enable_report: $(VIEW_CHECK_DIR)/passed flow/scan_enable_report.tcl
	@mkdir -p $(SCAN_ENABLE_DIR)
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner openroad -threads $(VIEW_THREADS) -no_splash -exit flow/scan_enable_report.tcl \
	        > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1 || { tail -20 $(SCAN_ENABLE_DIR)/$$corner.log; exit 1; }; \
	    grep "^scan_en" $(SCAN_ENABLE_DIR)/$$corner.log; \
	done

