# Functional ECO 2: the overrun's tail dropped and ID version 2, made in metal alone on the spare cells of the 1.0 GHz
# grade's revision B base (doc/plan.rst, section "Functional ECO 2")

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(SPARES_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_CONFIG = signoff/$(DESIGN)_eco2.toml
ECO2_SDC = $(ECO2_SRC)/constraints/rosetown_ecr.sdc

# Commands that read the constraints by their relative path run in the patched copy, so that they read its own
ECO2_IN_COPY = cd $(ECO2_SRC) && env OUT=$(CURDIR)/$(ECO2) LIB=$(CURDIR)/$(LIB) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS)

.PHONY: eco2-src eco2-synth eco2-function eco2-ci eco2-bench-fails

# Patched copy of the sources, constraints and flow scripts: the grade's, with ECO 2's patches after ECO 1's
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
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
eco2-function: build/eco3_eco2/src/design.json lib
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function -j $(SIGNOFF_JOBS)

# What CI runs of ECO 2 on every landing: the lock, the patched design's description and its bench; its coverage
# and mutants run in eco2-function and make signoff
eco2-ci: build/eco3_eco2/src/design.json lib
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_ci -j $(SIGNOFF_JOBS)

eco2-bench-fails: $(ECO2_ON_GRADE)/design.json lib
	! signoff run $(ECO2_CONFIG) -D copy=eco2/bench_on_grade --only bench --out build/signoff/eco2_bench_on_grade \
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

# Hand-off views of the ECO's database, each model in a session of its own as for the release
ECO2_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO2)/views/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),$(ECO2)/views/$(DESIGN)_shift_$(corner).lib)

.PHONY: eco2-views eco2-views-check eco2-equiv eco2-checks eco2-scan-place eco2-scan-place-fails eco2-equiv-flip-fails eco2-signoff eco2-picture

eco2-views: $(ECO2_VIEWS) $(ECO2)/final.gds
	cp $(ECO2)/final.gds $(ECO2)/final.v $(ECO2)/views/

$(ECO2)/views/$(DESIGN)_%.lib: $(ECO2)/final.odb $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2)/views
	$(UNCHANGED) || { \
	( $(ECO2_IN_COPY) VIEW_CORNER=$* SIGNOFF_MODE=func $(PNR_RUN) -log $(CURDIR)/$(ECO2)/views/$*.log flow/views.tcl ) && \
	$(STAMP); }

$(ECO2)/views/$(DESIGN)_shift_%.lib: $(ECO2)/final.odb $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2)/views
	$(UNCHANGED) || { \
	( $(ECO2_IN_COPY) VIEW_CORNER=$* SIGNOFF_MODE=shift $(PNR_RUN) -log $(CURDIR)/$(ECO2)/views/shift_$*.log flow/views.tcl ) && \
	$(STAMP); }

# Read back in the patched copy, so that the checks read the grade's constraints
eco2-views-check: eco2-views flow/views_check.tcl
	cd $(ECO2_SRC) && export LIB=$(CURDIR)/$(LIB) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) && $(call CHECK_VIEWS,$(CURDIR)/$(ECO2))

# Equivalence of the ECO's final netlist with the patched RTL, as for the flow's netlist. The drop flop is a spare
# scan flop that stores the complement of drop_q under a spare's name, which the equivalence run can't pair with the
# RTL register; the compared copy gives it drop_q's name with inverters on its D, SI and QN (the same function at
# the ports, scripts/equiv_flip_flop.py). The plain copy was seen to end with no answer.
eco2-equiv: $(ECO2)/final.odb $(ECO2)/synth.v scripts/equiv_flip_flop.py
	( $(ECO2_IN_COPY) EQUIV_DB=$(CURDIR)/$(ECO2)/final.odb $(PNR_RUN) -log $(CURDIR)/$(ECO2)/equiv_netlist.log \
		$(CURDIR)/scripts/equiv_netlist.tcl ) > $(ECO2)/equiv_netlist.out 2>&1 || { tail -20 $(ECO2)/equiv_netlist.out; false; }
	flop=$$(sed -n 's/^ECO: SDFHx1 \([^ ]*\) for .*/\1/p' $(ECO2)/eco2.out); \
	register=$$(grep -o 'u_ingress\.drop_q[$$][A-Za-z_]*' $(ECO2)/synth.v | head -1); \
	test -n "$$flop" && test -n "$$register" || { echo "FAIL no drop flop in the ECO's log or no drop_q in the synthesis"; exit 1; }; \
	python3 scripts/equiv_flip_flop.py $(ECO2)/equiv_netlist.v $(ECO2)/equiv_netlist_flip.v $$flop "$$register" && \
	mv $(ECO2)/equiv_netlist_flip.v $(ECO2)/equiv_netlist.v
	$(EQUIV_RUN) $(ECO2) $(LIB) $(THREADS) $(addprefix $(ECO2_SRC)/,$(RTL_FILES)) > $(ECO2)/equiv.log 2>&1 || \
		{ tail -20 $(ECO2)/equiv.log; false; }
	tail -3 $(ECO2)/equiv.log

# The own checks of the grade with spares, and their bad inputs, on the ECO's netlist and database, run in the
# base's copy so that they read the grade's constraints and spare plan, with the patched gate-level benches (ID
# version 2); then the scan chain place of the drop flop, the bench run with a core reset in every cycle of a drop
# and the equivalence with the patched RTL. Every check runs, and the target fails if any of them failed.
ECO2_CHECKS = check-vt-share check-hold-buffers check-clock-tree scan-shift xprop check-spares
ECO2_CHECK_FAILS = $(GRADE_CHECK_FAILS) check-spares-fails

eco2-checks: eco2
	@mkdir -p $(ECO2)/reports
	status=0; \
	$(CHECK_CELLS) $(ECO2)/final.def $(ECO2)/final.v || status=1; \
	( cd $(SPARES_SRC) && env OUT=$(SPARES_LAYOUT) CHECK_DB=$(CURDIR)/$(ECO2)/final.odb $(PNR_RUN) scripts/check_floorplan.tcl ) || status=1; \
	$(SPARES_MAKE) -k $(ECO2_CHECKS) $(ECO2_CHECK_FAILS) $(UNGATED_XPROP) UNGATED=$(CURDIR)/$(ECO2)/final.v \
		DB=$(CURDIR)/$(ECO2)/final.odb NETLIST=$(CURDIR)/$(ECO2)/final.v \
		HOLD_LIST_DIR=$(CURDIR)/$(ECO2) REPORT_OUT=$(CURDIR)/$(ECO2) GATE_TB_DIR=$(CURDIR)/$(ECO2_SRC)/tb/gate || status=1; \
	$(MAKE) --no-print-directory eco2-scan-place eco2-scan-place-fails || status=1; \
	$(MAKE) --no-print-directory eco2-reset-sweep eco2-reset-sweep-fails || status=1; \
	$(MAKE) --no-print-directory eco2-equiv eco2-equiv-flip-fails || status=1; \
	exit $$status

# The copy's script must refuse an instance that is missing, or that is not a scan flop
eco2-equiv-flip-fails: $(ECO2)/final.v scripts/equiv_flip_flop.py
	@mkdir -p $(ECO2)/fails
	! python3 scripts/equiv_flip_flop.py $(ECO2)/final.v $(ECO2)/fails/flip.v no_such_flop x > $(ECO2)/fails/flip.log
	! python3 scripts/equiv_flip_flop.py $(ECO2)/final.v $(ECO2)/fails/flip.v spare_00_invx1_0 x >> $(ECO2)/fails/flip.log
	cat $(ECO2)/fails/flip.log
	test "$$(grep -c '^FAIL equivalence copy' $(ECO2)/fails/flip.log)" -eq 2

# The drop flop is the spare scan flop that the ECO took (its log names it), stitched into the chain right after
# ready_q: the chain trace of the final netlist (ECO2_NETLIST, ECO 2's own or one made on it) gives its place
ECO2_NETLIST ?= $(ECO2)/final.v
ECO2_CHAINS = $(basename $(ECO2_NETLIST))_chains

eco2-scan-place: $(ECO2_NETLIST) scripts/scan_chains.tcl
	flop=$$(sed -n 's/^ECO: SDFHx1 \([^ ]*\) for .*/\1/p' $(ECO2)/eco2.out); \
	test -n "$$flop" || { echo "FAIL the ECO's log names no drop flop"; exit 1; }; \
	SCAN_PLACE_OF=$$flop tclsh scripts/scan_chains.tcl $(ECO2_NETLIST) $(ECO2_CHAINS).txt > $(ECO2_CHAINS).log; \
	status=$$?; grep -E "^(place of|FAIL|chain)" $(ECO2_CHAINS).log; tail -1 $(ECO2_CHAINS).log; \
	grep -q "^place of $$flop: chain .*, after .*ready_q" $(ECO2_CHAINS).log && exit $$status

# The same trace on the base's netlist, where the spare flop is still idle, must fail
eco2-scan-place-fails: $(SPARES_LAYOUT)/final.v scripts/scan_chains.tcl
	@mkdir -p $(ECO2)/fails
	flop=$$(sed -n 's/^ECO: SDFHx1 \([^ ]*\) for .*/\1/p' $(ECO2)/eco2.out); \
	! SCAN_PLACE_OF=$$flop tclsh scripts/scan_chains.tcl $(SPARES_LAYOUT)/final.v $(ECO2)/fails/chains.txt \
		> $(ECO2)/fails/chains.log && \
	grep "^FAIL place of $$flop: on no chain" $(ECO2)/fails/chains.log

# Sign-off of the ECO's layout, then its own checks
eco2-signoff: eco3-eco2
	@mkdir -p build/signoff
	status=0; \
	signoff run $(ECO2_CONFIG) --out build/signoff/eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/eco2.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory eco3-eco2-checks 2>&1 | tee build/signoff/eco2_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Picture of the ECO's routed design
eco2-picture: $(ECO2)/layout.png

$(ECO2)/layout.png: $(ECO2)/final.def $(ECO2_SRC)/design.json
	$(UNCHANGED) || { \
	( $(ECO2_IN_COPY) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl ) > $(ECO2)/picture.log 2>&1 && \
	convert $(ECO2)/layout_full.png -resize 800x -colors 64 PNG8:$@ && \
	$(STAMP); }

# Every cycle of a drop: the bench's malformed run with a core reset in each cycle from the overrun beat to the one
# after the tail's tlast beat (about 1,400 overruns), a run of its own beside sign-off's list. The same runner must
# fail the malformed run on the grade's RTL.
# ECO2_DESIGN: ECO 2's copy, or one patched further
ECO2_SWEEP = $(ECO2)/reset_sweep
ECO2_DESIGN ?= $(ECO2_SRC)/design.json

.PHONY: eco2-reset-sweep eco2-reset-sweep-fails
eco2-reset-sweep: $(ECO2_DESIGN) scripts/bench_run.py
	python3 scripts/bench_run.py $(ECO2_DESIGN) $(ECO2_SWEEP) every_cycle +test=malformed +seed=9 \
		+drop_reset_stride=1 +time_limit_ns=20000000
	grep -h "core resets in cycles" $(ECO2_SWEEP)/every_cycle.log

eco2-reset-sweep-fails: $(ECO2_ON_GRADE)/design.json scripts/bench_run.py
	@mkdir -p $(ECO2_SWEEP)
	! python3 scripts/bench_run.py $(ECO2_ON_GRADE)/design.json $(ECO2_SWEEP) on_grade +test=malformed +seed=9 \
		> $(ECO2_SWEEP)/on_grade.out
	cat $(ECO2_SWEEP)/on_grade.out
	grep -q "^FAIL bench run on_grade" $(ECO2_SWEEP)/on_grade.out
