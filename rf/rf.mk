# The register-file derivative: release 1.1's function with one two-port register file per heap bank in place of
# the two single-port SRAMs, 13 macros in all, laid out at 850 MHz in a smaller outline (doc/plan.rst, section
# "Register-file derivative").
#
# Its sources are a patched copy in build/rf/src: ECO 1's patches, the compact outline's flow patch, then the
# derivative's RTL, constraints and flow patches. The flow's own rules run there with OUT = build/rf, its own
# restricted views in build/rf/lib (their macro list names the register file) and SPARES=1. The earlier layouts keep
# their own copies and rebuild as before.

RF = build/rf
RF_SRC = $(RF)/src
RF_LIB = $(RF)/lib
RF_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_2048x39
RF_PATCHES = $(ECO1_PATCHES) compact/compact_flow.patch rf/rf_rtl.patch rf/rf_constraints.patch rf/rf_flow.patch
RF_CONFIG = signoff/$(DESIGN)_rf.toml
RF_LINKS = Makefile checks.mk gate_sim.mk tools scripts tests sim model eco grade compact rf signoff

RF_MAKE = $(MAKE) --no-print-directory -C $(RF_SRC) OUT=$(RF) LIB=$(RF_LIB) MACROS="$(RF_MACROS)" SPARES=1

.PHONY: rf rf-src rf-lib rf-synth rf-global rf-place rf-route rf-checks rf-equiv rf-function rf-signoff rf-views \
	rf-views-check rf-picture rf-ci rf-early rf-floorplan-fails signoff-run-rf

rf: rf-src rf-lib
	$(RF_MAKE) $(RF)/final.gds

rf-src: $(RF_SRC)/design.json

$(RF_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
		$(RF_PATCHES) eco/design_copy.py rf/rf_design.py
	$(UNCHANGED) || { \
	rm -rf $(RF_SRC) && mkdir -p $(RF_SRC) && \
	cp -r rtl tb constraints flow $(RF_SRC)/ && \
	for patch in $(RF_PATCHES); do patch -s -d $(RF_SRC) -p1 < $$patch || exit 1; done && \
	for link in $(RF_LINKS); do ln -s $(CURDIR)/$$link $(RF_SRC)/$$link || exit 1; done && \
	ln -s ../.. $(RF_SRC)/build && \
	python3 eco/design_copy.py design.json $(RF_SRC) > $(RF_SRC)/design_copy.json && \
	python3 rf/rf_design.py $(RF_SRC)/design_copy.json > $@ && \
	$(STAMP); }

# Restricted views with the register file among the macros
rf-lib: rf-src
	$(RF_MAKE) lib

# Stages for judging an attempt: synthesis, global placement, placement with its timing reports, global route
rf-synth: rf-src rf-lib
	$(RF_MAKE) synth

rf-global: rf-src rf-lib
	$(RF_MAKE) $(RF)/3_2_global.odb

rf-place: rf-src rf-lib
	$(RF_MAKE) place

rf-route: rf-src rf-lib
	$(RF_MAKE) $(RF)/5_1_global_route.odb

# Sign-off's function checks of the derivative: the lock, its design description and the locked bench
rf-function: eco3-rf-src rf-lib
	signoff run $(RF_CONFIG) --only lock,design,bench --out build/signoff/rf_function -j $(SIGNOFF_JOBS)

# The derivative's sign-off run, its log shown once it has ended
signoff-run-rf: eco3-rf
	@mkdir -p build/signoff
	signoff run $(RF_CONFIG) --out build/signoff/rf -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/rf.log 2>&1; \
	status=$$?; cat build/signoff/rf.log; exit $$status

rf-picture: rf
	$(RF_MAKE) picture

# Own checks of the derivative on its final netlist and database, in its copy, each with its bad input, and the
# final netlist's equivalence with the derivative's RTL. Every check runs, and the target fails if any of them failed.
RF_CHECKS = check-final-cells check-floorplan-final check-vt-share check-hold-buffers check-clock-tree scan-shift xprop \
	check-spares
RF_CHECK_FAILS = check-vt-share-fails check-hold-buffers-fails check-clock-tree-fails scan-shift-fails xprop-fails \
	check-spares-fails
RF_EQUIV = $(RF)/final_equiv

rf-checks: rf
	status=0; \
	$(RF_MAKE) -k $(RF_CHECKS) $(RF_CHECK_FAILS) $(UNGATED_XPROP) DB=$(RF)/final.odb NETLIST=$(RF)/final.v \
		UNGATED=$(RF)/final.v || status=1; \
	$(MAKE) --no-print-directory rf-floorplan-fails || status=1; \
	$(MAKE) --no-print-directory rf-unit rf-unit-fails || status=1; \
	$(MAKE) --no-print-directory rf-equiv || status=1; \
	exit $$status

# The floorplan check with the derivative's settings must reject the derivative's own floorplan with its die 3% wider,
# which starts at about 63.6%, and the flow's bad floorplan, whose slot memory stands upright and whose first table
# lies on the second. Release 1.1's floorplan can't serve here, since its SRAMs are not in the derivative's views.
rf-floorplan-fails: rf
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		wider = lambda m: "DIEAREA ( 0 0 ) ( %d %s )" % (round(int(m.group(1)) * 1.03), m.group(2)); \
		out = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", wider, text, count=1, flags=re.M); \
		assert out != text, "no DIEAREA"; open(sys.argv[2], "w").write(out)' $(RF)/2_floorplan.def $(RF)/wide_floorplan.def
	! ( cd $(RF_SRC) && env OUT=$(RF) LIB=$(CURDIR)/$(RF_LIB) CHECK_DB=$(RF)/final.odb CHECK_START_DEF=$(RF)/wide_floorplan.def \
		$(PNR_RUN) scripts/check_floorplan.tcl ) > $(RF)/check_floorplan_utilization_fails.log 2>&1
	grep "starting utilization" $(RF)/check_floorplan_utilization_fails.log
	grep -q "^FAIL starting utilization" $(RF)/check_floorplan_utilization_fails.log
	$(RF_MAKE) check-floorplan-fails
	grep "^FAIL fakeram7_2048x39: 1 of 1, orientations R0" $(RF)/check_floorplan_fails.log

rf-equiv: rf
	rm -rf $(RF_EQUIV) && mkdir -p $(RF_EQUIV) && cp -r $(RF)/stages $(RF_EQUIV)/
	( cd $(RF_SRC) && env EQUIV_DB=$(RF)/final.odb OUT=$(RF_EQUIV) LIB=$(CURDIR)/$(RF_LIB) \
		$(PNR_RUN) -log $(RF_EQUIV)/equiv_netlist.log scripts/equiv_netlist.tcl ) > $(RF_EQUIV)/equiv_netlist.out 2>&1
	$(EQUIV_RUN) $(RF_EQUIV) $(RF_LIB) $(THREADS) $(addprefix $(RF_SRC)/,$(filter-out rtl/sram_128x64.sv,$(RTL_FILES)) \
		rtl/regfile_128x64.sv) > $(RF_EQUIV)/equiv.log 2>&1 || { tail -20 $(RF_EQUIV)/equiv.log; false; }
	tail -3 $(RF_EQUIV)/equiv.log

# Full sign-off of the derivative's routed design, then its own checks
rf-signoff: eco3-rf
	status=0; \
	$(MAKE) --no-print-directory signoff-run-rf || status=1; \
	$(MAKE) --no-print-directory eco3-rf-checks 2>&1 | tee build/signoff/rf_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Hand-off views and their read-back, by the release's rules in the copy
rf-views: rf
	$(RF_MAKE) views-release

rf-views-check: rf-views
	$(RF_MAKE) views-check-release

# What CI runs of the derivative: its synthesis, floorplan and global placement on eight threads, the floorplan
# check there, and the early sign-off run on them
rf-ci: rf-src rf-lib
	$(RF_MAKE) THREADS=8 $(RF)/3_2_global.odb
	$(RF_MAKE) check-floorplan
	$(MAKE) --no-print-directory rf-early

rf-early: rf-src eco3-rf-src rf-lib
	$(RF_MAKE) THREADS=8 $(RF)/3_2_global.odb
	signoff run $(RF_CONFIG) --early $(RF)/3_2_global.def --out $(RF)/early -j $(SIGNOFF_JOBS)

# Unit tests of the derivative's heap bank and their bad inputs
include rf/rf_tests.mk
