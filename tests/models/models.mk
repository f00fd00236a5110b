# SRAM MODELS AGAINST THE KIT'S
# The own bench runs with the kit's SRAM models, and tests/models/fre_model_compare.sv binds a
# renamed copy of the own model beside each of them. Every run of design.json is compared, in
# Verilator and in the simulator. The simulator's runs are judged on the compare alone, because
# its resets run fails the bench with the kit's models too. The self-test gives the copy a read
# data bit inverted.
COMPARE_DIR ?= build/model_compare
COMPARE_MODELS := tb/models/sram_1p_model.sv $(wildcard tb/models/RM_IHPSG13_1P_*.sv)
COMPARE_BENCH := tb/fre_tb.sv tests/models/fre_model_compare.sv
COMPARE_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
COMPARE_JOBS := 4
COMPARE_VERILATOR_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -f tests/models/compare.f

.PHONY: model_compare model_compare_verilator model_compare_sim model_compare_selftest
.SECONDARY: $(COMPARE_DIR)/verilator/own_models.sv $(COMPARE_DIR)/sim/own_models.sv $(COMPARE_DIR)/selftest/own_models.sv

# Generated: the own models with every module renamed, so that they stand beside the kit's
rename_models = @mkdir -p $(dir $@) && sed -E 's/\b(sram_1p_model|RM_IHPSG13_1P_[0-9x]+_c2_bm_bist)\b/own_\1/g' $(COMPARE_MODELS) > $@

$(COMPARE_DIR)/%/own_models.sv: $(COMPARE_MODELS)
	$(rename_models)

$(COMPARE_DIR)/selftest/own_models.sv: $(COMPARE_MODELS)
	$(rename_models)
	grep -c -F "2'b01: read_data <= words[address];" $@
	sed -i "s/2'b01: read_data <= words\[address\];/2'b01: read_data <= words[address] ^ 1'b1;/" $@

$(COMPARE_DIR)/%/Vfre_tb: $(COMPARE_DIR)/%/own_models.sv $(RTL_FILES) $(COMPARE_BENCH) tests/models/compare.f
	$(COMPARE_VERILATOR_BUILD) --top fre_tb --Mdir $(dir $@) $(RTL_FILES) $(COMPARE_BENCH) $< \
	    > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

model_compare: model_compare_verilator model_compare_sim

model_compare_verilator: $(COMPARE_DIR)/verilator/Vfre_tb tests/models/compare_table.py
	rm -f $(COMPARE_DIR)/verilator/*.log
	echo $(COMPARE_RUNS) | tr ' ' '\n' | xargs -P $(COMPARE_JOBS) -I RUN sh -c \
	    'args=$$(echo RUN | tr @ " "); name=$$(echo RUN | tr -d + | tr @ ,); \
	     $< $$args $(PERIOD_ARG) > $(COMPARE_DIR)/verilator/$$name.log 2>&1; true'
	python3 tests/models/compare_table.py $(COMPARE_DIR)/verilator_cycles.txt $(COMPARE_DIR)/verilator/*.log

model_compare_sim: $(COMPARE_DIR)/sim/own_models.sv $(RTL_FILES) $(COMPARE_BENCH) tests/models/compare_table.py
	rm -f $(COMPARE_DIR)/sim/*.log
	echo $(COMPARE_RUNS) | tr ' ' '\n' | xargs -P $(COMPARE_JOBS) -I RUN sh -c \
	    'args=$$(echo RUN | tr @ " "); name=$$(echo RUN | tr -d + | tr @ ,); \
	     $(subst --threads $(CHECK_THREADS),--threads 1,$(SIMULATION_COMMAND)) -f tests/models/compare.f \
	         $(RTL_FILES) $(COMPARE_BENCH) $< --top fre_tb --seed 1 $(PERIOD_ARG) $$args \
	         > $(COMPARE_DIR)/sim/$$name.log 2>&1; true'
	python3 tests/models/compare_table.py --any-verdict $(COMPARE_DIR)/sim_cycles.txt $(COMPARE_DIR)/sim/*.log

# The copy with the inverted bit must fail the workload run on a difference, in both simulators.
model_compare_selftest: $(COMPARE_DIR)/selftest/Vfre_tb $(COMPARE_DIR)/selftest/own_models.sv tests/models/compare_table.py
	-$< +test=workload $(PERIOD_ARG) > $(COMPARE_DIR)/selftest/verilator.log 2>&1
	-$(SIMULATION_COMMAND) -f tests/models/compare.f $(RTL_FILES) $(COMPARE_BENCH) $(COMPARE_DIR)/selftest/own_models.sv \
	    --top fre_tb --seed 1 $(PERIOD_ARG) +test=workload > $(COMPARE_DIR)/selftest/sim.log 2>&1
	@for log in verilator sim; do \
	    ! python3 tests/models/compare_table.py $(COMPARE_DIR)/selftest/$$log.txt $(COMPARE_DIR)/selftest/$$log.log \
	        > $(COMPARE_DIR)/selftest/$$log.table || { echo "the changed model passed in $$log"; exit 1; }; \
	    grep -m 1 -E "MODEL COMPARE FAIL .*(differences|from the own model)" $(COMPARE_DIR)/selftest/$$log.table \
	        || { tail -5 $(COMPARE_DIR)/selftest/$$log.table; echo "no difference found in $$log"; exit 1; }; \
	done

# MODEL RULES
# Each break of the A_BIST_EN rule and of the access pin rule in tests/models/fre_model_rules_tb.sv
# must stop the model with its own message, and the legal sequence must raise none.
RULES_DIR := $(COMPARE_DIR)/rules
RULES_CASES := enable_with_men:between.the.A_CLK.edges men_after_cut:A_MEN.is.1 men_pulse_after_cut:A_MEN.changed.at \
    rise_off_edge:rose.at address_in_access:A_ADDR.changed.at data_after_access:A_DIN.changed.at \
    mask_with_enable:A_BM.changed.at
RULES_SIM = $(SIMULATION_COMMAND) -f tests/xcheck/kit.f tests/models/fre_model_rules_tb.sv --top fre_model_rules_tb --seed 1

.PHONY: model_rules_selftest

model_rules_selftest: tests/models/fre_model_rules_tb.sv $(COMPARE_MODELS)
	@mkdir -p $(RULES_DIR)
	$(RULES_SIM) +case=legal > $(RULES_DIR)/legal.log 2>&1 || { tail -5 $(RULES_DIR)/legal.log; exit 1; }
	@grep -q "RULES RUN legal done" $(RULES_DIR)/legal.log && ! grep -q "^ERROR" $(RULES_DIR)/legal.log \
	    || { tail -5 $(RULES_DIR)/legal.log; echo "the legal sequence broke the rule"; exit 1; }
	@for entry in $(RULES_CASES); do \
	    name=$${entry%%:*}; message=$${entry#*:}; \
	    ! $(RULES_SIM) +case=$$name > $(RULES_DIR)/$$name.log 2>&1 || { echo "$$name passed"; exit 1; }; \
	    grep -m 1 "^ERROR.*$$message" $(RULES_DIR)/$$name.log || { tail -5 $(RULES_DIR)/$$name.log; echo "$$name: no error '$$message'"; exit 1; }; \
	done
