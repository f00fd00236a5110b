# FINGERPRINT SELF-TESTS
# The base-layer compare must fail on a copy with one standard cell moved by a site, and pass on
# a copy with a Metal3 shape added and on a flattened one, from the files or from their printed
# fingerprints. The mask list must fail on the moved
# cell and name Metal3 alone for the added shape. The cases are two rows of the kit's
# cells, or a copy of FINGERPRINT_GDS (a block's GDS, say) where that is given.
FINGERPRINT_DIR ?= build/fingerprint
FINGERPRINT_GDS ?=
FINGERPRINT_CASES := $(FINGERPRINT_DIR)/cases

.PHONY: fingerprint_selftest fingerprint_metal_selftest

$(FINGERPRINT_CASES)/base.gds: eco/fingerprint_cases.py $(FINGERPRINT_GDS)
	$(PYTHON_EXE) eco/fingerprint_cases.py $(FINGERPRINT_CASES) $(if $(FINGERPRINT_GDS),--from $(FINGERPRINT_GDS))

fingerprint_selftest: $(FINGERPRINT_CASES)/base.gds scripts/gds_fingerprint.py
	! $(PYTHON_EXE) scripts/gds_fingerprint.py compare $< $(FINGERPRINT_CASES)/moved.gds \
	    > $(FINGERPRINT_DIR)/moved.txt 2>&1
	@grep -h "^FAIL base layers differ" $(FINGERPRINT_DIR)/moved.txt
	$(PYTHON_EXE) scripts/gds_fingerprint.py print $< > $(FINGERPRINT_DIR)/base_record.txt
	$(PYTHON_EXE) scripts/gds_fingerprint.py print $(FINGERPRINT_CASES)/moved.gds > $(FINGERPRINT_DIR)/moved_record.txt
	! $(PYTHON_EXE) scripts/gds_fingerprint.py compare $(FINGERPRINT_DIR)/base_record.txt \
	    $(FINGERPRINT_DIR)/moved_record.txt > $(FINGERPRINT_DIR)/moved_records.txt 2>&1
	@grep -h "^FAIL base layers differ" $(FINGERPRINT_DIR)/moved_records.txt
	! $(PYTHON_EXE) scripts/gds_fingerprint.py masks $< $(FINGERPRINT_CASES)/moved.gds \
	    > $(FINGERPRINT_DIR)/moved_masks.txt 2>&1
	@grep -h "^FAIL the cell instances differ\|^FAIL base layers differ in the wiring" $(FINGERPRINT_DIR)/moved_masks.txt

fingerprint_metal_selftest: $(FINGERPRINT_CASES)/base.gds scripts/gds_fingerprint.py
	$(PYTHON_EXE) scripts/gds_fingerprint.py compare $< $(FINGERPRINT_CASES)/metal3.gds
	$(PYTHON_EXE) scripts/gds_fingerprint.py print $< > $(FINGERPRINT_DIR)/base.txt
	$(PYTHON_EXE) scripts/gds_fingerprint.py compare $(FINGERPRINT_DIR)/base.txt $(FINGERPRINT_CASES)/metal3.gds
	! cmp -s $< $(FINGERPRINT_CASES)/metal3.gds
	$(PYTHON_EXE) scripts/gds_fingerprint.py masks $< $(FINGERPRINT_CASES)/metal3.gds > $(FINGERPRINT_DIR)/metal3_masks.txt
	@grep -h "^masks to make again: Metal3.drawing$$" $(FINGERPRINT_DIR)/metal3_masks.txt
	$(if $(FINGERPRINT_GDS),,$(PYTHON_EXE) scripts/gds_fingerprint.py compare $< $(FINGERPRINT_CASES)/flat.gds)

# RELEASE FINGERPRINT
# The next metal-only ECO compares its GDS with this one.
.PHONY: fingerprint
fingerprint: $(FINAL_GDS) scripts/gds_fingerprint.py
	$(PYTHON_EXE) scripts/gds_fingerprint.py print $< > $(FLOW_DIR)/final/fre_top_fingerprint.txt
	cat $(FLOW_DIR)/final/fre_top_fingerprint.txt
