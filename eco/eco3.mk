# Functional ECO 3, the register-port reset mend (Rosetown-ECR plan, section "Functional ECO 3: register-port reset
# mend"): the handshake's request and acknowledge leave their clock domains through a gate with their own domain's
# reset, made on the routed database of each delivered configuration:
#
#   eco3-eco1     release 1.1 (functional ECO 1 on release 1.0), with two added cells
#   eco3-eco2     revision B (functional ECO 2 on the grade with spare cells), in metal alone on spare cells
#   eco3-compact  the compact outline, in metal alone on spare cells
#   eco3-rf       the register-file derivative, in metal alone on spare cells
#
# Each has a patched copy in build/eco3_NAME/src (its base's patches, then eco/eco3_rtl.patch, with links to the
# rest of the project), whose synthesis is the reference for equivalence, and the ECO's layout in build/eco3_NAME.
# The bases keep their folders and rebuild as before.

ECO3_RTL_PATCH = eco/eco3_rtl.patch
ECO3_NAMES = eco1 eco2 compact rf
ECO3_LINKS = Makefile checks.mk gate_sim.mk tools scripts tests sim model eco grade compact rf signoff

# Base layout, patches, clk_core period of the copy (empty: the design's), views, macro list, the targets that build
# the base and its views, spare cells, the base's own checks with their bad inputs, the copy and layout folder whose
# settings the floorplan and other checks read, and the RTL files that equivalence compares
ECO3_eco1_BASE = $(ECO1)
ECO3_eco1_PATCHES = $(ECO1_PATCHES)
ECO3_eco1_PERIOD =
ECO3_eco1_LIB = $(LIB)
ECO3_eco1_MACROS = $(MACROS)
ECO3_eco1_TARGETS = eco1 lib
ECO3_eco1_SPARES = 0
ECO3_eco1_CHECKS = $(ECO1_CHECKS)
ECO3_eco1_CHECK_FAILS = $(ECO1_CHECK_FAILS)
ECO3_eco1_FLOORPLAN_COPY = .
ECO3_eco1_FLOORPLAN_OUT = $(OUT)
ECO3_eco1_RTL = $(RTL_FILES)

ECO3_eco2_BASE = $(ECO2)
ECO3_eco2_PATCHES = $(ECO2_PATCHES)
ECO3_eco2_PERIOD = $(GRADE_PERIOD_NS)
ECO3_eco2_LIB = $(LIB)
ECO3_eco2_MACROS = $(MACROS)
ECO3_eco2_TARGETS = grade-spares eco2 lib
ECO3_eco2_SPARES = 1
ECO3_eco2_CHECKS = $(ECO2_CHECKS)
ECO3_eco2_CHECK_FAILS = $(ECO2_CHECK_FAILS)
ECO3_eco2_FLOORPLAN_COPY = $(SPARES_SRC)
ECO3_eco2_FLOORPLAN_OUT = $(SPARES_LAYOUT)
ECO3_eco2_RTL = $(RTL_FILES)

ECO3_compact_BASE = $(COMPACT)
ECO3_compact_PATCHES = $(COMPACT_PATCHES)
ECO3_compact_PERIOD =
ECO3_compact_LIB = $(LIB)
ECO3_compact_MACROS = $(MACROS)
ECO3_compact_TARGETS = compact lib
ECO3_compact_SPARES = 1
ECO3_compact_CHECKS = $(filter-out check-final-cells check-floorplan-final,$(COMPACT_CHECKS))
ECO3_compact_CHECK_FAILS = $(COMPACT_CHECK_FAILS)
ECO3_compact_FLOORPLAN_COPY = $(COMPACT_SRC)
ECO3_compact_FLOORPLAN_OUT = $(COMPACT)
ECO3_compact_RTL = $(RTL_FILES)

ECO3_rf_BASE = $(RF)
ECO3_rf_PATCHES = $(RF_PATCHES)
ECO3_rf_PERIOD =
ECO3_rf_LIB = $(RF_LIB)
ECO3_rf_MACROS = $(RF_MACROS)
ECO3_rf_TARGETS = rf rf-lib
ECO3_rf_SPARES = 1
ECO3_rf_CHECKS = $(filter-out check-final-cells check-floorplan-final,$(RF_CHECKS))
ECO3_rf_CHECK_FAILS = $(RF_CHECK_FAILS)
ECO3_rf_FLOORPLAN_COPY = $(RF_SRC)
ECO3_rf_FLOORPLAN_OUT = $(RF)
ECO3_rf_RTL = $(filter-out rtl/sram_128x64.sv,$(RTL_FILES)) rtl/regfile_128x64.sv

.PHONY: eco3 eco3-checks eco3-views eco3-views-check $(foreach name,$(ECO3_NAMES),eco3-$(name) eco3-$(name)-src \
	eco3-$(name)-synth eco3-$(name)-checks eco3-$(name)-equiv eco3-$(name)-xprop-fails eco3-$(name)-views \
	eco3-$(name)-views-check eco3-$(name)-picture)

eco3: $(foreach name,$(ECO3_NAMES),eco3-$(name))

# $(call ECO3_RULES,NAME)
define ECO3_RULES
ECO3_$(1) = build/eco3_$(1)
ECO3_$(1)_SRC = build/eco3_$(1)/src
ECO3_$(1)_MAKE = $$(MAKE) --no-print-directory -C build/eco3_$(1)/src OUT=build/eco3_$(1) LIB=$$(ECO3_$(1)_LIB) \
	MACROS="$$(ECO3_$(1)_MACROS)" SPARES=$$(ECO3_$(1)_SPARES)
ECO3_$(1)_IN_COPY = cd build/eco3_$(1)/src && env OUT=$$(CURDIR)/build/eco3_$(1) LIB=$$(CURDIR)/$$(ECO3_$(1)_LIB) \
	MACROS="$$(ECO3_$(1)_MACROS)" PNR_HOOKS=$$(CURDIR)/$$(PNR_HOOKS)

eco3-$(1): $$(ECO3_$(1)_TARGETS) eco3-$(1)-src
	$$(MAKE) --no-print-directory build/eco3_$(1)/final.gds
	$$(MAKE) --no-print-directory eco3-$(1)-synth

eco3-$(1)-src: build/eco3_$(1)/src/design.json

build/eco3_$(1)/src/design.json: design.json $$(RTL_FILES) $$(SDC_FILES) $$(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl \
		flow/*.txt) $$(ECO3_$(1)_PATCHES) $$(ECO3_RTL_PATCH) eco/design_copy.py rf/rf_design.py
	$$(UNCHANGED) || { \
	rm -rf build/eco3_$(1)/src && mkdir -p build/eco3_$(1)/src && \
	cp -r rtl tb constraints flow build/eco3_$(1)/src/ && \
	for patch in $$(ECO3_$(1)_PATCHES) $$(ECO3_RTL_PATCH); do patch -s -d build/eco3_$(1)/src -p1 < $$$$patch || exit 1; done && \
	for link in $$(ECO3_LINKS); do ln -s $$(CURDIR)/$$$$link build/eco3_$(1)/src/$$$$link || exit 1; done && \
	ln -s ../.. build/eco3_$(1)/src/build && \
	python3 eco/design_copy.py design.json build/eco3_$(1)/src $$(ECO3_$(1)_PERIOD) > build/eco3_$(1)/src/design_copy.json && \
	if test -f build/eco3_$(1)/src/rtl/regfile_128x64.sv; then \
		python3 rf/rf_design.py build/eco3_$(1)/src/design_copy.json > $$@; \
	else cp build/eco3_$(1)/src/design_copy.json $$@; fi && \
	$$(STAMP); }

# Synthesis of the patched RTL by the flow's rule in the copy: the reference for equivalence, not the source of the
# layout
eco3-$(1)-synth: build/eco3_$(1)/src/design.json $$(lastword $$(ECO3_$(1)_TARGETS))
	$$(ECO3_$(1)_MAKE) build/eco3_$(1)/synth.v

# The ECO on the base's routed database. The base's hold buffer lists are carried over, so that the hold buffer check
# counts them.
build/eco3_$(1)/final.odb: $$(ECO3_$(1)_BASE)/final.odb build/eco3_$(1)/src/design.json eco/eco3_layout.tcl \
		$$(PNR_HOOK_FILES) $$(ECO3_$(1)_LIB)/approved_cells.txt
	$$(UNCHANGED) || { \
	cp $$(ECO3_$(1)_BASE)/hold_buffers.txt $$(ECO3_$(1)_BASE)/hold_buffers_route.txt $$(ECO3_$(1)_BASE)/hold_buffers_eco.txt \
		build/eco3_$(1)/ && \
	{ ( $$(ECO3_$(1)_IN_COPY) ECO_START=$$(CURDIR)/$$(ECO3_$(1)_BASE)/final.odb ECO_OUT=$$(CURDIR)/build/eco3_$(1) \
		ECO_SDC=constraints/rosetown_ecr.sdc ECO_SPARES=$$(ECO3_$(1)_SPARES) \
		$$(PNR_RUN) -log $$(CURDIR)/build/eco3_$(1)/eco3.log $$(CURDIR)/eco/eco3_layout.tcl ) \
		> build/eco3_$(1)/eco3.out 2>&1 || { tail -30 build/eco3_$(1)/eco3.out; false; }; } && \
	grep '^ECO' build/eco3_$(1)/eco3.out && \
	tclsh scripts/check_cells.tcl $$(ECO3_$(1)_LIB)/approved_cells.txt build/eco3_$(1)/final.def build/eco3_$(1)/final.v && \
	$$(STAMP); }

build/eco3_$(1)/final.def build/eco3_$(1)/final.v: build/eco3_$(1)/final.odb ;

build/eco3_$(1)/final.gds: build/eco3_$(1)/final.def scripts/merge_gds.py $$(ECO3_$(1)_LIB)/approved_cells.txt
	$$(UNCHANGED) || { \
	( $$(ECO3_$(1)_IN_COPY) $$(GDS_PYTHON) scripts/merge_gds.py $$(KIT)/KLayout/asap7.lyt $$(CURDIR)/build/eco3_$(1)/final.def \
		$$(CURDIR)/$$@ --lef $$(CURDIR)/$$(ECO3_$(1)_LIB)/asap7_tech_1x.lef \
		$$(foreach vt,R L SL,$$(CURDIR)/$$(ECO3_$(1)_LIB)/asap7sc7p5t_28_$$(vt)_1x.lef) \
		$$(foreach macro,$$(ECO3_$(1)_MACROS),$$(CURDIR)/$$(ECO3_$(1)_LIB)/$$(macro).lef) \
		--gds $$(GDS_CELLS) --empty '^fake(ram|regfile)' ) && \
	$$(STAMP); }

# Equivalence of the ECO's final netlist with the patched RTL, as for the flow's netlist
eco3-$(1)-equiv: build/eco3_$(1)/final.odb eco3-$(1)-synth
	( $$(ECO3_$(1)_IN_COPY) EQUIV_DB=$$(CURDIR)/build/eco3_$(1)/final.odb $$(PNR_RUN) \
		-log $$(CURDIR)/build/eco3_$(1)/equiv_netlist.log $$(CURDIR)/scripts/equiv_netlist.tcl ) \
		> build/eco3_$(1)/equiv_netlist.out 2>&1 || { tail -20 build/eco3_$(1)/equiv_netlist.out; false; }
	$$(ECO3_$(1)_EQUIV_COPY)
	$$(EQUIV_RUN) build/eco3_$(1) $$(ECO3_$(1)_LIB) $$(THREADS) $$(addprefix build/eco3_$(1)/src/,$$(ECO3_$(1)_RTL)) \
		> build/eco3_$(1)/equiv.log 2>&1 || { tail -20 build/eco3_$(1)/equiv.log; false; }
	tail -3 build/eco3_$(1)/equiv.log

# The four-state reset in the staggered order must fail on the base's netlist, which has no gates
eco3-$(1)-xprop-fails: build/eco3_$(1)/src/design.json
	$$(MAKE) --no-print-directory -f gate_sim.mk xprop-staggered-fails UNGATED=$$(ECO3_$(1)_BASE)/final.v \
		GATE_TB_DIR=$$(CURDIR)/build/eco3_$(1)/src/tb/gate

# The base's own checks and their bad inputs on the ECO's netlist and database, in the base's copy so that they read
# its constraints and spare plan, with the copy's gate-level benches; the staggered reset on the base's netlist; and
# the equivalence with the patched RTL. Every check runs, and the target fails if any of them failed.
eco3-$(1)-checks: eco3-$(1)
	@mkdir -p build/eco3_$(1)/reports
	status=0; \
	tclsh scripts/check_cells.tcl $$(ECO3_$(1)_LIB)/approved_cells.txt build/eco3_$(1)/final.def build/eco3_$(1)/final.v \
		|| status=1; \
	( cd $$(ECO3_$(1)_FLOORPLAN_COPY) && env OUT=$$(abspath $$(ECO3_$(1)_FLOORPLAN_OUT)) LIB=$$(CURDIR)/$$(ECO3_$(1)_LIB) \
		CHECK_DB=$$(CURDIR)/build/eco3_$(1)/final.odb $$(PNR_RUN) scripts/check_floorplan.tcl ) || status=1; \
	$$(MAKE) --no-print-directory -C $$(ECO3_$(1)_FLOORPLAN_COPY) -k $$(ECO3_$(1)_CHECKS) $$(ECO3_$(1)_CHECK_FAILS) \
		OUT=$$(abspath $$(ECO3_$(1)_FLOORPLAN_OUT)) LIB=$$(CURDIR)/$$(ECO3_$(1)_LIB) MACROS="$$(ECO3_$(1)_MACROS)" \
		DB=$$(CURDIR)/build/eco3_$(1)/final.odb NETLIST=$$(CURDIR)/build/eco3_$(1)/final.v \
		HOLD_LIST_DIR=$$(CURDIR)/build/eco3_$(1) REPORT_OUT=$$(CURDIR)/build/eco3_$(1) \
		GATE_TB_DIR=$$(CURDIR)/build/eco3_$(1)/src/tb/gate || status=1; \
	$$(MAKE) --no-print-directory eco3-$(1)-xprop-fails || status=1; \
	$$(ECO3_$(1)_MORE_CHECKS) \
	$$(MAKE) --no-print-directory eco3-$(1)-equiv || status=1; \
	exit $$$$status

# Hand-off views of the ECO's database, each model in a session of its own as for the release, and their read-back
eco3-$(1)-views: $$(foreach corner,$$(VIEW_CORNERS),build/eco3_$(1)/views/$$(DESIGN)_$$(corner).lib) \
		$$(foreach corner,$$(VIEW_SHIFT_CORNERS),build/eco3_$(1)/views/$$(DESIGN)_shift_$$(corner).lib) build/eco3_$(1)/final.gds
	cp build/eco3_$(1)/final.gds build/eco3_$(1)/final.v build/eco3_$(1)/views/

build/eco3_$(1)/views/$$(DESIGN)_%.lib: build/eco3_$(1)/final.odb build/eco3_$(1)/src/design.json
	@mkdir -p build/eco3_$(1)/views
	$$(UNCHANGED) || { \
	( $$(ECO3_$(1)_IN_COPY) VIEW_CORNER=$$* SIGNOFF_MODE=func $$(PNR_RUN) -log $$(CURDIR)/build/eco3_$(1)/views/$$*.log \
		flow/views.tcl ) && \
	$$(STAMP); }

build/eco3_$(1)/views/$$(DESIGN)_shift_%.lib: build/eco3_$(1)/final.odb build/eco3_$(1)/src/design.json
	@mkdir -p build/eco3_$(1)/views
	$$(UNCHANGED) || { \
	( $$(ECO3_$(1)_IN_COPY) VIEW_CORNER=$$* SIGNOFF_MODE=shift $$(PNR_RUN) \
		-log $$(CURDIR)/build/eco3_$(1)/views/shift_$$*.log flow/views.tcl ) && \
	$$(STAMP); }

eco3-$(1)-views-check: eco3-$(1)-views flow/views_check.tcl
	cd build/eco3_$(1)/src && export LIB=$$(CURDIR)/$$(ECO3_$(1)_LIB) MACROS="$$(ECO3_$(1)_MACROS)" \
		PNR_HOOKS=$$(CURDIR)/$$(PNR_HOOKS) && $$(call CHECK_VIEWS,$$(CURDIR)/build/eco3_$(1))

# Picture of the ECO's routed design
eco3-$(1)-picture: build/eco3_$(1)/layout.png

build/eco3_$(1)/layout.png: build/eco3_$(1)/final.def build/eco3_$(1)/src/design.json
	$$(UNCHANGED) || { \
	( $$(ECO3_$(1)_IN_COPY) QT_QPA_PLATFORM=offscreen $$(VIEWER) flow/picture.tcl ) > build/eco3_$(1)/picture.log 2>&1 && \
	convert build/eco3_$(1)/layout_full.png -resize 800x -colors 64 PNG8:$$@ && \
	$$(STAMP); }
endef

$(foreach name,$(ECO3_NAMES),$(eval $(call ECO3_RULES,$(name))))

# Revision B's drop flop is a spare scan flop that stores the complement of drop_q under a spare's name, so its
# equivalence runs on a copy with drop_q's name and inverters on its D, SI and QN, as for functional ECO 2
ECO3_eco2_EQUIV_COPY = flop=$$(sed -n 's/^ECO: SDFHx1 \([^ ]*\) for .*/\1/p' $(ECO2)/eco2.out); \
	register=$$(grep -o 'u_ingress\.drop_q[$$][A-Za-z_]*' build/eco3_eco2/synth.v | head -1); \
	test -n "$$flop" && test -n "$$register" || { echo "FAIL no drop flop in ECO 2's log or no drop_q in the synthesis"; exit 1; }; \
	python3 scripts/equiv_flip_flop.py build/eco3_eco2/equiv_netlist.v build/eco3_eco2/equiv_netlist_flip.v $$flop "$$register" && \
	mv build/eco3_eco2/equiv_netlist_flip.v build/eco3_eco2/equiv_netlist.v

# Revision B's own checks add functional ECO 2's: the drop flop's place in its chain on the final netlist, the bench
# run with a core reset in every cycle of a drop on the patched copy, and the equivalence copy's bad inputs
ECO3_eco2_MORE_CHECKS = $(MAKE) --no-print-directory eco2-scan-place eco2-scan-place-fails eco2-reset-sweep \
	eco2-reset-sweep-fails eco2-equiv-flip-fails ECO2_NETLIST=build/eco3_eco2/final.v \
	ECO2_DESIGN=build/eco3_eco2/src/design.json || status=1;

# Own checks of the four
eco3-checks:
	status=0; \
	for name in $(ECO3_NAMES); do \
		echo "Own checks of functional ECO 3 on $$name:"; \
		$(MAKE) --no-print-directory eco3-$$name-checks || status=1; \
	done; \
	exit $$status

eco3-views: $(foreach name,$(ECO3_NAMES),eco3-$(name)-views)

eco3-views-check: eco3-views
	status=0; \
	for name in $(ECO3_NAMES); do \
		echo "Views of functional ECO 3 on $$name:"; \
		$(MAKE) --no-print-directory eco3-$$name-views-check || status=1; \
	done; \
	exit $$status
