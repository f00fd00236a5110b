# SPARE CELLS
# An ECO's checks read the release's record and plan through SPARE_FLOW_DIR, and SPARE_USED
# names the edit's report of the spares that the ECO took.
SPARE_FLOW_DIR ?= $(FLOW_DIR)
SPARE_USED ?=
SPARE_CHECK_DIR ?= build/checks/spares
SPARE_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SPARE_LEFS := $(SPARE_LEF_DIR)/sg13g2_tech.lef $(SPARE_LEF_DIR)/sg13g2_stdcell.lef \
    $(foreach size,512x64 256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
SPARE_INPUTS := $(SPARE_FLOW_DIR)/spares.tsv $(SPARE_FLOW_DIR)/spares_plan.json flow/settings.tcl

SPARE_CHECK_OPTIONS :=

# $(1) DEF, $(2) edit report of the used spares, if any
spare_check_command = python3 scripts/check_spares.py $(1) $(SPARE_INPUTS) $(SPARE_LEFS) $(SPARE_CHECK_OPTIONS) \
    $(if $(2),--used $(2))

.PHONY: spare_check spare_check_routed spare_check_selftest spare_check_used_selftest

SPARE_PLACED = $(FLOW_DIR)/7_spares_reach

spare_check: $(SPARE_PLACED).odb scripts/check_spares.py
	$(call spare_check_command,$(SPARE_PLACED).def)

spare_check_routed: $(FLOW_DIR)/route/final.def $(SPARE_USED) scripts/check_spares.py
	$(call spare_check_command,$<,$(SPARE_USED))

# $(1) fault, $(2) item that the check must fail on
define spare_fault
	python3 tests/spares/break_def.py $(1) $(SPARE_PLACED).def $(SPARE_CHECK_DIR)/$(1).def \
	    --plan $(SPARE_FLOW_DIR)/spares_plan.json --settings flow/settings.tcl --lef $(SPARE_LEFS)
	! cmp -s $(SPARE_PLACED).def $(SPARE_CHECK_DIR)/$(1).def
	! $(call spare_check_command,$(SPARE_CHECK_DIR)/$(1).def) > $(SPARE_CHECK_DIR)/$(1).log
	grep "^FAIL $(2):" $(SPARE_CHECK_DIR)/$(1).log
endef

# The check must fail on a spare moved by one site, a gate input moved onto a logic net, a
# spare flop taken off its chain, a group removed where the plan's reach then breaks and one
# where spare_reach or spare_dense_reach then breaks. It must also fail on one flop of the clk
# group that a register needs, on both of its flops (a register then beyond its flop bound) and
# on the layout without its pclk spare flops.
spare_check_selftest: $(SPARE_PLACED).odb scripts/check_spares.py tests/spares/break_def.py
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_fault,move,inserted)
	$(call spare_fault,input,ties)
	$(call spare_fault,chain,flops)
	$(call spare_fault,group,plan reach)
	$(call spare_fault,reach,reach)
	$(call spare_fault,flop,groups)
	$(call spare_fault,clk_flops,flop reach)
	$(call spare_fault,pclk_flops,flop reach)

# USED SPARES
SPARE_ROUTED_DEF = $(FLOW_DIR)/route/final.def
SPARE_USED_CHECK_DIR = $(SPARE_CHECK_DIR)/used

# $(1) fault, $(2) item that the check must fail on and name the planted fault in, $(3) file
# broken, $(4) DEF and $(5) report that the check then reads
define spare_used_fault
	python3 tests/spares/break_def.py $(1) $(3) $(SPARE_USED_CHECK_DIR)/$(1)$(suffix $(3)) \
	    --used $(SPARE_USED) --lef $(SPARE_LEFS) > $(SPARE_USED_CHECK_DIR)/$(1).txt
	! cmp -s $(3) $(SPARE_USED_CHECK_DIR)/$(1)$(suffix $(3))
	! $(call spare_check_command,$(4),$(5)) > $(SPARE_USED_CHECK_DIR)/$(1).log
	expect="$$(sed -n 's/^expect //p' $(SPARE_USED_CHECK_DIR)/$(1).txt)" && test -n "$$expect" \
	    && grep "^FAIL $(2):.*$$expect" $(SPARE_USED_CHECK_DIR)/$(1).log
endef

# On an ECO's routed layout the check must fail on a used spare's input moved onto another net,
# a report line naming a spare that the layout lacks and a used gate left out of the report.
spare_check_used_selftest: $(SPARE_ROUTED_DEF) $(SPARE_USED) scripts/check_spares.py tests/spares/break_def.py
	@test -n "$(SPARE_USED)" || { echo "SPARE_USED names no edit report of used spares"; exit 1; }
	@mkdir -p $(SPARE_USED_CHECK_DIR)
	$(call spare_used_fault,used_pin,used,$(SPARE_ROUTED_DEF),$(SPARE_USED_CHECK_DIR)/used_pin.def,$(SPARE_USED))
	$(call spare_used_fault,used_name,used,$(SPARE_USED),$(SPARE_ROUTED_DEF),$(SPARE_USED_CHECK_DIR)/used_name$(suffix $(SPARE_USED)))
	$(call spare_used_fault,used_drop,ties,$(SPARE_USED),$(SPARE_ROUTED_DEF),$(SPARE_USED_CHECK_DIR)/used_drop$(suffix $(SPARE_USED)))
