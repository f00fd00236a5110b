# ECO ON THE RELEASE'S ROUTED DATABASE
# make ECO=NAME eco_inputs runs the ECO whose patches, patched design description and frozen
# except list are in eco/NAME/. With no ECO every target stops with a message.
ECO ?=
ECO_FOLDER ?= eco/$(ECO)
ECO_TARGETS := eco_source eco_synth eco_set eco_cones eco_taps eco_taps_selftest eco_edit eco_new_paths eco_spare_selftest eco_layout_inputs eco_own_checks eco_route eco_finish eco_gds eco_views \
    eco_checks eco_except_check eco_except_write eco_fingerprint eco_picture eco_inputs eco_selftests \
    eco_except_check_selftest eco_set_selftest eco_equiv_selftest eco_scan_selftest

.PHONY: $(ECO_TARGETS)

include eco/fingerprint.mk

ifeq ($(ECO),)
$(ECO_TARGETS):
	@echo "no ECO given: run make ECO=NAME $@, with the ECO's patches in eco/NAME/"; exit 1
else ifeq ($(wildcard $(ECO_FOLDER)/*.patch),)
$(ECO_TARGETS):
	@echo "$(ECO_FOLDER)/ is missing or holds no patch"; exit 1
else

# SETTINGS
# eco/NAME/settings.mk sets ECO_NEW_REGISTERS, a pattern of the registers that only the patched
# RTL has, and ECO_METAL_ONLY=1 for a change in metal alone. An ECO whose folder holds its own
# edit.tcl and taps.toml is edited by hand on proved taps, and the copied cones are not used.
-include $(ECO_FOLDER)/settings.mk
ECO_METAL_ONLY ?= 0
ECO_DIR ?= build/$(ECO)
ECO_SOURCE := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard $(ECO_FOLDER)/*.patch))
ECO_PRISTINE := rtl model tb tests/cases design.json
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_EXCEPT := $(ECO_FOLDER)/frozen.toml
ECO_LAYOUT_ENV := ECO_NAME=$(ECO) ECO_DIR=$(ECO_DIR) ECO_METAL_ONLY=$(ECO_METAL_ONLY)

# The release's own database and GDS, fixed when make starts, so that the check runs below,
# which point FLOW_DIR at the ECO, still read the release.
ECO_START := $(FLOW_DIR)/route/final.odb
ECO_BASE_GDS := $(FLOW_DIR)/final/fre_top.gds
ECO_BASE_FINGERPRINT := $(FLOW_DIR)/final/fre_top_fingerprint.txt
ECO_FLOORPLAN := $(FLOW_DIR)/floorplan.json

# The stamps live in the ECO's folder and carry an eco_ prefix, apart from the flow stages' own
# stamps that the check runs write there.
define eco_stage
$(ECO_STAMPS)/eco_$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2),$(3))
endef

$(ECO_START):
	@echo "no base database $@: the ECO starts from the release's routed layout"; exit 1

# PATCHED SOURCES
# The frozen sources are copied and every patch must apply cleanly, with no fuzz and no
# offset, or the copy is removed and make stops.
eco_source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(shell find $(ECO_PRISTINE) -type f)
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        > $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SOURCE); echo "$$patch does not apply"; exit 1; }; \
	    ! grep -q "offset\|fuzz" $(ECO_DIR)/patch.log \
	        || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SOURCE); echo "$$patch applies only with an offset"; exit 1; }; \
	done
	find $(ECO_SOURCE) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis script and constraints, unchanged. The file list is read by the shell,
# because the copy can be newer than make's view of the folder.
ECO_NETLIST := $(ECO_DIR)/synth/fre_top.v
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_RTL_LIST = $$(LC_ALL=C ls $(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')

eco_synth: $(ECO_NETLIST)

$(eval $(call eco_stage,synth,$(ECO_SOURCE)/applied $(ECO_RTL) tools/synth.tcl constraints/fre_func.sdc,$(SYNTHESIS_COMMAND)))
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sum
	@mkdir -p $(ECO_DIR)/logs
	$(call run_synthesis,$(dir $@),constraints/fre_func.sdc,$(ECO_RTL_LIST),$(ECO_DIR)/logs/synth.log)
	@cat $(dir $@)cells_by_unit.rpt

# ECO SET
# Registers whose next state differs between the release's netlist and the patched one, found
# by the equivalence checker with the new registers cut into free inputs of both.
ECO_LIBERTY = $(shell python3 scripts/equiv_job.py liberty design.json)

eco_set: $(ECO_DIR)/eco_set/registers.txt

$(eval $(call eco_stage,set,$(ECO_NETLIST) $(NETLIST) eco/cut_registers.py $(ECO_SET_SCRIPT),$(ECO_NEW_REGISTERS)))
$(ECO_DIR)/eco_set/registers.txt: $(ECO_STAMPS)/eco_set.sum
	$(call find_eco_set,$(NETLIST),$(ECO_NETLIST),$(ECO_NEW_REGISTERS),$(ECO_DIR)/eco_set)

# CONES
eco_cones: $(ECO_DIR)/cones.tcl

$(eval $(call eco_stage,cones,$(ECO_DIR)/eco_set/registers.txt eco/cones.py,python3 $(ECO)))
$(ECO_DIR)/cones.tcl: $(ECO_STAMPS)/eco_cones.sum
	python3 eco/cones.py $(ECO_NETLIST) $(ECO_DIR)/eco_set/registers.txt $@ --prefix $(ECO) \
	    $(addprefix --lib ,$(ECO_LIBERTY))

# TAPS
# The nets that a hand-written edit taps, each proved to carry its signal of the release's RTL.
ECO_TAPS_DIR := $(ECO_DIR)/taps
ECO_TAPS := $(ECO_TAPS_DIR)/taps.tcl

eco_taps: $(ECO_TAPS)

$(eval $(call eco_stage,taps,$(ECO_FOLDER)/taps.toml eco/probes.py $(ECO_TAPS_SCRIPT) $(RTL_FILES) $(ROUTED_NETLIST),$(EQUIVALENCE_COMMAND)))
$(ECO_TAPS): $(ECO_STAMPS)/eco_taps.sum $(EQUIV_ROUTED_DIR)/in/routed.v $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages/ladder.txt
	$(call find_eco_taps,$(ECO_FOLDER)/taps.toml,$(ECO_TAPS_DIR))

# The proof must fail on a wrong tap. An ECO's own taps hold no known wrong one, so the self-test
# takes the fixture's taps in tests/eco/, on the release's routed netlist that the ECO taps.
eco_taps_selftest: $(ECO_TAPS) tap_proof_routed_selftest

# EDIT
# An ECO with its own edit.tcl is wired by hand on the proved taps; any other copies its cones.
ifneq ($(wildcard $(ECO_FOLDER)/edit.tcl),)
ECO_EDIT_SCRIPT := $(ECO_FOLDER)/edit.tcl
ECO_EDIT_INPUT := $(ECO_TAPS)
else
ECO_EDIT_SCRIPT := eco/edit.tcl
ECO_EDIT_INPUT := $(ECO_DIR)/cones.tcl
endif

eco_edit: $(ECO_DIR)/1_edit.odb

$(eval $(call eco_stage,edit,$(ECO_START) $(ECO_EDIT_INPUT) $(ECO_EDIT_SCRIPT) eco/session.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND) $(ECO_LAYOUT_ENV)))
$(ECO_DIR)/1_edit.odb: $(ECO_STAMPS)/eco_edit.sum
	@mkdir -p $(ECO_DIR)/logs
	ECO_START_DB=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_TAPS=$(ECO_TAPS) $(ECO_LAYOUT_ENV) \
	    $(call run_layout,$(ECO_EDIT_SCRIPT),$(ECO_DIR)/logs/1_edit.log)
	@grep -E "^added|^chain|^spares|^tap |beside| on spare_g" $(ECO_DIR)/logs/1_edit.log

# ROUTE
eco_route: $(ECO_DIR)/2_routed.odb

$(eval $(call eco_stage,route,$(ECO_DIR)/1_edit.odb eco/route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND) $(ECO_LAYOUT_ENV)))
$(ECO_DIR)/2_routed.odb: $(ECO_STAMPS)/eco_route.sum
	$(ECO_LAYOUT_ENV) $(call run_layout,eco/route.tcl,$(ECO_DIR)/logs/2_routed.log)
	@grep -E "DRT-0199|^worst slack|^tns" $(ECO_DIR)/logs/2_routed.log | tail -5

# FINISH
ECO_DEF := $(ECO_DIR)/route/final.def
ECO_GDS := $(ECO_DIR)/final/fre_top.gds

eco_finish: $(ECO_DEF)

$(eval $(call eco_stage,finish,$(ECO_DIR)/2_routed.odb eco/finish.tcl $(FLOW_COMMON) $(FLOW_SDC),$(LAYOUT_COMMAND) $(ECO_LAYOUT_ENV)))
$(ECO_DEF): $(ECO_STAMPS)/eco_finish.sum
	$(ECO_LAYOUT_ENV) $(call run_layout,eco/finish.tcl,$(ECO_DIR)/logs/3_finish.log)
	@grep -E "^worst slack|^tns|^Design area" $(ECO_DIR)/logs/3_finish.log

eco_gds: $(ECO_GDS)

$(eval $(call eco_stage,gds,$(ECO_DEF) flow/gds_merge.py,$(PYTHON_EXE) $(GDS_LEFS) $(GDS_CELLS)))
$(ECO_GDS): $(ECO_STAMPS)/eco_gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_DEF) $@ --top fre_top \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS))

# BASE LAYERS
# Every ECO records its GDS fingerprint. A metal-only one must also keep the release's base
# layers exactly. The release's GDS is read where it lies and is never rebuilt from here.
eco_fingerprint: $(ECO_GDS) scripts/gds_fingerprint.py
	$(PYTHON_EXE) scripts/gds_fingerprint.py print $(ECO_GDS) > $(ECO_DIR)/fingerprint.txt
	@cat $(ECO_DIR)/fingerprint.txt
ifeq ($(ECO_METAL_ONLY),1)
	@test -f $(ECO_BASE_FINGERPRINT) || { echo "no release fingerprint $(ECO_BASE_FINGERPRINT) to compare the base layers with"; exit 1; }
	$(PYTHON_EXE) scripts/gds_fingerprint.py compare $(ECO_BASE_FINGERPRINT) $(ECO_DIR)/fingerprint.txt \
	    | tee $(ECO_DIR)/fingerprint_compare.txt
	grep -q "^base $(ECO_RELEASE_BASE) " $(ECO_DIR)/fingerprint.txt \
	    || { echo "the base fingerprint differs from the release's recorded $(ECO_RELEASE_BASE)"; exit 1; }
	$(PYTHON_EXE) scripts/gds_fingerprint.py masks $(ECO_BASE_GDS) $(ECO_GDS) | tee $(ECO_DIR)/masks.txt
endif

# HAND-OFF VIEWS
# The views come from the ECO's database, by the release's own view stages and checks.
eco_views: $(ECO_GDS)
	$(MAKE) layout_views ECO= FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views VIEW_CHECK_DIR=$(ECO_DIR)/checks/views \
	    -o $(ECO_DEF) -o $(ECO_DIR)/route/final.v

# NEW PATHS
# Setup and hold of every path through the spares that the edit used, at both view corners in
# both modes.
ECO_NEW_PATHS := $(ECO_DIR)/new_paths.txt

eco_new_paths: $(ECO_NEW_PATHS)

$(ECO_NEW_PATHS): $(ECO_DIR)/checks/views/passed eco/new_paths.tcl
	rm -f $@
	for mode in func shift; do for corner in slow fast; do \
	    VIEWS_DIR=$(ECO_DIR)/views VIEW_CORNER=$$corner PATH_MODE=$$mode ECO_EDIT_REPORT=$(ECO_DIR)/edit.rpt \
	    PATH_REPORT=$(ECO_DIR)/new_paths_$${mode}_$$corner.txt sta -no_init -no_splash -threads 4 -exit eco/new_paths.tcl \
	        > $(ECO_DIR)/logs/new_paths_$${mode}_$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/logs/new_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(ECO_DIR)/new_paths_*.txt > $@.new
	! grep -q "untimed\| -[0-9]" $@.new || { grep "untimed\| -[0-9]" $@.new; echo "a new path is untimed or misses"; exit 1; }
	mv $@.new $@
	@cat $@

# FROZEN EXCEPTIONS
# The committed except list of the ECO's [frozen] table must name exactly what the edit removed
# and the clock sinks and leaves that it added.
eco_except_check: $(ECO_DEF)
	python3 eco/frozen_except.py $(ECO_DIR)/edit.rpt $(ECO_EXCEPT) --eco $(ECO)

eco_except_write: $(ECO_DEF)
	python3 eco/frozen_except.py $(ECO_DIR)/edit.rpt $(ECO_EXCEPT) --eco $(ECO) --write

# The check must fail on a list with one name added and, where the list has names, on one with
# the first taken out.
ECO_EXCEPT_BROKEN := $(ECO_DIR)/except_selftest.toml

eco_except_check_selftest: $(ECO_DEF)
	awk '{ print } /# BEGIN generated/ { print "    \"$(ECO)_selftest_cell\"," }' $(ECO_EXCEPT) > $(ECO_EXCEPT_BROKEN)
	! python3 eco/frozen_except.py $(ECO_DIR)/edit.rpt $(ECO_EXCEPT_BROKEN) --eco $(ECO)
	if grep -q '^    "' $(ECO_EXCEPT); then \
	    awk '!done && /^    "/ { done = 1; next } { print }' $(ECO_EXCEPT) > $(ECO_EXCEPT_BROKEN) && \
	    ! python3 eco/frozen_except.py $(ECO_DIR)/edit.rpt $(ECO_EXCEPT_BROKEN) --eco $(ECO); \
	fi

# Held to two rounds, the search must end without a set, which means something only where the
# proof itself took more.
eco_set_selftest: $(ECO_DIR)/eco_set/registers.txt
	test $$(grep -c '^round' $(ECO_DIR)/eco_set.log) -gt 2 \
	    || { echo "the register set was proved in 2 rounds or fewer, so a 2-round limit cannot fail it"; exit 1; }
	$(call find_eco_set_selftest,$(NETLIST),$(ECO_NETLIST),$(ECO_NEW_REGISTERS),$(ECO_DIR)/eco_set_selftest)

# CHECKS
# The release's own checks run in a make of their own, pointed at the ECO's routed layout and
# the patched RTL. The ECO has no placed layout, so the placement checks read its routed DEF
# against the release's floorplan record. Each -o keeps that make from rebuilding a flow stage
# inside the ECO's folder, or the placed netlist that only the placed proof reads.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_ROUTED_NETLIST := $(ECO_DIR)/route/final.v

# A metal-only ECO's spare check reads the release's spare record and holds the used spares to
# the edit's report.
ifeq ($(ECO_METAL_ONLY),1)
ECO_SPARE_CHECK = SPARE_FLOW_DIR=$(FLOW_DIR) SPARE_USED=$(ECO_DIR)/edit.rpt SPARE_CHECK_DIR=$(ECO_CHECK_DIR)/spares
endif

ECO_CHECKS = $(MAKE) --no-print-directory ECO= FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_LIST)" \
    DESIGN_JSON=$(ECO_DESIGN) CHECK_DIR=$(ECO_CHECK_DIR) SCORE_DIR=$(ECO_DIR)/score \
    SCORE_BENCH="$(addprefix $(ECO_SOURCE)/tb/,fre_cases_pkg.sv fre_score_tb.sv fre_score_probes.sv)" \
    XCHECK_BENCH="$(ECO_SOURCE)/tb/fre_cases_pkg.sv tests/xcheck/fre_xcheck_tb.sv" \
    PLACE_CHECK_DEF=$(ECO_DEF) FLOORPLAN_JSON=$(ECO_FLOORPLAN) FLOORPLAN_CHECK_OPTIONS=--routed \
    SCAN_NETLIST=$(ECO_ROUTED_NETLIST) $(ECO_SPARE_CHECK) \
    -o place -o $(ECO_DIR)/7_placed.odb -o $(ECO_DEF) \
    -o $(ECO_CHECK_DIR)/equiv/job.yaml -o $(ECO_CHECK_DIR)/equiv/in/placed.v

eco_checks: $(ECO_DEF) $(ECO_FLOORPLAN)
	$(ECO_CHECKS) signoff_checks

# SELF-TESTS
# They share the proof's reference and the scan trace with the checks, so they follow them.
eco_equiv_selftest eco_scan_selftest: eco_checks

# A used spare's pin on another net, a used spare left out of the report and a report line
# naming no spare must each fail the spare check.
eco_spare_selftest: eco_checks
	$(ECO_CHECKS) spare_check_used_selftest

# One AND gate of the routed ECO netlist becomes an OR gate, as in the release's self-test.
eco_equiv_selftest: $(ECO_DEF)
	$(ECO_CHECKS) equiv_routed_selftest

# Two neighbours on a chain that holds the ECO's flops trade scan inputs: two new flops where
# they follow each other, as at the end of a lengthened chain, or else a new flop (a spare of a
# metal-only ECO) and the flop before it.
ECO_SCAN_PAIR := $(ECO_CHECK_DIR)/scan/pair.order

eco_scan_selftest: $(ECO_DEF) eco/scan_pair.py
	$(ECO_CHECKS) $(ECO_CHECK_DIR)/scan/chains.args
	python3 eco/scan_pair.py $(ECO_CHECK_DIR)/scan/chains.order $(ECO_DIR)/edit.rpt $(ECO_SCAN_PAIR)
	$(ECO_CHECKS) SCAN_FAULT_CHAIN=$$(cut -d ' ' -f 1 $(ECO_SCAN_PAIR)) SCAN_FAULT_ORDER=$(ECO_SCAN_PAIR) scan_sim_selftest

# A hand-written metal-only edit removes nothing and adds nothing, so it has no except list and
# no register set to find: its taps' proof stands in their place.
ifneq ($(wildcard $(ECO_FOLDER)/edit.tcl),)
eco_selftests: eco_taps_selftest eco_equiv_selftest eco_scan_selftest eco_spare_selftest $(ECO_EXTRA_SELFTESTS)
ECO_INPUT_CHECKS := eco_checks eco_selftests eco_new_paths
else
eco_selftests: eco_except_check_selftest eco_set_selftest eco_equiv_selftest eco_scan_selftest
ECO_INPUT_CHECKS := eco_checks eco_except_check eco_selftests
endif

# Everything that the ECO's sign-off level reads, and the ECO's own checks, each built one after
# the other. The checks read only what the first part builds, so they may run beside the
# sign-off command.
.PHONY: eco_layout_inputs eco_own_checks
eco_layout_inputs:
	$(MAKE) -j 1 eco_synth eco_gds eco_fingerprint eco_views

eco_own_checks:
	$(MAKE) -j 1 $(ECO_INPUT_CHECKS)

eco_inputs: eco_layout_inputs
	$(MAKE) eco_own_checks

# The ECO's own tests of its patched bench, where it has them
-include $(ECO_FOLDER)/checks.mk

# PICTURE
# runs/NAME_cells.png, the new cells (or the spares taken) over u_regs, u_ctrl and the macros, and
# the nets rerouted against the release
ECO_MACRO_SIZES := RM_IHPSG13_1P_512x64_c2_bm_bist=784.48x191.34 RM_IHPSG13_1P_256x32_c2_bm_bist=416.64x118.78 \
    RM_IHPSG13_1P_256x16_c2_bm_bist=236.8x118.78

eco_picture: $(ECO_DEF) eco/picture.py
	awk 'NR == FNR { if ($$1 == "mapped_cell") used[$$3] = 1; next } !($$1 in used)' \
	    $(ECO_DIR)/edit.rpt $(ECO_DIR)/release_cells.txt > $(ECO_DIR)/unchanged_cells.txt
	python3 eco/picture.py $(ECO_DEF) $(ECO_DIR)/unchanged_cells.txt $(ECO_DIR)/cells.svg \
	    $(addprefix --macro-size ,$(ECO_MACRO_SIZES)) --start-def $(FLOW_DIR)/route/final.def
	convert $(ECO_DIR)/cells.svg -colors 64 runs/$(ECO)_cells.png

endif
