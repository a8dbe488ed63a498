# Unit tests of the register-file derivative's heap bank on its patched RTL, and their bad inputs
RF_TESTS = build/rf_tests
RF_UNIT_SEEDS = 1 2 3
RF_UNIT_RTL = rosetown_pkg clock_gate bank_queue sift_engine regfile_128x64 heap_bank
RF_UNIT_FILES = $(RF_UNIT_RTL:%=$(RF_SRC)/rtl/%.sv) sim/cells/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv \
	tests/rf_engine_tb.sv

# The simulator's template filled in: $(call RF_SIM,TOP,FILE_LIST,PLUSARGS,LOG)
RF_SIM = $(subst {top},$(1),$(subst {files},$(2),$(subst {args},$(3),$(RTL_SIM)))) > $(4) 2>&1

.PHONY: rf-unit rf-unit-fails

rf-unit: rf-src
	@mkdir -p $(RF_TESTS)
	printf '%s\n' $(RF_UNIT_FILES) > $(RF_TESTS)/unit.f
	@status=0; \
	for seed in $(RF_UNIT_SEEDS); do \
		log=$(RF_TESTS)/unit_seed$$seed.log; \
		if $(call RF_SIM,rf_engine_tb,$(RF_TESTS)/unit.f,+case=all +seed=$$seed,$$log) \
				&& grep -q "^RF UNIT PASS all" $$log && ! grep -q "RF UNIT FAIL" $$log; then \
			echo "PASS rf unit seed $$seed: $$(grep -c 'matches the reference' $$log) drains match; see $$log"; \
		else \
			echo "FAIL rf unit seed $$seed: $$(grep -m1 'FAIL\|FATAL' $$log); see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# Bad inputs: (a) the register file model with word 9 read and written at one edge, (b) the engine with the drain of
# the level write's own buffer taken out of first place, so a sift-down's last step followed by a sift-up of another
# expert writes into a full buffer
rf-unit-fails: rf-src
	@mkdir -p $(RF_TESTS)
	printf '%s\n' sim/fakeregfile_128x64.sv tests/cases/rf_same_word.sv > $(RF_TESTS)/same_word.f
	! $(call RF_SIM,rf_same_word,$(RF_TESTS)/same_word.f,,$(RF_TESTS)/same_word.log)
	grep "word 9 read and written at one edge" $(RF_TESTS)/same_word.log
	! grep -q "CASE END" $(RF_TESTS)/same_word.log
	sed -e "s/if (level_write_at\[0\] && buffer_valid\[0\])/if (1'b0)/" \
		-e "s/end else if (level_write_at\[1\] && buffer_valid\[1\])/end else if (1'b0)/" \
		$(RF_SRC)/rtl/sift_engine.sv > $(RF_TESTS)/sift_engine_drain.sv
	test "$$(grep -c "if (1'b0)" $(RF_TESTS)/sift_engine_drain.sv)" = 2
	printf '%s\n' $(subst $(RF_SRC)/rtl/sift_engine.sv,$(RF_TESTS)/sift_engine_drain.sv,$(RF_UNIT_FILES)) \
		> $(RF_TESTS)/drain.f
	! $(call RF_SIM,rf_engine_tb,$(RF_TESTS)/drain.f,+case=all +seed=1,$(RF_TESTS)/drain.log)
	grep "write to level parity [01] lost" $(RF_TESTS)/drain.log
	@echo "PASS rf unit fails: both bad inputs stopped their runs with the expected message"

# Cycle figures of the plan's section "Register-file derivative": the workload run of the locked bench on release
# 1.1's RTL and on the derivative's, each with probes bound into the inversion and sift engines. The bench prints
# the batches; the probes print totals over its four batches.
RF_CYCLE_RUNS = $(RF_TESTS)/cycles

# $(call RF_CYCLE_RUN,NAME,DESIGN_JSON,PROBE_FILES)
RF_CYCLE_RUN = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design["bench"]["files"] = sys.argv[3:] + design["bench"]["files"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(2) $(RF_CYCLE_RUNS)/$(1).json $(3) && \
	python3 scripts/bench_run.py $(RF_CYCLE_RUNS)/$(1).json $(RF_CYCLE_RUNS) $(1) +test=workload +seed=1 && \
	grep -h "^batch . done\|^FIGURE\|^CYCLES" $(RF_CYCLE_RUNS)/$(1).log

rf-cycles: rf-src $(ECO1_SRC)/design.json
	@mkdir -p $(RF_CYCLE_RUNS)
	$(call RF_CYCLE_RUN,release_1_1,$(ECO1_SRC)/design.json,tests/cycle_probe.sv) | tee $(RF_CYCLE_RUNS)/release_1_1.txt
	$(call RF_CYCLE_RUN,derivative,$(RF_SRC)/design.json,tests/cycle_probe.sv tests/cycle_probe_rf.sv) \
		| tee $(RF_CYCLE_RUNS)/derivative.txt
