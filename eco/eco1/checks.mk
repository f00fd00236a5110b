# ECO 1 CHECKS
# The release's own checks run in a make of their own, pointed at the ECO's routed layout and
# the patched RTL. The ECO has no placed layout, so the placement checks read its routed DEF
# against the release's floorplan record. Each -o keeps that make from rebuilding a flow stage
# inside build/eco1, or the placed netlist that only the placed proof reads.
ECO1_CHECK_DIR := build/checks/eco1
ECO1_ROUTED_NETLIST := $(ECO1_DIR)/route/final.v
ECO1_FLOORPLAN := $(FLOW_DIR)/floorplan.json

ECO1_CHECKS = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_DIR) RTL_FILES='$(ECO1_RTL)' \
    DESIGN_JSON=eco/eco1/design.json CHECK_DIR=$(ECO1_CHECK_DIR) \
    PLACE_CHECK_DEF=$(ECO1_DEF) FLOORPLAN_JSON=$(ECO1_FLOORPLAN) FLOORPLAN_CHECK_OPTIONS=--routed \
    SCAN_NETLIST=$(ECO1_ROUTED_NETLIST) \
    -o place -o $(ECO1_DIR)/7_placed.odb -o $(ECO1_DEF) \
    -o $(ECO1_CHECK_DIR)/equiv/job.yaml -o $(ECO1_CHECK_DIR)/equiv/in/placed.v

.PHONY: eco1_checks eco1_equiv_selftest eco1_scan_selftest

eco1_checks: $(ECO1_DEF) $(ECO1_FLOORPLAN)
	$(if $(ECO1_RTL),,$(error no patched RTL in $(ECO1_SOURCE)/rtl))
	$(ECO1_CHECKS) signoff_checks

# SELF-TESTS
# They share the proof's reference and the scan trace with the checks, so they follow them.
eco1_equiv_selftest eco1_scan_selftest: eco1_checks

# One AND gate of the routed ECO netlist becomes an OR gate, as in the release's self-test.
eco1_equiv_selftest: $(ECO1_DEF)
	$(if $(ECO1_RTL),,$(error no patched RTL in $(ECO1_SOURCE)/rtl))
	$(ECO1_CHECKS) equiv_routed_selftest

# The last two flops of the lengthened chain, both added by the ECO, trade scan inputs.
ECO1_LONG_CHAIN := 4
ECO1_TAIL_ORDER := $(ECO1_CHECK_DIR)/scan/tail.order

eco1_scan_selftest: $(ECO1_DEF)
	$(ECO1_CHECKS) $(ECO1_CHECK_DIR)/scan/chains.args
	awk '$$1 == $(ECO1_LONG_CHAIN) { print $$1, $$(NF - 1), $$NF }' $(ECO1_CHECK_DIR)/scan/chains.order > $(ECO1_TAIL_ORDER)
	test $$(grep -o '$(ECO1_NEW_REGISTERS)' $(ECO1_TAIL_ORDER) | wc -l) -eq 2 \
	    || { cat $(ECO1_TAIL_ORDER); echo "chain $(ECO1_LONG_CHAIN) does not end on two new flops"; exit 1; }
	$(ECO1_CHECKS) SCAN_FAULT_CHAIN=$(ECO1_LONG_CHAIN) SCAN_FAULT_ORDER=$(ECO1_TAIL_ORDER) scan_sim_selftest
