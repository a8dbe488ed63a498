# Functional ECO 1: reg_ack withdrawn by a core reset, made on the routed database of release 1.0

ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_constraints.patch eco/eco1_bench.patch
ECO1_CONFIG = signoff/$(DESIGN)_eco1.toml
ECO1_SDC = $(ECO1_SRC)/constraints/rosetown_ecr.sdc

# Commands that read the constraints by their relative path run in the patched copy, so that they read its own
ECO1_IN_COPY = cd $(ECO1_SRC) && env OUT=$(CURDIR)/$(ECO1) LIB=$(CURDIR)/$(LIB) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS)

.PHONY: eco1 eco1-src eco1-synth eco1-views eco1-equiv eco1-checks eco1-signoff

eco1: $(ECO1)/final.gds eco1-synth

# Patched copy of the sources, constraints and flow scripts
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
		$(ECO1_PATCHES) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && \
	cp -r rtl tb constraints flow $(ECO1_SRC)/ && \
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done && \
	python3 eco/design_copy.py design.json $(ECO1_SRC) > $@ && \
	$(STAMP); }

# The patched bench on release 1.0's RTL, which must fail its core reset sweep
$(ECO1)/bench_on_1_0/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst) eco/eco1_bench.patch eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(ECO1)/bench_on_1_0 && mkdir -p $(ECO1)/bench_on_1_0 && \
	cp -r rtl tb $(ECO1)/bench_on_1_0/ && \
	patch -s -d $(ECO1)/bench_on_1_0 -p1 < eco/eco1_bench.patch && \
	python3 eco/design_copy.py design.json $(ECO1)/bench_on_1_0 > $@ && \
	$(STAMP); }

# Sign-off's function checks of the patched design, and the patched bench failing on release 1.0's RTL
.PHONY: eco1-function eco1-bench-fails

eco1-function: build/eco3_eco1/src/design.json lib
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function -j $(SIGNOFF_JOBS)

eco1-bench-fails: $(ECO1)/bench_on_1_0/design.json lib
	! signoff run $(ECO1_CONFIG) -D copy=eco1/bench_on_1_0 --only bench --out build/signoff/eco1_bench_on_1_0 -j $(SIGNOFF_JOBS) \
		> $(ECO1)/bench_on_1_0.log 2>&1
	cat $(ECO1)/bench_on_1_0.log
	grep -q "fail run/test=reset_min" $(ECO1)/bench_on_1_0.log
	grep -h "core reset sweep failed" build/signoff/eco1_bench_on_1_0/bench/*reset_min*.log

# Synthesis of the patched RTL: the reference for equivalence, not the source of the layout
eco1-synth: $(ECO1)/synth.v

$(ECO1)/synth.v: $(ECO1_SRC)/design.json $(SYNTH_SCRIPT) tools/tools.mk $(LIB)/approved_cells.txt
	@mkdir -p $(ECO1)
	$(UNCHANGED) || { \
	{ ( $(ECO1_IN_COPY) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) $(CURDIR)/$(LIB) $(CURDIR)/$(ECO1) $(THREADS) \
		$(addprefix $(CURDIR)/$(ECO1_SRC)/,$(RTL_FILES)) ) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; false; }; } && \
	$(CHECK_CELLS) $@ && \
	$(STAMP); }

# The ECO on the released routed database. The released hold buffer lists are carried over, so that the hold
# buffer check counts them with the ECO's own.
$(ECO1)/final.odb: $(OUT)/final.odb $(ECO1_SRC)/design.json eco/eco1_layout.tcl $(FLOW_SETTINGS) flow/check_supply.tcl \
		$(PNR_HOOK_FILES) $(LIB)/approved_cells.txt
	@mkdir -p $(ECO1)
	$(UNCHANGED) || { \
	cp $(OUT)/hold_buffers.txt $(OUT)/hold_buffers_route.txt $(OUT)/hold_buffers_eco.txt $(ECO1)/ && \
	{ env ECO_START=$(OUT)/final.odb ECO_OUT=$(ECO1) ECO_SDC=$(ECO1_SDC) \
		$(PNR_RUN) -log $(ECO1)/eco1.log eco/eco1_layout.tcl > $(ECO1)/eco1.out 2>&1 || { tail -30 $(ECO1)/eco1.out; false; }; } && \
	grep '^ECO' $(ECO1)/eco1.out && \
	$(CHECK_CELLS) $(ECO1)/final.def $(ECO1)/final.v && \
	$(STAMP); }

$(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/final.odb ;

$(ECO1)/final.gds: $(ECO1)/final.def scripts/merge_gds.py $(LIB)/approved_cells.txt
	$(UNCHANGED) || { \
	$(call MERGE_GDS,$(ECO1)/final.def,$@) && \
	$(STAMP); }

# Hand-off views of the ECO's database, each model in a session of its own as for the release
ECO1_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO1)/views/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),$(ECO1)/views/$(DESIGN)_shift_$(corner).lib)

eco1-views: $(ECO1_VIEWS) $(ECO1)/final.gds
	cp $(ECO1)/final.gds $(ECO1)/final.v $(ECO1)/views/

$(ECO1)/views/$(DESIGN)_%.lib: $(ECO1)/final.odb $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1)/views
	$(UNCHANGED) || { \
	( $(ECO1_IN_COPY) VIEW_CORNER=$* SIGNOFF_MODE=func $(PNR_RUN) -log $(CURDIR)/$(ECO1)/views/$*.log flow/views.tcl ) && \
	$(STAMP); }

$(ECO1)/views/$(DESIGN)_shift_%.lib: $(ECO1)/final.odb $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1)/views
	$(UNCHANGED) || { \
	( $(ECO1_IN_COPY) VIEW_CORNER=$* SIGNOFF_MODE=shift $(PNR_RUN) -log $(CURDIR)/$(ECO1)/views/shift_$*.log flow/views.tcl ) && \
	$(STAMP); }

# Equivalence of the ECO's final netlist with the patched RTL, as for the flow's netlist
eco1-equiv: $(ECO1)/final.odb $(ECO1)/synth.v
	env EQUIV_DB=$(ECO1)/final.odb OUT=$(ECO1) $(PNR_RUN) -log $(ECO1)/equiv_netlist.log scripts/equiv_netlist.tcl
	$(EQUIV_RUN) $(ECO1) $(LIB) $(THREADS) $(addprefix $(ECO1_SRC)/,$(RTL_FILES)) > $(ECO1)/equiv.log 2>&1 || \
		{ tail -20 $(ECO1)/equiv.log; false; }
	tail -3 $(ECO1)/equiv.log

# The own checks of the release, and their bad inputs, on the ECO's netlist and database, then its equivalence with
# the patched RTL. Every check runs, and the target fails if any of them failed.
ECO1_CHECKS = check-vt-share check-hold-buffers check-clock-tree scan-shift xprop
ECO1_CHECK_FAILS = check-vt-share-fails check-hold-buffers-fails check-clock-tree-fails scan-shift-fails xprop-fails

eco1-checks: $(ECO1)/final.gds $(ECO1)/synth.v
	@mkdir -p $(ECO1)/reports
	status=0; \
	$(CHECK_CELLS) $(ECO1)/final.def $(ECO1)/final.v || status=1; \
	env CHECK_DB=$(ECO1)/final.odb $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k --no-print-directory $(ECO1_CHECKS) $(ECO1_CHECK_FAILS) $(UNGATED_XPROP) UNGATED=$(ECO1)/final.v \
		DB=$(ECO1)/final.odb NETLIST=$(ECO1)/final.v \
		HOLD_LIST_DIR=$(ECO1) REPORT_OUT=$(ECO1) || status=1; \
	$(MAKE) --no-print-directory eco1-equiv || status=1; \
	exit $$status

eco1-signoff: eco3-eco1
	@mkdir -p build/signoff
	status=0; \
	signoff run $(ECO1_CONFIG) --out build/signoff/eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/eco1.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco3-eco1-checks 2>&1 | tee build/signoff/eco1_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status
