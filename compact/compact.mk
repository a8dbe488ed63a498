# The compact outline: release 1.1's function (release 1.0's RTL with functional ECO 1's patches) laid out again at
# 850 MHz in a smaller outline, at 65% starting utilization, with spare cells (doc/plan.rst, section "Compact
# outline").
#
# Its sources are a patched copy in build/compact/src: the RTL, bench, constraints and flow scripts with ECO 1's
# patches and the outline's own flow patch, and links to every other file of the project. The flow's own rules run in
# that copy with OUT = build/compact and SPARES=1, so each stage, stamp and check is the release's, reading the
# copy's settings. The earlier layouts keep their own copies and rebuild as before.

COMPACT = build/compact
COMPACT_SRC = $(COMPACT)/src
COMPACT_PATCHES = $(ECO1_PATCHES) compact/compact_flow.patch
COMPACT_CONFIG = signoff/$(DESIGN)_compact.toml
COMPACT_LINKS = Makefile checks.mk gate_sim.mk tools scripts tests sim model eco grade compact rf signoff

COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_SRC) OUT=$(COMPACT) SPARES=1

.PHONY: compact compact-src compact-synth compact-global compact-place compact-route compact-checks compact-equiv \
	compact-function compact-signoff compact-views compact-views-check compact-picture compact-ci compact-early \
	compact-floorplan-fails signoff-run-compact

compact: compact-src lib
	$(COMPACT_MAKE) $(COMPACT)/final.gds

compact-src: $(COMPACT_SRC)/design.json

$(COMPACT_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
		$(COMPACT_PATCHES) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) && \
	cp -r rtl tb constraints flow $(COMPACT_SRC)/ && \
	for patch in $(COMPACT_PATCHES); do patch -s -d $(COMPACT_SRC) -p1 < $$patch || exit 1; done && \
	for link in $(COMPACT_LINKS); do ln -s $(CURDIR)/$$link $(COMPACT_SRC)/$$link || exit 1; done && \
	ln -s ../.. $(COMPACT_SRC)/build && \
	python3 eco/design_copy.py design.json $(COMPACT_SRC) > $@ && \
	$(STAMP); }

# Stages for judging an attempt: synthesis, global placement, placement with its timing reports, global route
compact-synth: compact-src lib
	$(COMPACT_MAKE) synth

compact-global: compact-src lib
	$(COMPACT_MAKE) $(COMPACT)/3_2_global.odb

compact-place: compact-src lib
	$(COMPACT_MAKE) place

compact-route: compact-src lib
	$(COMPACT_MAKE) $(COMPACT)/5_1_global_route.odb

# Own checks of the release on the derivative's netlist and database, in its copy, each with its bad input, and the
# final netlist's equivalence with release 1.1's RTL. Every check runs, and the target fails if any of them failed.
COMPACT_CHECKS = check-final-cells check-floorplan-final check-vt-share check-hold-buffers check-clock-tree scan-shift \
	xprop check-spares
COMPACT_CHECK_FAILS = check-vt-share-fails check-hold-buffers-fails check-clock-tree-fails scan-shift-fails xprop-fails \
	check-spares-fails
COMPACT_EQUIV = $(COMPACT)/final_equiv

compact-checks: compact
	status=0; \
	$(COMPACT_MAKE) -k $(COMPACT_CHECKS) $(COMPACT_CHECK_FAILS) $(UNGATED_XPROP) DB=$(COMPACT)/final.odb \
		NETLIST=$(COMPACT)/final.v UNGATED=$(COMPACT)/final.v || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-fails || status=1; \
	$(MAKE) --no-print-directory compact-equiv || status=1; \
	exit $$status

# The floorplan check with the outline's settings must reject release 1.1's floorplan, which starts at 52%
compact-floorplan-fails: compact
	! ( cd $(COMPACT_SRC) && env OUT=$(COMPACT) CHECK_DB=$(COMPACT)/final.odb CHECK_START_DEF=$(OUT)/2_floorplan.def \
		$(PNR_RUN) scripts/check_floorplan.tcl ) > $(COMPACT)/check_floorplan_fails.log 2>&1
	grep "starting utilization" $(COMPACT)/check_floorplan_fails.log
	grep -q "^FAIL starting utilization" $(COMPACT)/check_floorplan_fails.log

compact-equiv: compact
	rm -rf $(COMPACT_EQUIV) && mkdir -p $(COMPACT_EQUIV) && cp -r $(COMPACT)/stages $(COMPACT_EQUIV)/
	( cd $(COMPACT_SRC) && env EQUIV_DB=$(COMPACT)/final.odb OUT=$(COMPACT_EQUIV) \
		$(PNR_RUN) -log $(COMPACT_EQUIV)/equiv_netlist.log scripts/equiv_netlist.tcl ) > $(COMPACT_EQUIV)/equiv_netlist.out 2>&1
	$(EQUIV_RUN) $(COMPACT_EQUIV) $(LIB) $(THREADS) $(addprefix $(COMPACT_SRC)/,$(RTL_FILES)) > $(COMPACT_EQUIV)/equiv.log 2>&1 || \
		{ tail -20 $(COMPACT_EQUIV)/equiv.log; false; }
	tail -3 $(COMPACT_EQUIV)/equiv.log

# Sign-off's function checks of the derivative: the lock, its design description and the locked bench
compact-function: eco3-compact-src lib
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/compact_function -j $(SIGNOFF_JOBS)

# The derivative's sign-off run, its log shown once it has ended
signoff-run-compact: eco3-compact
	@mkdir -p build/signoff
	signoff run $(COMPACT_CONFIG) --out build/signoff/compact -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/compact.log 2>&1; \
	status=$$?; cat build/signoff/compact.log; exit $$status

# Full sign-off of the derivative's routed design, then its own checks
compact-signoff: eco3-compact
	status=0; \
	$(MAKE) --no-print-directory signoff-run-compact || status=1; \
	$(MAKE) --no-print-directory eco3-compact-checks 2>&1 | tee build/signoff/compact_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Hand-off views and their read-back, by the release's rules in the copy
compact-views: compact
	$(COMPACT_MAKE) views-release

compact-views-check: compact-views
	$(COMPACT_MAKE) views-check-release

compact-picture: compact
	$(COMPACT_MAKE) picture

# What CI runs of the derivative: its synthesis, floorplan and global placement on eight threads, the floorplan
# check there, and the early sign-off run on them
compact-ci: compact-src lib
	$(COMPACT_MAKE) THREADS=8 $(COMPACT)/3_2_global.odb
	$(COMPACT_MAKE) check-floorplan
	$(MAKE) --no-print-directory compact-early

compact-early: compact-src eco3-compact-src lib
	$(COMPACT_MAKE) THREADS=8 $(COMPACT)/3_2_global.odb
	signoff run $(COMPACT_CONFIG) --early $(COMPACT)/3_2_global.def --out $(COMPACT)/early -j $(SIGNOFF_JOBS)
