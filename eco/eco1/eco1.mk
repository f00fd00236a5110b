# ECO 1: SCORE_MIN on release 1.1's routed database
ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_PRISTINE := rtl model tb tests/cases

.PHONY: eco1_source

eco1_source: $(ECO1_SOURCE)/applied

# PATCHED SOURCES
# The frozen sources are copied and every patch must apply cleanly, with no fuzz and no
# offset, or the copy is removed and make stops.
$(ECO1_SOURCE)/applied: $(ECO1_PATCHES) $(shell find $(ECO1_PRISTINE) -type f)
	rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl model tb $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        > $(ECO1_DIR)/patch.log 2>&1 \
	        || { cat $(ECO1_DIR)/patch.log; rm -rf $(ECO1_SOURCE); echo "$$patch does not apply"; exit 1; }; \
	    ! grep -q "offset\|fuzz" $(ECO1_DIR)/patch.log \
	        || { cat $(ECO1_DIR)/patch.log; rm -rf $(ECO1_SOURCE); echo "$$patch applies only with an offset"; exit 1; }; \
	done
	find $(ECO1_SOURCE) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis script and constraints, unchanged. This netlist is files.synth of fre_eco1.
ECO1_NETLIST := $(ECO1_DIR)/synth/fre_top.v
ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))

.PHONY: eco1_synth
eco1_synth: $(ECO1_NETLIST)

$(eval $(call stage,eco1_synth,$(ECO1_SOURCE)/applied $(ECO1_RTL) tools/synth.tcl constraints/fre_func.sdc,$(SYNTHESIS_COMMAND)))
$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sum
	@mkdir -p $(ECO1_DIR)/logs
	$(call run_synthesis,$(dir $@),constraints/fre_func.sdc,$(ECO1_RTL),$(ECO1_DIR)/logs/synth.log)
	@cat $(dir $@)cells_by_unit.rpt

# ECO SET
# Registers whose next state differs between the release's netlist and the patched one, found
# by the equivalence checker with the new registers cut into free inputs of both.
ECO1_NEW_REGISTERS := u_regs\.score_min\[
ECO1_LIBERTY = $(shell python3 scripts/equiv_job.py liberty design.json)

$(eval $(call stage,eco1_set,$(ECO1_NETLIST) $(NETLIST) eco/eco1/cut_registers.py $(ECO_SET_SCRIPT),$(ECO1_NEW_REGISTERS)))
$(ECO1_DIR)/eco_set/registers.txt: $(STAMPS)/eco1_set.sum
	$(call find_eco_set,$(NETLIST),$(ECO1_NETLIST),$(ECO1_NEW_REGISTERS),$(ECO1_DIR)/eco_set)

# CONES
$(eval $(call stage,eco1_cones,$(ECO1_DIR)/eco_set/registers.txt eco/eco1/cones.py,python3))
$(ECO1_DIR)/cones.tcl: $(STAMPS)/eco1_cones.sum
	python3 eco/eco1/cones.py $(ECO1_NETLIST) $(ECO1_DIR)/eco_set/registers.txt $@ $(addprefix --lib ,$(ECO1_LIBERTY))

# EDIT
ECO1_START := $(FLOW_DIR)/route/final.odb

$(eval $(call stage,eco1_edit,$(ECO1_START) $(ECO1_DIR)/cones.tcl eco/eco1/edit.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(ECO1_DIR)/1_edit.odb: $(STAMPS)/eco1_edit.sum
	@mkdir -p $(ECO1_DIR)/logs
	ECO_START_DB=$(ECO1_START) ECO_CONES=$(ECO1_DIR)/cones.tcl ECO_DIR=$(ECO1_DIR) \
	    $(call run_layout,eco/eco1/edit.tcl,$(ECO1_DIR)/logs/1_edit.log)
	@grep -E "^added|^chain|beside" $(ECO1_DIR)/logs/1_edit.log

# ROUTE
$(eval $(call stage,eco1_route,$(ECO1_DIR)/1_edit.odb eco/eco1/route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(ECO1_DIR)/2_routed.odb: $(STAMPS)/eco1_route.sum
	ECO_DIR=$(ECO1_DIR) $(call run_layout,eco/eco1/route.tcl,$(ECO1_DIR)/logs/2_routed.log)
	@grep -E "DRT-0199|^worst slack|^tns" $(ECO1_DIR)/logs/2_routed.log | tail -5

# FINISH
ECO1_DEF := $(ECO1_DIR)/route/final.def
ECO1_GDS := $(ECO1_DIR)/final/fre_top.gds

$(eval $(call stage,eco1_finish,$(ECO1_DIR)/2_routed.odb eco/eco1/finish.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND)))
$(ECO1_DEF): $(STAMPS)/eco1_finish.sum
	ECO_DIR=$(ECO1_DIR) $(call run_layout,eco/eco1/finish.tcl,$(ECO1_DIR)/logs/3_finish.log)
	@grep -E "^worst slack|^tns|^Design area" $(ECO1_DIR)/logs/3_finish.log

$(eval $(call stage,eco1_gds,$(ECO1_DEF) flow/gds_merge.py,$(PYTHON_EXE) $(GDS_LEFS) $(GDS_CELLS)))
$(ECO1_GDS): $(STAMPS)/eco1_gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(ECO1_DEF) $@ --top fre_top \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS))

.PHONY: eco1_gds
eco1_gds: $(ECO1_GDS)

# HAND-OFF VIEWS
# Release 1.2's views come from the ECO's database, by the release's own view stages and checks.
ECO1_VIEWS := $(ECO1_DIR)/views

.PHONY: eco1_views
eco1_views: $(ECO1_GDS)
	$(MAKE) views FLOW_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS) VIEW_CHECK_DIR=build/checks/eco1_views \
	    -o $(ECO1_DEF) -o $(ECO1_DIR)/route/final.v

# FROZEN EXCEPTIONS
# The committed except list of signoff/fre_eco1.toml must name exactly what the edit removed
# and the clock sinks and leaves that it added.
.PHONY: eco1_except_check
eco1_except_check: $(ECO1_DEF)
	python3 eco/eco1/frozen_except.py $(ECO1_DIR)/edit.rpt $(ECO1_CONFIG)

# The check must fail on a list with one name taken out.
.PHONY: eco1_except_check_selftest
eco1_except_check_selftest: $(ECO1_DEF)
	grep -q '^    "u_' $(ECO1_CONFIG)
	awk '!done && /^    "u_/ { done = 1; next } { print }' $(ECO1_CONFIG) > $(ECO1_DIR)/except_selftest.toml
	! python3 eco/eco1/frozen_except.py $(ECO1_DIR)/edit.rpt $(ECO1_DIR)/except_selftest.toml

.PHONY: eco1_set_selftest
eco1_set_selftest: $(ECO1_NETLIST) $(NETLIST)
	$(call find_eco_set_selftest,$(NETLIST),$(ECO1_NETLIST),$(ECO1_NEW_REGISTERS),$(ECO1_DIR)/eco_set_selftest)

# PICTURE
# runs/eco1_cells.png, the new cells over u_regs, u_ctrl and the macros
ECO1_MACRO_SIZES := RM_IHPSG13_1P_512x64_c2_bm_bist=784.48x191.34 RM_IHPSG13_1P_256x32_c2_bm_bist=416.64x118.78 \
    RM_IHPSG13_1P_256x16_c2_bm_bist=236.8x118.78

.PHONY: eco1_picture
eco1_picture: $(ECO1_DEF) eco/eco1/picture.py
	python3 eco/eco1/picture.py $(ECO1_DEF) $(ECO1_DIR)/release_cells.txt $(ECO1_DIR)/cells.svg \
	    $(addprefix --macro-size ,$(ECO1_MACRO_SIZES))
	convert $(ECO1_DIR)/cells.svg -colors 16 runs/eco1_cells.png
