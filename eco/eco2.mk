# Functional ECO 2: the overrun's tail dropped and ID version 2, made in metal alone on the spare cells of the 1.0 GHz
# grade's revision B base (doc/plan.rst, section "Functional ECO 2")

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(SPARES_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_CONFIG = signoff/$(DESIGN)_eco2.toml
ECO2_SDC = $(ECO2_SRC)/constraints/rosetown_ecr.sdc

# Commands that read the constraints by their relative path run in the patched copy, so that they read its own
ECO2_IN_COPY = cd $(ECO2_SRC) && env OUT=$(CURDIR)/$(ECO2) LIB=$(CURDIR)/$(LIB) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS)

.PHONY: eco2-src eco2-synth eco2-function eco2-bench-fails

# Patched copy of the sources, constraints and flow scripts: the grade's, with ECO 2's patches after ECO 1's
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst flow/*.tcl flow/*.txt) \
		$(ECO2_PATCHES) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && \
	cp -r rtl tb constraints flow $(ECO2_SRC)/ && \
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done && \
	python3 eco/design_copy.py design.json $(ECO2_SRC) $(GRADE_PERIOD_NS) > $@ && \
	$(STAMP); }

# The patched bench on the grade's RTL, which must fail its overrun cases
ECO2_ON_GRADE = $(ECO2)/bench_on_grade

$(ECO2_ON_GRADE)/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst) $(GRADE_PATCHES) \
		$(wildcard eco/eco2_bench.patch) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(ECO2_ON_GRADE) && mkdir -p $(ECO2_ON_GRADE) && \
	cp -r rtl tb constraints flow $(ECO2_ON_GRADE)/ && \
	for patch in $(GRADE_PATCHES) $(wildcard eco/eco2_bench.patch); do \
		patch -s -d $(ECO2_ON_GRADE) -p1 < $$patch || exit 1; done && \
	python3 eco/design_copy.py design.json $(ECO2_ON_GRADE) $(GRADE_PERIOD_NS) > $@ && \
	$(STAMP); }

# Sign-off's function checks of the patched design, and the patched bench failing on the grade's RTL
eco2-function: $(ECO2_SRC)/design.json lib
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function -j $(SIGNOFF_JOBS)

eco2-bench-fails: $(ECO2_ON_GRADE)/design.json lib
	! signoff run $(ECO2_CONFIG) -D copy=bench_on_grade --only bench --out build/signoff/eco2_bench_on_grade \
		-j $(SIGNOFF_JOBS) > $(ECO2)/bench_on_grade.log 2>&1
	cat $(ECO2)/bench_on_grade.log
	grep -q "fail run/test=malformed" $(ECO2)/bench_on_grade.log
	grep -h "overrun" build/signoff/eco2_bench_on_grade/bench/*malformed*.log | head -20

# Synthesis of the patched RTL: the reference for equivalence, not the source of the layout
eco2-synth: $(ECO2)/synth.v

$(ECO2)/synth.v: $(ECO2_SRC)/design.json $(SYNTH_SCRIPT) tools/tools.mk $(LIB)/approved_cells.txt
	@mkdir -p $(ECO2)
	$(UNCHANGED) || { \
	{ ( $(ECO2_IN_COPY) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) $(CURDIR)/$(LIB) $(CURDIR)/$(ECO2) $(THREADS) \
		$(addprefix $(CURDIR)/$(ECO2_SRC)/,$(RTL_FILES)) ) > $(ECO2)/synth.log 2>&1 || { tail -20 $(ECO2)/synth.log; false; }; } && \
	$(CHECK_CELLS) $@ && \
	$(STAMP); }

# The ECO in metal alone on the routed database of the grade with spare cells. The base's hold buffer lists are
# carried over, so that the hold buffer check counts them.
$(ECO2)/final.odb: $(SPARES_LAYOUT)/final.odb $(ECO2_SRC)/design.json eco/eco2_layout.tcl $(PNR_HOOK_FILES) \
		$(LIB)/approved_cells.txt
	@mkdir -p $(ECO2)
	$(UNCHANGED) || { \
	cp $(SPARES_LAYOUT)/hold_buffers.txt $(SPARES_LAYOUT)/hold_buffers_route.txt $(SPARES_LAYOUT)/hold_buffers_eco.txt $(ECO2)/ && \
	{ ( $(ECO2_IN_COPY) ECO_START=$(CURDIR)/$(SPARES_LAYOUT)/final.odb ECO_OUT=$(CURDIR)/$(ECO2) \
		ECO_SDC=constraints/rosetown_ecr.sdc $(PNR_RUN) -log $(CURDIR)/$(ECO2)/eco2.log $(CURDIR)/eco/eco2_layout.tcl ) \
		> $(ECO2)/eco2.out 2>&1 || { tail -30 $(ECO2)/eco2.out; false; }; } && \
	grep '^ECO' $(ECO2)/eco2.out && \
	$(CHECK_CELLS) $(ECO2)/final.def $(ECO2)/final.v && \
	$(STAMP); }

$(ECO2)/final.def $(ECO2)/final.v: $(ECO2)/final.odb ;

$(ECO2)/final.gds: $(ECO2)/final.def scripts/merge_gds.py $(LIB)/approved_cells.txt
	$(UNCHANGED) || { \
	$(call MERGE_GDS,$(ECO2)/final.def,$@) && \
	$(STAMP); }

.PHONY: eco2
eco2: $(ECO2)/final.gds eco2-synth
