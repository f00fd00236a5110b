FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/*.v))
NETLIST := $(FLOW_DIR)/synth/fre_top.v
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
export FLOW_DIR NETLIST

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
FLOW_SDC := constraints/fre_flow.sdc constraints/fre_func.sdc

.PHONY: synth floorplan place congestion place_check floorplan_check_selftest FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/4_spares.odb
place: $(FLOW_DIR)/7_spares_reach.odb $(FLOW_DIR)/placed.png

# CONTENT STAMPS
# A stage waits on a stamp that holds the hash of its inputs and its command. The stamp is
# rewritten only when that hash changes, so a file saved again with the same content, or a
# fresh checkout, redoes nothing that is already built.
define content_stamp
	@mkdir -p $(dir $@) $(LOGS)
	@{ echo '$(2)'; sha256sum $(1) < /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage name, $(2) inputs, $(3) command
define stage
$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2),$(3))
endef

# SYNTHESIS
$(eval $(call stage,synth,$(RTL_FILES) tools/synth.tcl constraints/fre_func.sdc,$(SYNTHESIS_COMMAND)))
$(NETLIST): $(STAMPS)/synth.sum
	$(if $(RTL_FILES),,$(error no RTL found; set RTL_FILES))
	$(call run_synthesis,$(dir $@),constraints/fre_func.sdc,$(RTL_FILES),$(LOGS)/synth.log)
	@cat $(dir $@)cells_by_unit.rpt

# FLOORPLAN
$(eval $(call stage,measure,$(NETLIST) flow/measure.tcl flow/regfile_slices.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/measure.json: $(STAMPS)/measure.sum
	$(call run_layout,flow/measure.tcl,$(LOGS)/measure.log)

$(eval $(call stage,plan,$(FLOW_DIR)/measure.json flow/floorplan.py flow/settings.tcl,python3))
$(FLOW_DIR)/floorplan_plan.tcl: $(STAMPS)/plan.sum
	python3 flow/floorplan.py $(FLOW_DIR)/measure.json flow/settings.tcl $(FLOW_DIR)/floorplan.json $@

$(FLOW_DIR)/floorplan.json: $(FLOW_DIR)/floorplan_plan.tcl ;

$(eval $(call stage,floorplan,$(NETLIST) $(FLOW_DIR)/floorplan_plan.tcl flow/floorplan.tcl flow/regfile_slices.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(eval $(call stage,pin_plan,$(FLOW_DIR)/1_floorplan.odb flow/pins.py flow/settings.tcl,python3))
$(FLOW_DIR)/pins.tcl: $(STAMPS)/pin_plan.sum
	python3 flow/pins.py $(FLOW_DIR)/1_floorplan.def flow/settings.tcl $@

$(eval $(call stage,pins,$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/pins.tcl flow/place_pins.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/2_pins.odb: $(STAMPS)/pins.sum
	$(call run_layout,flow/place_pins.tcl,$(LOGS)/2_pins.log)

$(eval $(call stage,grid,$(FLOW_DIR)/2_pins.odb flow/grid.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/3_grid.odb: $(STAMPS)/grid.sum
	$(call run_layout,flow/grid.tcl,$(LOGS)/3_grid.log)

$(eval $(call stage,scan_swap,$(FLOW_DIR)/3_grid.odb flow/scan_swap.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/4_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_layout,flow/scan_swap.tcl,$(LOGS)/4_scan_swap.log)

# SPARE CELLS
# The grid is planned on release 1.5's placement and inserted before global placement. The
# top-up after global placement adds the groups that the placed cells still need, and the reach
# top-up after repair adds those that repair's moves call for. The last writes the record and
# plan of every group (spares.tsv, spares_plan.json) that the checks read.
$(eval $(call stage,spares_grid,$(FLOW_DIR)/floorplan.json flow/spares.py flow/spare_reference.json flow/settings.tcl,python3))
$(FLOW_DIR)/spares_grid.tcl: $(STAMPS)/spares_grid.sum
	python3 flow/spares.py $(FLOW_DIR)/floorplan.json flow/settings.tcl flow/spare_reference.json \
	    $(FLOW_DIR)/spares_grid.json $@

$(eval $(call stage,spares,$(FLOW_DIR)/4_scan_swap.odb $(FLOW_DIR)/spares_grid.tcl flow/spares.tcl flow/spare_groups.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/4_spares.odb: $(STAMPS)/spares.sum
	$(call run_layout,flow/spares.tcl,$(LOGS)/4_spares.log)
	@grep "^spares:" $(LOGS)/4_spares.log

# PLACEMENT
$(eval $(call stage,global_place,$(FLOW_DIR)/4_spares.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call run_layout,flow/global_place.tcl,$(LOGS)/5_global_place.log)

$(eval $(call stage,spares_legalize,$(FLOW_DIR)/5_global_place.odb flow/spares_legalize.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/5_legalized.odb: $(STAMPS)/spares_legalize.sum
	$(call run_layout,flow/spares_legalize.tcl,$(LOGS)/5_legalized.log)

$(eval $(call stage,spares_topup_plan,$(FLOW_DIR)/5_legalized.odb flow/spares_topup.py flow/spares.py scripts/check_spares.py flow/spare_reference.json flow/settings.tcl,python3))
$(FLOW_DIR)/spares_topup_plan.tcl: $(STAMPS)/spares_topup_plan.sum
	python3 flow/spares_topup.py $(FLOW_DIR)/5_legalized.def $(FLOW_DIR)/floorplan.json flow/settings.tcl \
	    flow/spare_reference.json $(FLOW_DIR)/spares_grid.json $(FLOW_DIR)/spares_topup.json $@ $(SPARE_LEFS)

$(FLOW_DIR)/spares_topup.json: $(FLOW_DIR)/spares_topup_plan.tcl ;

$(eval $(call stage,spares_topup,$(FLOW_DIR)/5_legalized.odb $(FLOW_DIR)/spares_topup_plan.tcl flow/spares_topup.tcl flow/spare_groups.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/5_spares_topup.odb: $(STAMPS)/spares_topup.sum
	$(call run_layout,flow/spares_topup.tcl,$(LOGS)/5_spares_topup.log)
	@grep "^spares:" $(LOGS)/5_spares_topup.log

$(eval $(call stage,scan_stitch,$(FLOW_DIR)/5_spares_topup.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run_layout,flow/scan_stitch.tcl,$(LOGS)/6_scan_stitch.log)

$(eval $(call stage,scan_enable,$(FLOW_DIR)/6_scan_stitch.odb flow/scan_enable_tree.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/6_scan_enable.odb: $(STAMPS)/scan_enable.sum
	$(call run_layout,flow/scan_enable_tree.tcl,$(LOGS)/6_scan_enable.log)
	@grep "^scan_en" $(LOGS)/6_scan_enable.log

# SITE_MOVE (an instance and a count of sites) moves one cell before repair, for spread runs.
SITE_MOVE ?=
export SITE_MOVE
$(eval $(call stage,detail_place,$(FLOW_DIR)/6_scan_enable.odb flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)$(if $(SITE_MOVE), SITE_MOVE=$(SITE_MOVE))))
$(FLOW_DIR)/7_placed.odb: $(STAMPS)/detail_place.sum
	$(call run_layout,flow/detail_place.tcl,$(LOGS)/7_placed.log)
	@grep -E "^(worst slack|wns|tns|Design area)" $(LOGS)/7_placed.log

# Clock gates go to their registers before the spare reach is measured, so that the last spare
# stage sees them where the clock tree starts.
$(eval $(call stage,clock_gates,$(FLOW_DIR)/7_placed.odb $(FLOW_DIR)/floorplan_plan.tcl flow/clock_gates.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/7_gates.odb: $(STAMPS)/clock_gates.sum
	$(call run_layout,flow/clock_gates.tcl,$(LOGS)/7_gates.log)
	@grep "^clock gates:" $(LOGS)/7_gates.log || true

# A wider margin than the planner's own makes it add groups on a placement that needs none, to
# try the insertion, the scan splice and the checks on them.
SPARE_REACH_MARGIN ?= 10

$(eval $(call stage,spares_reach_plan,$(FLOW_DIR)/7_gates.odb $(FLOW_DIR)/spares_topup.json flow/spares_reach.py flow/spares.py scripts/check_spares.py scripts/check_floorplan.py flow/spare_reference.json flow/settings.tcl,python3 --margin $(SPARE_REACH_MARGIN)))
$(FLOW_DIR)/spares_reach_plan.tcl: $(STAMPS)/spares_reach_plan.sum
	python3 flow/spares_reach.py $(FLOW_DIR)/7_gates.def $(FLOW_DIR)/floorplan.json flow/settings.tcl \
	    flow/spare_reference.json $(FLOW_DIR)/spares_topup.json $(FLOW_DIR)/spares_plan.json $@ $(SPARE_LEFS) \
	    --margin $(SPARE_REACH_MARGIN)

$(eval $(call stage,spares_reach,$(FLOW_DIR)/7_gates.odb $(FLOW_DIR)/spares_reach_plan.tcl flow/spares_reach.tcl flow/spare_groups.tcl $(FLOW_COMMON),$(LAYOUT_COMMAND)))
$(FLOW_DIR)/7_spares_reach.odb: $(STAMPS)/spares_reach.sum
	$(call run_layout,flow/spares_reach.tcl,$(LOGS)/7_spares_reach.log)
	@grep "^spares:" $(LOGS)/7_spares_reach.log

$(eval $(call stage,picture,$(FLOW_DIR)/7_placed.odb flow/picture.tcl,openroad))
$(FLOW_DIR)/placed.png: $(STAMPS)/picture.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/7_placed.def PICTURE_PNG=$@ \
	    openroad -threads $(TOOL_THREADS) -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The global route estimate is not kept. It reports where the placement is short of tracks.
congestion: place
	$(call run_layout,flow/congestion.tcl,$(LOGS)/congestion.log)
	@$(call congestion_summary,$(LOGS)/congestion.log)

# CHECKS
# The fences are released with the clock gates' move, so the floorplan items are checked on the
# repaired placement. The spare check reads the last placed stage.
PLACE_CHECK_DEF = $(FLOW_DIR)/7_placed.def
FLOORPLAN_JSON = $(FLOW_DIR)/floorplan.json
FLOORPLAN_CHECK_OPTIONS =

place_check: place
	python3 scripts/check_floorplan.py $(PLACE_CHECK_DEF) $(FLOORPLAN_JSON) flow/settings.tcl $(FLOORPLAN_CHECK_OPTIONS)
	python3 scripts/check_regfile_distance.py $(PLACE_CHECK_DEF)

# The check must fail on the placed layout with pix_data[0] moved to the east end of the north
# edge, against an outline other than the fixed one and a budget below the design's, and with an
# edge-sampler cell moved into the channel between the macro columns.
floorplan_check_selftest: place
	sed '/^    - pix_data\[0\] + NET/,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 2100000 /' \
	    $(PLACE_CHECK_DEF) > $(FLOW_DIR)/moved_pin.def
	! cmp -s $(PLACE_CHECK_DEF) $(FLOW_DIR)/moved_pin.def
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/moved_pin.def $(FLOW_DIR)/floorplan.json flow/settings.tcl
	sed -e 's/^set die_width .*/set die_width 2301.6/' -e 's/^set synth_budget .*/set synth_budget 0.49/' \
	    flow/settings.tcl > $(FLOW_DIR)/shrunk_settings.tcl
	! python3 scripts/check_floorplan.py $(PLACE_CHECK_DEF) $(FLOW_DIR)/floorplan.json \
	    $(FLOW_DIR)/shrunk_settings.tcl > $(FLOW_DIR)/shrunk_outline.txt
	grep "^FAIL outline" $(FLOW_DIR)/shrunk_outline.txt
	grep "^FAIL utilization" $(FLOW_DIR)/shrunk_outline.txt
	awk '!moved && /^ *- u_edge\./ && /PLACED/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 1000000 800000 )"); moved = 1 } { print }' \
	    $(PLACE_CHECK_DEF) > $(FLOW_DIR)/channel_cell.def
	! cmp -s $(PLACE_CHECK_DEF) $(FLOW_DIR)/channel_cell.def
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/channel_cell.def $(FLOW_DIR)/floorplan.json flow/settings.tcl \
	    > $(FLOW_DIR)/channel_cell.txt
	grep "^FAIL channel .* 1 cells inside" $(FLOW_DIR)/channel_cell.txt
	grep "^FAIL edge region: .* 1 outside" $(FLOW_DIR)/channel_cell.txt

FORCE:
