# The 1.0 GHz grade: the delivered design (release 1.0's RTL with functional ECO 1's patches) implemented anew from
# synthesis at a 1.0 ns core period, in the 850 MHz block's outline and pins (doc/plan.rst, section "1.0 GHz grade")
#
# The grade's sources are a patched copy in build/grade/src: the RTL, bench, constraints and flow scripts with ECO 1's
# patches and the grade's own, and links to every other file of the project. The flow's own rules run in that copy
# with OUT = build/grade, so each stage, stamp and check is the release's, reading the grade's constraints and
# settings. The copy's build folder is a link to this one, so the restricted views are shared.

GRADE = build/grade
GRADE_SRC = $(GRADE)/src
GRADE_PATCHES = $(ECO1_PATCHES) grade/grade_constraints.patch grade/grade_flow.patch
SPARES_PATCHES = $(GRADE_PATCHES) $(wildcard grade/spares_flow.patch)
GRADE_CONFIG = signoff/$(DESIGN)_1ghz.toml
GRADE_PERIOD_NS = 1.0
GRADE_LINKS = Makefile checks.mk gate_sim.mk tools scripts tests sim model eco grade compact rf signoff

GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SRC) OUT=$(GRADE)

.PHONY: grade grade-src grade-synth grade-place grade-route grade-baseline grade-function grade-flow grade-checks \
	grade-signoff grade-views grade-views-check grade-picture

grade: grade-src lib
	$(GRADE_MAKE) $(GRADE)/final.gds

grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
		$(GRADE_PATCHES) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && \
	cp -r rtl tb constraints flow $(GRADE_SRC)/ && \
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done && \
	for link in $(GRADE_LINKS); do ln -s $(CURDIR)/$$link $(GRADE_SRC)/$$link || exit 1; done && \
	ln -s ../.. $(GRADE_SRC)/build && \
	python3 eco/design_copy.py design.json $(GRADE_SRC) $(GRADE_PERIOD_NS) > $@ && \
	$(STAMP); }

# Stages for judging an attempt: synthesis, placement with its timing reports, global route
grade-synth: grade-src lib
	$(GRADE_MAKE) synth

grade-place: grade-src lib
	$(GRADE_MAKE) place

grade-route: grade-src lib
	$(GRADE_MAKE) $(GRADE)/5_1_global_route.odb

# Timing baseline: release 1.1's routed database against the grade's constraints, at each corner in both modes
# (run record "1.0 GHz baseline"). Sign-off times it on its own extraction first; each session then reads that
# extraction's SPEF and lists the failing endpoints, which grade/classify_paths.py groups into path classes.
GRADE_BASELINE = $(GRADE)/baseline
GRADE_BASELINE_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

grade-baseline: grade-src eco1
	@mkdir -p $(GRADE_BASELINE)
	status=0; \
	signoff run $(GRADE_CONFIG) -D layout=eco1 --only timing --out build/signoff/grade_baseline -j $(SIGNOFF_JOBS) \
		> $(GRADE_BASELINE)/signoff.log 2>&1; \
	cat $(GRADE_BASELINE)/signoff.log; \
	for run in $(GRADE_BASELINE_RUNS); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		( cd $(GRADE_SRC) && env BASE_DB=build/eco1/final.odb BASE_CORNER=$$corner SIGNOFF_MODE=$$mode BASE_NAMED=1 \
			BASE_REPORT=$(GRADE_BASELINE)/$$run.tsv BASE_SPEF=build/signoff/grade_baseline/parasitics/$$corner.spef \
			$(PNR_RUN) -log $(GRADE_BASELINE)/$$run.log grade/baseline_timing.tcl ) > $(GRADE_BASELINE)/$$run.out 2>&1 || status=1; \
		grep "^Baseline" $(GRADE_BASELINE)/$$run.out || status=1; \
	done; \
	python3 grade/classify_paths.py $(foreach run,$(GRADE_BASELINE_RUNS),$(GRADE_BASELINE)/$(run).tsv) \
		> $(GRADE_BASELINE)/classes.txt || status=1; \
	cat $(GRADE_BASELINE)/classes.txt; \
	exit $$status

# Own checks of the release on the grade's netlist and database, run in the copy so that they read its constraints
# and settings, each with its bad input; then the final netlist's equivalence with the grade's RTL. Every check runs,
# and the target fails if any of them failed.
GRADE_CHECKS = check-final-cells check-floorplan-final check-vt-share check-hold-buffers check-clock-tree scan-shift xprop
GRADE_CHECK_FAILS = check-vt-share-fails check-hold-buffers-fails check-clock-tree-fails scan-shift-fails xprop-fails
GRADE_EQUIV = $(GRADE)/final_equiv

grade-checks: grade
	status=0; \
	$(GRADE_MAKE) -k $(GRADE_CHECKS) $(GRADE_CHECK_FAILS) $(UNGATED_XPROP) DB=$(GRADE)/final.odb NETLIST=$(GRADE)/final.v \
		UNGATED=$(GRADE)/final.v || status=1; \
	$(MAKE) --no-print-directory grade-equiv || status=1; \
	exit $$status

.PHONY: grade-equiv
grade-equiv: grade
	rm -rf $(GRADE_EQUIV) && mkdir -p $(GRADE_EQUIV) && cp -r $(GRADE)/stages $(GRADE_EQUIV)/
	( cd $(GRADE_SRC) && env EQUIV_DB=build/grade/final.odb OUT=$(GRADE_EQUIV) \
		$(PNR_RUN) -log $(GRADE_EQUIV)/equiv_netlist.log scripts/equiv_netlist.tcl ) > $(GRADE_EQUIV)/equiv_netlist.out 2>&1
	$(EQUIV_RUN) $(GRADE_EQUIV) $(LIB) $(THREADS) $(addprefix $(GRADE_SRC)/,$(RTL_FILES)) > $(GRADE_EQUIV)/equiv.log 2>&1 || \
		{ tail -20 $(GRADE_EQUIV)/equiv.log; false; }
	tail -3 $(GRADE_EQUIV)/equiv.log

# Sign-off's function checks of the grade: the lock, its design description and the locked bench at 1.0 ns
grade-function: grade-src lib
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/grade_function -j $(SIGNOFF_JOBS)

# Full sign-off of the grade's routed design, then its own checks
grade-signoff: grade
	@mkdir -p build/signoff
	status=0; \
	signoff run $(GRADE_CONFIG) --out build/signoff/grade -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/grade.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory grade-checks 2>&1 | tee build/signoff/grade_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Hand-off views of the grade (GDS, netlist, abstract LEF, Liberty for func at SS, TT and FF and shift at SS, SPEF,
# SDC), each model in a session of its own, and their read-back, by the release's rules in the copy
grade-views: grade
	$(GRADE_MAKE) views-release

grade-views-check: grade-views
	$(GRADE_MAKE) views-check-release

grade-picture: grade
	$(GRADE_MAKE) picture

# What CI runs of the grade on every landing: sign-off's lock, design and bench checks (the locked bench at 1.0 ns),
# then the grade's synthesis, floorplan and global placement on eight threads and the early sign-off run on them
.PHONY: grade-ci grade-early
grade-ci: grade-src lib
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_ci -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory grade-early

grade-early: grade-src lib
	$(GRADE_MAKE) THREADS=8 $(GRADE)/3_2_global.odb
	signoff run $(GRADE_CONFIG) --early $(GRADE)/3_2_global.def --out $(GRADE)/early -j $(SIGNOFF_JOBS)
