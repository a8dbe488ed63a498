# Rosetown-ECR block flow

SHELL = /bin/bash
DESIGN = rosetown_ecr
THREADS ?= 8
KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Python with the layout viewer's module, for the GDS merge
GDS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

include tools/tools.mk
include gate_sim.mk
-include checks.mk

LIB = build/lib
OUT = build/$(DESIGN)

RTL_FILES = rtl/rosetown_pkg.sv $(filter-out rtl/rosetown_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(wildcard constraints/*.sdc)
CHECK_CELLS = tclsh scripts/check_cells.tcl $(LIB)/approved_cells.txt

.PHONY: all lib synth floorplan global place cts route final gds views signoff check-final-cells check-floorplan-final layout-checks \
	picture flow ci \
	ci-flow function equiv early check-setup check-cells-fails \
	check-setup-fails check-supply-fails check-floorplan check-floorplan-fails clean
.DELETE_ON_ERROR:

all: place

# Content stamps
# A target is remade only when the contents of it or of its prerequisites differ from those listed in its
# .sha256 file. New dates alone, as in a fresh clone or after a touch, leave it as it is.
UNCHANGED = sha256sum $@ $^ 2>/dev/null | cmp -s - $@.sha256 && touch $@
STAMP = sha256sum $@ $^ > $@.sha256

# Restricted views

VT_FLAVOURS = LVT RVT SLVT
LIB_CORNERS = SS TT FF
LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
KIT_DATE.AO = 211120
KIT_DATE.INVBUF = 220122
KIT_DATE.OA = 211120
KIT_DATE.SEQ = 220123
KIT_DATE.SIMPLE = 211120
MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_2048x39

CELL_LIBS = $(foreach group,$(LIB_GROUPS),$(foreach vt,$(VT_FLAVOURS),$(foreach corner,$(LIB_CORNERS),$(LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner).lib)))
CELL_LEFS = $(foreach vt,L R SL,$(LIB)/asap7sc7p5t_28_$(vt)_1x.lef)
MACRO_VIEWS = $(foreach macro,$(MACROS),$(LIB)/$(macro).lib $(LIB)/$(macro).lef)
LIB_VIEWS = $(CELL_LIBS) $(CELL_LEFS) $(MACRO_VIEWS) $(LIB)/asap7_tech_1x.lef

lib: $(LIB)/approved_cells.txt

$(LIB)/asap7sc7p5t_%.lib: scripts/restrict_library.tcl
	@mkdir -p $(LIB)
	$(UNCHANGED) || { \
	tclsh scripts/restrict_library.tcl liberty $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$*_nldm_$(KIT_DATE.$(firstword $(subst _, ,$*))).lib*) $@ && \
	$(STAMP); }

$(LIB)/asap7sc7p5t_28_%_1x.lef: scripts/restrict_library.tcl
	@mkdir -p $(LIB)
	$(UNCHANGED) || { \
	tclsh scripts/restrict_library.tcl lef $(KIT)/lef/asap7sc7p5t_28_$*_1x_220121a.lef $@ && \
	$(STAMP); }

$(LIB)/asap7_tech_1x.lef:
	@mkdir -p $(LIB)
	cp $(KIT)/lef/asap7_tech_1x_201209.lef $@

$(LIB)/fakeram%.lib:
	@mkdir -p $(LIB)
	cp $(KIT)/lib/NLDM/fakeram$*.lib $@

$(LIB)/fakeram%.lef:
	@mkdir -p $(LIB)
	cp $(KIT)/lef/fakeram$*.lef $@

$(LIB)/fakeregfile%.lib:
	@mkdir -p $(LIB)
	cp $(KIT)/lib/NLDM/fakeregfile$*.lib $@

$(LIB)/fakeregfile%.lef:
	@mkdir -p $(LIB)
	cp $(KIT)/lef/fakeregfile$*.lef $@

# Routing view of the turned slot memory, its pins drawn as the stubs that the final stage adds
STUB_OUT = 0.096
STUB_ACROSS = 0.046

$(LIB)/fakeram7_2048x39_routing.lef: $(LIB)/fakeram7_2048x39.lef scripts/extend_pins.tcl
	tclsh scripts/extend_pins.tcl $< $@ $(STUB_OUT) $(STUB_ACROSS)

$(LIB)/approved_cells.txt: $(LIB_VIEWS)
	$(UNCHANGED) || { \
	tclsh scripts/restrict_library.tcl approved $@ $(filter %_SS.lib,$(CELL_LIBS)) $(CELL_LEFS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lef) && \
	$(STAMP); }

# The approved-list check must reject a netlist with a fractional-drive cell
check-cells-fails: $(LIB)/approved_cells.txt
	! $(CHECK_CELLS) tests/cases/banned_cell.v

# Synthesis

synth: $(OUT)/synth.v

$(OUT)/synth.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(LIB)/approved_cells.txt
	@mkdir -p $(OUT)
	$(UNCHANGED) || { \
	{ $(SYNTH) $(SYNTH_SCRIPT) $(LIB) $(OUT) $(THREADS) $(RTL_FILES) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; false; }; } && \
	tclsh scripts/count_cells.tcl $(LIB) $@ > $(OUT)/synth_units.rpt && \
	cat $(OUT)/synth_units.rpt && \
	$(CHECK_CELLS) $@ && \
	$(STAMP); }

# Layout stages, each from the database of the one before

FLOW_SETTINGS = flow/settings.tcl
export DESIGN LIB OUT

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb: $(OUT)/synth.v $(LIB)/fakeram7_2048x39_routing.lef $(FLOW_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl \
		flow/scan_insert.tcl flow/check_supply.tcl $(SDC_FILES) tools/tools.mk
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/2_floorplan.log flow/floorplan.tcl && \
	$(CHECK_CELLS) $(OUT)/2_floorplan.def && \
	$(STAMP); }

$(OUT)/3_1_stitched.odb: $(OUT)/2_floorplan.odb $(FLOW_SETTINGS) flow/scan_stitch.tcl $(SDC_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/3_1_stitched.log flow/scan_stitch.tcl && \
	$(CHECK_CELLS) $(OUT)/3_1_stitched.def && \
	$(STAMP); }

global: $(OUT)/3_2_global.odb

$(OUT)/3_2_global.odb: $(OUT)/3_1_stitched.odb $(FLOW_SETTINGS) flow/global_place.tcl flow/check_supply.tcl $(SDC_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/3_2_global.log flow/global_place.tcl && \
	$(CHECK_CELLS) $(OUT)/3_2_global.def $(OUT)/3_2_global.v && \
	$(STAMP); }

$(OUT)/3_2_global.def $(OUT)/3_2_global.v: $(OUT)/3_2_global.odb ;

# Spare cells, in a layout made with SPARES=1: fixed clusters between global and detailed placement
PLACE_START = $(if $(SPARES),$(OUT)/3_2_spares.odb,$(OUT)/3_2_global.odb)

$(OUT)/3_2_spares.odb: $(OUT)/3_2_global.odb $(FLOW_SETTINGS) flow/spares.tcl flow/check_supply.tcl
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/3_2_spares.log flow/spares.tcl && \
	$(CHECK_CELLS) $(OUT)/3_2_spares.def && \
	$(STAMP); }

place: $(OUT)/3_3_place.odb $(OUT)/reports/place_func.rpt $(OUT)/reports/place_shift.rpt

$(OUT)/3_3_place.odb: $(PLACE_START) $(FLOW_SETTINGS) flow/place.tcl flow/check_supply.tcl $(SDC_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/3_3_place.log flow/place.tcl && \
	$(CHECK_CELLS) $(OUT)/3_3_place.def && \
	$(STAMP); }

$(OUT)/3_3_place.def: $(OUT)/3_3_place.odb ;

$(OUT)/reports/place_%.rpt: $(OUT)/3_3_place.odb $(FLOW_SETTINGS) flow/report_timing.tcl $(SDC_FILES)
	@mkdir -p $(OUT)/reports
	$(UNCHANGED) || { \
	SIGNOFF_MODE=$* $(PNR_RUN) -log $(OUT)/reports/place_$*.log flow/report_timing.tcl && \
	$(STAMP); }

# Clock tree, routing and the final database
# Each stage reads the database of the one before. The hold repairs list the buffers that they add.

PNR_HOOK_FILES = $(wildcard tools/pnr_hooks.tcl)

cts: $(OUT)/4_cts.odb

$(OUT)/4_cts.odb: $(OUT)/3_3_place.odb $(FLOW_SETTINGS) flow/cts.tcl flow/check_supply.tcl $(SDC_FILES) $(PNR_HOOK_FILES)
	@mkdir -p $(OUT)/reports
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/4_cts.log flow/cts.tcl && \
	$(STAMP); }

$(OUT)/5_1_global_route.odb: $(OUT)/4_cts.odb $(FLOW_SETTINGS) flow/global_route.tcl $(SDC_FILES) $(PNR_HOOK_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/5_1_global_route.log flow/global_route.tcl && \
	$(STAMP); }

route: $(OUT)/5_2_route.odb

$(OUT)/5_2_route.odb: $(OUT)/5_1_global_route.odb $(FLOW_SETTINGS) flow/detail_route.tcl flow/check_supply.tcl \
		$(SDC_FILES) $(PNR_HOOK_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/5_2_route.log flow/detail_route.tcl && \
	$(STAMP); }

# The ECO stage repairs what extraction still shows, then writes the database, DEF and netlist before the
# final extraction
final: $(OUT)/final.odb

$(OUT)/final.odb: $(OUT)/5_2_route.odb $(FLOW_SETTINGS) flow/final.tcl flow/check_supply.tcl $(SDC_FILES) \
		$(PNR_HOOK_FILES)
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/final.log flow/final.tcl && \
	$(CHECK_CELLS) $(OUT)/final.def $(OUT)/final.v && \
	$(STAMP); }

$(OUT)/final.def $(OUT)/final.v: $(OUT)/final.odb ;

# GDS: the routed DEF with the cells' own layouts; the SRAM views have none and keep their LEF outline and pins
GDS_CELLS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS = $(GDS_PYTHON) scripts/merge_gds.py $(KIT)/KLayout/asap7.lyt $(1) $(2) \
	--lef $(LIB)/asap7_tech_1x.lef $(CELL_LEFS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lef) \
	--gds $(GDS_CELLS) --empty '^fake(ram|regfile)'

gds: $(OUT)/final.gds

$(OUT)/final.gds: $(OUT)/final.def scripts/merge_gds.py $(LIB)/approved_cells.txt
	$(UNCHANGED) || { \
	$(call MERGE_GDS,$(OUT)/final.def,$@) && \
	$(STAMP); }

# Hand-off views: GDS, netlist, abstract LEF, Liberty timing models and SPEF at each corner, and the constraints.
# Each model is written in a session of its own, so that no other corner's delays leak into it: func at every
# corner, and shift at SS.
VIEW_CORNERS = SS TT FF
VIEW_SHIFT_CORNERS = SS
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),$(OUT)/views/$(DESIGN)_shift_$(corner).lib)

# The views of the delivered designs, each with functional ECO 3: release 1.1 at 850 MHz, revision B of the 1.0 GHz
# grade, the compact outline and the register-file derivative. Release 1.0's are still built by views-release, release
# 1.2's grade without spare cells by grade-views, and the layouts before ECO 3 by eco1-views, eco2-views,
# compact-views and rf-views.
views: eco3-views

views-release: $(VIEW_MODELS) $(OUT)/final.gds
	cp $(OUT)/final.gds $(OUT)/final.v $(OUT)/views/

$(OUT)/views/$(DESIGN)_%.lib: $(OUT)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	@mkdir -p $(OUT)/views
	$(UNCHANGED) || { \
	VIEW_CORNER=$* SIGNOFF_MODE=func $(PNR_RUN) -log $(OUT)/views/$*.log flow/views.tcl && \
	$(STAMP); }

$(OUT)/views/$(DESIGN)_shift_%.lib: $(OUT)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	@mkdir -p $(OUT)/views
	$(UNCHANGED) || { \
	VIEW_CORNER=$* SIGNOFF_MODE=shift $(PNR_RUN) -log $(OUT)/views/shift_$*.log flow/views.tcl && \
	$(STAMP); }

# Read-back of the views: the LEF alone against the die and the ports, then for each model the final netlist with
# the corner's SPEF and the mode's SDC, and the model in a small top against that netlist's port paths. Every
# session runs, and the target fails if any of them failed.
VIEW_CHECKS = $(foreach corner,$(VIEW_CORNERS),func:$(corner)) $(foreach corner,$(VIEW_SHIFT_CORNERS),shift:$(corner))

# $(call CHECK_VIEWS,DIR) reads back the views in DIR/views
CHECK_VIEWS = mkdir -p $(1)/views_check; \
	status=0; \
	OUT=$(1) VIEW_CHECK=lef $(PNR_RUN) -log $(1)/views_check/lef.log flow/views_check.tcl || status=1; \
	for view in $(VIEW_CHECKS); do \
		mode=$${view%:*}; corner=$${view\#*:}; \
		rm -f $(1)/views_check/$${mode}_$$corner.block; \
		OUT=$(1) VIEW_CHECK=block SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR_RUN) -log $(1)/views_check/block_$${mode}_$$corner.log flow/views_check.tcl || status=1; \
		OUT=$(1) VIEW_CHECK=model SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner \
			$(PNR_RUN) -log $(1)/views_check/model_$${mode}_$$corner.log flow/views_check.tcl || status=1; \
	done; \
	grep -h '^\(PASS\|FAIL\)' $(1)/views_check/lef.log $(1)/views_check/block_*.log $(1)/views_check/model_*.log; \
	exit $$status

.PHONY: views-check views-check-release views-release
# The deliveries' views are read back, each in full, and the target fails if any failed
views-check: eco3-views-check

views-check-release: views-release flow/views_check.tcl
	$(call CHECK_VIEWS,$(OUT))

# Cells are drawn only when the picture is large, so it is drawn at four times the size and scaled down
picture: $(OUT)/layout.png

$(OUT)/layout.png: $(OUT)/final.def flow/picture.tcl $(LIB)/approved_cells.txt
	$(UNCHANGED) || { \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(OUT)/picture.log 2>&1 && \
	convert $(OUT)/layout_full.png -resize 800x -colors 64 PNG8:$@ && \
	$(STAMP); }

# Checks on the global placement

# Every constraint of both modes must match an object, and every endpoint must be timed
check-setup: $(OUT)/3_2_global.odb flow/check_setup.tcl $(SDC_FILES)
	SIGNOFF_MODE=func $(PNR_RUN) -log $(OUT)/check_setup_func.log flow/check_setup.tcl
	SIGNOFF_MODE=shift $(PNR_RUN) -log $(OUT)/check_setup_shift.log flow/check_setup.tcl

# The constraint check must reject an exception on a missing port and an untimed clock domain
check-setup-fails: $(OUT)/3_2_global.odb
	! CHECK_SDC=tests/cases/loose_constraints.sdc $(PNR_RUN) -log $(OUT)/check_setup_fails.log flow/check_setup.tcl
	grep -q "constraint matches nothing" $(OUT)/check_setup_fails.log
	grep -q "untimed endpoint" $(OUT)/check_setup_fails.log
	! CHECK_SDC=tests/cases/unlisted_false_path.sdc $(PNR_RUN) -log $(OUT)/check_setup_unlisted.log flow/check_setup.tcl
	test "$$(grep -c '^FAIL untimed endpoint or clock pin: .*/SI$$' $(OUT)/check_setup_unlisted.log)" -eq 7
	grep -q "excepted endpoint: .*reached only from scan_in\[1\]" $(OUT)/check_setup_unlisted.log

# The supply check must reject a flop whose VDD pin is off its net
check-supply-fails: $(OUT)/3_2_global.odb
	! $(PNR_RUN) -log $(OUT)/check_supply_fails.log tests/cases/unconnected_supply.tcl
	grep -q "1 supply pins unconnected" $(OUT)/check_supply_fails.log

# Floorplan, macro and scan targets, held on the last CI database
FLOORPLAN_DB = $(OUT)/3_2_global.odb

check-floorplan: $(FLOORPLAN_DB)
	env CHECK_DB=$(FLOORPLAN_DB) $(PNR_RUN) scripts/check_floorplan.tcl

# The floorplan check must reject a layout with a turned macro, an overlapping one, pins out of order and a square
# core
check-floorplan-fails: $(FLOORPLAN_DB)
	env CHECK_DB=$(FLOORPLAN_DB) $(PNR_RUN) tests/cases/bad_floorplan.tcl
	! env CHECK_DB=$(OUT)/bad_floorplan.odb CHECK_START_DEF=$(OUT)/bad_floorplan.def $(PNR_RUN) scripts/check_floorplan.tcl \
		> $(OUT)/check_floorplan_fails.log
	cat $(OUT)/check_floorplan_fails.log
	grep -q "FAIL slot memory" $(OUT)/check_floorplan_fails.log
	grep -q "overlaps" $(OUT)/check_floorplan_fails.log
	grep -q "FAIL core .* ratio" $(OUT)/check_floorplan_fails.log
	grep -q "^FAIL starting utilization" $(OUT)/check_floorplan_fails.log

# Equivalence of the global placement netlist with the RTL; anything short of a proof fails

equiv: $(OUT)/equiv.log

$(OUT)/equiv_netlist.v: $(OUT)/3_2_global.odb scripts/equiv_netlist.tcl
	$(UNCHANGED) || { \
	$(PNR_RUN) -log $(OUT)/equiv_netlist.log scripts/equiv_netlist.tcl && \
	$(STAMP); }

$(OUT)/equiv.log: $(OUT)/equiv_netlist.v $(OUT)/synth.v $(RTL_FILES) $(EQUIV_FILES)
	$(UNCHANGED) || { \
	{ $(EQUIV_RUN) $(OUT) $(LIB) $(THREADS) $(RTL_FILES) > $@ 2>&1 || { tail -20 $@; false; }; } && \
	tail -3 $@ && \
	$(STAMP); }

# Early sign-off: constraints and taps on the global placement

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

early: $(OUT)/early.log

$(OUT)/early.log: $(OUT)/3_2_global.def $(SIGNOFF_CONFIG) design.json $(SDC_FILES) $(LIB)/approved_cells.txt
	$(UNCHANGED) || { \
	{ signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_2_global.def --out $(OUT)/early -j $(THREADS) > $@ 2>&1 || { cat $@; false; }; } && \
	cat $@ && \
	$(STAMP); }

# What CI runs on every landing: the flow through global placement and its checks, on eight threads

flow: $(OUT)/3_2_global.odb check-setup check-cells-fails check-setup-fails check-supply-fails equiv early \
	check-floorplan check-floorplan-fails

# CI stops at global placement, where the specification's CI list ends. The rest of the layout, the own checks on
# the final netlist and database and their failing cases run with the full sign-off.
ci-flow:
	$(MAKE) THREADS=8 flow

# Sign-off's function checks: the lock, design.json, the bench, its coverage and its mutants

SIGNOFF_JOBS ?= 8

function: lib
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# Full sign-off of the six configurations: release 1.0's routed design, release 1.1 (functional ECO 1 on release 1.0's
# database, then functional ECO 3 on ECO 1's), the 1.0 GHz grade with spare cells, revision B (functional ECO 2 on the
# grade's database, then ECO 3 on ECO 2's), and the compact outline and the register-file derivative, each with ECO 3
# on its database. The layouts are built first. The sign-off runs then go SIGNOFF_PARALLEL at a time, with
# SIGNOFF_SPLIT_JOBS jobs each, and the project's own checks of each configuration follow, one configuration at a time, since their bad inputs share folders. Every run and check runs,
# and the target fails if any of them failed. A sign-off run's own process grew to 8 to 13 GB here, so three side by
# side need about 40 GB with their tools.
OWN_CHECKS = check-final-cells check-floorplan-final check-vt-share check-hold-buffers check-clock-tree scan-shift xprop \
	survivor-props
OWN_CHECK_FAILS = check-vt-share-fails check-hold-buffers-fails check-clock-tree-fails scan-shift-fails xprop-fails \
	survivor-props-fails
SIGNOFF_SPLIT_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_RUNS = signoff-run-release signoff-run-eco1 signoff-run-grade signoff-run-eco2 signoff-run-compact signoff-run-rf

.PHONY: $(SIGNOFF_RUNS) rebuild-check rebuild-check-fails

layout-checks: $(OUT)/final.gds
	$(MAKE) -k $(OWN_CHECKS) $(OWN_CHECK_FAILS) $(UNGATED_XPROP) UNGATED=$(OUT)/final.v

# Sign-off of the six configurations (release 1.0, release 1.1, the 1.0 GHz grade with spare cells, revision B, the
# compact outline and the register-file derivative, the last four with functional ECO 3), two runs at a time, then
# the own checks of each and the rebuild check of the earlier layouts. Every part runs, and the target fails if any of them
# failed.
signoff: $(OUT)/final.gds eco1 grade-spares eco2 compact rf eco3
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) --no-print-directory $(SIGNOFF_RUNS) SIGNOFF_JOBS=$(SIGNOFF_SPLIT_JOBS) || status=1; \
	$(MAKE) layout-checks 2>&1 | tee build/signoff/own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco3-eco1-checks 2>&1 | tee build/signoff/eco1_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) grade-spares-checks 2>&1 | tee build/signoff/grade_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco3-eco2-checks 2>&1 | tee build/signoff/eco2_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco3-compact-checks 2>&1 | tee build/signoff/compact_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) eco3-rf-checks 2>&1 | tee build/signoff/rf_own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) rebuild-check rebuild-check-fails 2>&1 | tee build/signoff/rebuild_check.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# One configuration's sign-off run, its log shown once it has ended
signoff-run-release: $(OUT)/final.gds
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/full.log 2>&1; \
	status=$$?; cat build/signoff/full.log; exit $$status

signoff-run-eco1: eco3-eco1
	@mkdir -p build/signoff
	signoff run $(ECO1_CONFIG) --out build/signoff/eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/eco1.log 2>&1; \
	status=$$?; cat build/signoff/eco1.log; exit $$status

signoff-run-grade: grade-spares
	@mkdir -p build/signoff
	signoff run $(GRADE_CONFIG) --out build/signoff/grade -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/grade.log 2>&1; \
	status=$$?; cat build/signoff/grade.log; exit $$status

signoff-run-eco2: eco3-eco2
	@mkdir -p build/signoff
	signoff run $(ECO2_CONFIG) --out build/signoff/eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/eco2.log 2>&1; \
	status=$$?; cat build/signoff/eco2.log; exit $$status

# The earlier layouts rebuild from these sources to their recorded final DEFs: release 1.0, release 1.1 (functional
# ECO 1), release 1.2's 1.0 GHz grade without spare cells, the grade with spare cells and functional ECO 2 on it
# (release 1.3), the compact outline (release 1.4) and the register-file derivative (release 1.5), on which
# functional ECO 3 is made
REBUILT_DEFS = signoff/rebuilt_defs.sha256

rebuild-check: $(OUT)/final.def eco1 grade grade-spares eco2 compact rf
	sha256sum -c $(REBUILT_DEFS)

# A list with one changed digit must fail
rebuild-check-fails: $(REBUILT_DEFS)
	@mkdir -p build/own_checks
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(REBUILT_DEFS) \
		> build/own_checks/rebuilt_defs_bad.sha256
	! sha256sum -c build/own_checks/rebuilt_defs_bad.sha256 > build/own_checks/rebuild_check_fails.log 2>&1
	cat build/own_checks/rebuild_check_fails.log
	grep -q "FAILED" build/own_checks/rebuild_check_fails.log

# Approved list on the final netlist and database
check-final-cells: $(OUT)/final.odb $(LIB)/approved_cells.txt
	$(CHECK_CELLS) $(OUT)/final.def $(OUT)/final.v

# Floorplan, macro, pin and scan targets on the final database
check-floorplan-final: $(OUT)/final.odb
	env CHECK_DB=$(OUT)/final.odb $(PNR_RUN) scripts/check_floorplan.tcl

# The test command: everything CI runs on a landing, in two lanes side by side once the restricted views are built:
# the function checks of release 1.0 and functional ECO 1, functional ECO 2's bench with its failing case on the
# grade's RTL and the register-file derivative's bench, on six sign-off jobs, and the flow through global placement
# of release 1.0, the 1.0 GHz grade's checks, and the compact outline's and the register-file derivative's floorplan
# and global placement, on eight threads. Within a lane the steps run one after
# another, and each step's output is shown together when that step ends.
.PHONY: ci-function-lane ci-flow-lane
ci: lib
	$(MAKE) -k -j 2 -Otarget --no-print-directory ci-function-lane ci-flow-lane SIGNOFF_JOBS=6

ci-function-lane:
	$(MAKE) -j 1 --no-print-directory function
	$(MAKE) -j 1 --no-print-directory survivor-props survivor-props-fails
	$(MAKE) -j 1 --no-print-directory eco1-function eco1-bench-fails
	$(MAKE) -j 1 --no-print-directory eco2-ci eco2-bench-fails
	$(MAKE) -j 1 --no-print-directory rf-function

ci-flow-lane:
	$(MAKE) -j 1 --no-print-directory ci-flow
	$(MAKE) -j 1 --no-print-directory grade-ci
	$(MAKE) -j 1 --no-print-directory compact-ci
	$(MAKE) -j 1 --no-print-directory rf-ci

clean:
	rm -rf $(OUT)

# Functional ECO 1 on the released database
include eco/eco1.mk

# The 1.0 GHz grade, implemented anew in the same outline and pins
include grade/grade.mk

# Revision B base of the grade, with spare cells
include grade/spares.mk

# Functional ECO 2 in metal alone on the grade's spare cells
include eco/eco2.mk

# The compact outline: release 1.1's function at 65% starting utilization, with spare cells
include compact/compact.mk

# The register-file derivative: one two-port register file per heap bank, 13 macros, in a smaller outline
include rf/rf.mk

# Functional ECO 3, the register-port reset mend, on the routed databases of the four delivered configurations
include eco/eco3.mk
