# COMMANDS
# Every call of the synthesis and layout tools goes through these, so a change of tool stays here.
TOOL_THREADS := 8

SYNTHESIS_COMMAND = gatesyn tools/synth.tcl
LAYOUT_COMMAND = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# $(1) output folder, $(2) SDC, $(3) RTL files, $(4) log
run_synthesis = $(SYNTHESIS_COMMAND) $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(1) Tcl stage, $(2) log
run_layout = $(LAYOUT_COMMAND) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# $(1) log of the global route estimate
congestion_summary = grep -E "GRT-9012|GRT-0115" $(1) || true
