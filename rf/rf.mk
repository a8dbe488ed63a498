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

$(RF_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst flow/*.tcl flow/*.txt) \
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
rf-function: rf-src rf-lib
	signoff run $(RF_CONFIG) --only lock,design,bench --out build/signoff/rf_function -j $(SIGNOFF_JOBS)

# The derivative's sign-off run, its log shown once it has ended
signoff-run-rf: rf
	@mkdir -p build/signoff
	signoff run $(RF_CONFIG) --out build/signoff/rf -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/rf.log 2>&1; \
	status=$$?; cat build/signoff/rf.log; exit $$status

rf-picture: rf
	$(RF_MAKE) picture
