# ECO TOOLING ON THE RELEASE'S LAYOUT
# The tap proof and the used-spares check are tested on the release's own layout with the
# fixtures here, so that no ECO level is needed. CI runs them on the placed layout, and the
# sign-off's checks on the routed one, which the next ECO starts from.
ECO_FIXTURE_DIR ?= $(CHECK_DIR)/eco_fixture
ECO_FIXTURE_TAPS := tests/eco/taps.toml
ECO_FIXTURE_SPARES := tests/eco/used_spares.toml

.PHONY: tap_proof_placed tap_proof_placed_selftest tap_proof_routed tap_proof_routed_selftest \
    spare_used_placed spare_used_placed_selftest spare_used_routed spare_used_routed_selftest

# $(1) layout, $(2) its netlist without the scan outputs, $(3) its netlist as written, $(4) its DEF,
# $(5) the stage output that brings the DEF
define eco_fixture
ECO_FIXTURE_$(1) := $(ECO_FIXTURE_DIR)/$(1)

# TAP PROOF
tap_proof_$(1): $$(ECO_FIXTURE_$(1))/taps/taps.tcl

$$(ECO_FIXTURE_$(1))/taps/taps.tcl tap_proof_$(1)_selftest: ECO_TAPS_NETLIST = $(2)
$$(ECO_FIXTURE_$(1))/taps/taps.tcl tap_proof_$(1)_selftest: ECO_TAPS_QUERY_NETLIST = $(3)

ECO_FIXTURE_$(1)_INPUTS := $(ECO_FIXTURE_TAPS) $(2) $(3) $$(EQUIV_INPUTS)/stages/ladder.txt eco/probes.py \
    $$(ECO_TAPS_SCRIPT) $$(RTL_FILES)

$$(ECO_FIXTURE_$(1))/taps/taps.tcl: $$(ECO_FIXTURE_$(1)_INPUTS)
	@mkdir -p $$(ECO_FIXTURE_$(1))
	$$(call find_eco_taps,$(ECO_FIXTURE_TAPS),$$(ECO_FIXTURE_$(1))/taps)

# The start tap asks for the inverse of its signal, which its one candidate cannot carry, so
# the first round ends the proof. The proof of the fixture itself must pass as well, and the two
# runs share nothing, so they may go side by side.
tap_proof_$(1)_selftest: $$(ECO_FIXTURE_$(1)_INPUTS)
	@mkdir -p $$(ECO_FIXTURE_$(1))
	awk 'BEGIN { RS = ""; ORS = "\n\n" } /name = "start"/ { sub(/rtl = "write_start"/, "rtl = \"!write_start\"") } { print }' \
	    $(ECO_FIXTURE_TAPS) > $$(ECO_FIXTURE_$(1))/taps_wrong.toml
	grep -q 'rtl = "!write_start"' $$(ECO_FIXTURE_$(1))/taps_wrong.toml
	! $$(call eco_taps_command,$$(ECO_FIXTURE_$(1))/taps_wrong.toml,$$(ECO_FIXTURE_$(1))/taps_wrong)
	@grep -h "no candidate carries the signal of tap start$$$$" $$(ECO_FIXTURE_$(1))/taps_wrong.log

# USED SPARES
# The fixture's spares are wired on a copy of the layout, which the check must pass with the
# report that the wiring writes.
$$(ECO_FIXTURE_$(1))/used.def: $(5) $(ECO_FIXTURE_SPARES) tests/eco/use_spares.py tests/spares/break_def.py \
    scripts/check_spares.py
	@mkdir -p $$(ECO_FIXTURE_$(1))
	python3 tests/eco/use_spares.py $(4) $(ECO_FIXTURE_SPARES) $$@ $$(ECO_FIXTURE_$(1))/edit.rpt --lef $$(SPARE_LEFS)

spare_used_$(1): $$(ECO_FIXTURE_$(1))/used.def
	$$(call spare_check_command,$$<,$$(ECO_FIXTURE_$(1))/edit.rpt) > $$(ECO_FIXTURE_$(1))/spares.log \
	    || { grep -v "^PASS\|^INFO" $$(ECO_FIXTURE_$(1))/spares.log; exit 1; }
	@grep -h "^PASS used:\|^PASSED" $$(ECO_FIXTURE_$(1))/spares.log

# The release's layout itself, with its spares all tied, must fail against the report.
spare_used_$(1)_selftest: spare_used_$(1)
	! $$(call spare_check_command,$(4),$$(ECO_FIXTURE_$(1))/edit.rpt) > $$(ECO_FIXTURE_$(1))/unwired.log
	grep "^FAIL used:.* [1-9][0-9]* with pins on a tie net" $$(ECO_FIXTURE_$(1))/unwired.log
	$$(MAKE) --no-print-directory spare_check_used_selftest SPARE_ROUTED_DEF=$$(ECO_FIXTURE_$(1))/used.def \
	    SPARE_USED=$$(ECO_FIXTURE_$(1))/edit.rpt SPARE_CHECK_DIR=$$(ECO_FIXTURE_$(1))/spares
endef

$(eval $(call eco_fixture,placed,$(EQUIV_INPUTS)/placed.v,$(PLACED_NETLIST),$(FLOW_DIR)/7_spares_reach.def,$(FLOW_DIR)/7_spares_reach.odb))
$(eval $(call eco_fixture,routed,$(EQUIV_ROUTED_DIR)/in/routed.v,$(ROUTED_NETLIST),$(FLOW_DIR)/route/final.def,$(FLOW_DIR)/route/final.def))
