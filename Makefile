# Rosetown-ECR block flow

DESIGN = rosetown_ecr
THREADS ?= 4
KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

include tools/tools.mk

LIB = build/lib
OUT = build/$(DESIGN)
SCRATCH = /var/cache/rosetown/build/flow

RTL_FILES = rtl/rosetown_pkg.sv $(filter-out rtl/rosetown_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(wildcard constraints/*.sdc)
CHECK_CELLS = tclsh scripts/check_cells.tcl $(LIB)/approved_cells.txt

.PHONY: all lib synth floorplan place flow ci check-cells-fails check-floorplan check-floorplan-fails clean
.DELETE_ON_ERROR:

all: place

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
	tclsh scripts/restrict_library.tcl liberty $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$*_nldm_$(KIT_DATE.$(firstword $(subst _, ,$*))).lib*) $@

$(LIB)/asap7sc7p5t_28_%_1x.lef: scripts/restrict_library.tcl
	@mkdir -p $(LIB)
	tclsh scripts/restrict_library.tcl lef $(KIT)/lef/asap7sc7p5t_28_$*_1x_220121a.lef $@

$(LIB)/asap7_tech_1x.lef:
	@mkdir -p $(LIB)
	cp $(KIT)/lef/asap7_tech_1x_201209.lef $@

$(LIB)/fakeram%.lib:
	@mkdir -p $(LIB)
	cp $(KIT)/lib/NLDM/fakeram$*.lib $@

$(LIB)/fakeram%.lef:
	@mkdir -p $(LIB)
	cp $(KIT)/lef/fakeram$*.lef $@

$(LIB)/approved_cells.txt: $(LIB_VIEWS)
	tclsh scripts/restrict_library.tcl approved $@ $(filter %_SS.lib,$(CELL_LIBS)) $(CELL_LEFS) $(foreach macro,$(MACROS),$(LIB)/$(macro).lef)

# The approved-list check must reject a netlist with a fractional-drive cell
check-cells-fails: $(LIB)/approved_cells.txt
	! $(CHECK_CELLS) tests/cases/banned_cell.v

# Synthesis

synth: $(OUT)/synth.v

$(OUT)/synth.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(LIB)/approved_cells.txt
	@mkdir -p $(OUT)
	$(SYNTH) $(SYNTH_SCRIPT) $(LIB) $(OUT) $(THREADS) $(RTL_FILES) > $(OUT)/synth.log 2>&1 || (tail -20 $(OUT)/synth.log; false)
	tclsh scripts/count_cells.tcl $(LIB) $@ > $(OUT)/synth_units.rpt
	cat $(OUT)/synth_units.rpt
	$(CHECK_CELLS) $@

# Layout stages, each from the database of the one before

FLOW_SETTINGS = flow/settings.tcl
export DESIGN LIB OUT SCRATCH

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb: $(OUT)/synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl flow/scan_insert.tcl $(SDC_FILES)
	$(PNR_RUN) -log $(OUT)/2_floorplan.log flow/floorplan.tcl
	$(CHECK_CELLS) $(OUT)/2_floorplan.def

$(OUT)/3_1_stitched.odb: $(OUT)/2_floorplan.odb flow/scan_stitch.tcl
	$(PNR_RUN) -log $(OUT)/3_1_stitched.log flow/scan_stitch.tcl
	$(CHECK_CELLS) $(OUT)/3_1_stitched.def

$(OUT)/3_2_global.odb: $(OUT)/3_1_stitched.odb flow/global_place.tcl
	$(PNR_RUN) -log $(OUT)/3_2_global.log flow/global_place.tcl
	$(CHECK_CELLS) $(OUT)/3_2_global.def

place: $(OUT)/3_3_place.odb $(OUT)/reports/place_func.rpt $(OUT)/reports/place_shift.rpt

$(OUT)/3_3_place.odb: $(OUT)/3_2_global.odb flow/place.tcl
	$(PNR_RUN) -log $(OUT)/3_3_place.log flow/place.tcl
	$(CHECK_CELLS) $(OUT)/3_3_place.def

$(OUT)/reports/place_%.rpt: $(OUT)/3_3_place.odb flow/report_timing.tcl $(SDC_FILES)
	@mkdir -p $(OUT)/reports
	SIGNOFF_MODE=$* $(PNR_RUN) -log $(OUT)/reports/place_$*.log flow/report_timing.tcl

# Floorplan and scan targets on the placed design

check-floorplan: $(OUT)/3_3_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# The floorplan check must reject a layout with a turned macro and pins out of order
check-floorplan-fails: $(OUT)/3_3_place.odb
	$(PNR_RUN) tests/cases/bad_floorplan.tcl
	! env CHECK_DB=$(OUT)/bad_floorplan.odb $(PNR_RUN) scripts/check_floorplan.tcl

# What CI runs on every landing: the flow through global placement and its checks
flow: $(OUT)/3_2_global.odb check-cells-fails

ci: flow

clean:
	rm -rf $(OUT)
