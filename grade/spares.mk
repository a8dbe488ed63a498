# Revision B base of the 1.0 GHz grade: the grade laid out again with spare cells (doc/plan.rst, section "Spare
# cells"). Its copy is the grade's with the spare stage's settings, and the flow's rules run there with SPARES=1.
# Release 1.2's grade layout stays in build/grade and still rebuilds from the grade's own copy.

SPARES_LAYOUT = build/grade_spares
SPARES_SRC = $(SPARES_LAYOUT)/src
SPARES_MAKE = $(MAKE) --no-print-directory -C $(SPARES_SRC) OUT=$(SPARES_LAYOUT) SPARES=1

.PHONY: grade-spares grade-spares-src grade-spares-place grade-spares-route grade-spares-checks grade-spares-equiv \
	grade-spares-views grade-spares-views-check grade-spares-picture

grade-spares: grade-spares-src grade-src lib
	$(SPARES_MAKE) $(SPARES_LAYOUT)/final.gds

grade-spares-src: $(SPARES_SRC)/design.json

$(SPARES_SRC)/design.json: design.json $(RTL_FILES) $(SDC_FILES) $(wildcard tb/*.sv tb/*.rst tb/gate/*.sv flow/*.tcl flow/*.txt) \
		$(SPARES_PATCHES) eco/design_copy.py
	$(UNCHANGED) || { \
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC) && \
	cp -r rtl tb constraints flow $(SPARES_SRC)/ && \
	for patch in $(SPARES_PATCHES); do patch -s -d $(SPARES_SRC) -p1 < $$patch || exit 1; done && \
	for link in $(GRADE_LINKS); do ln -s $(CURDIR)/$$link $(SPARES_SRC)/$$link || exit 1; done && \
	ln -s ../.. $(SPARES_SRC)/build && \
	python3 eco/design_copy.py design.json $(SPARES_SRC) $(GRADE_PERIOD_NS) > $@ && \
	$(STAMP); }

# Stages for judging the spare plan: placement with its timing reports, global route
grade-spares-place: grade-spares-src lib
	$(SPARES_MAKE) place

grade-spares-route: grade-spares-src lib
	$(SPARES_MAKE) $(SPARES_LAYOUT)/5_1_global_route.odb

# Own checks of the release on the base's netlist and database, in its copy, each with its bad input, and the final
# netlist's equivalence with the grade's RTL. Every check runs, and the target fails if any of them failed.
SPARES_EQUIV = $(SPARES_LAYOUT)/final_equiv

grade-spares-checks: grade-spares
	status=0; \
	$(SPARES_MAKE) -k $(GRADE_CHECKS) check-spares $(GRADE_CHECK_FAILS) check-spares-fails $(UNGATED_XPROP) \
		UNGATED=$(SPARES_LAYOUT)/final.v DB=$(SPARES_LAYOUT)/final.odb \
		NETLIST=$(SPARES_LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory grade-spares-equiv || status=1; \
	exit $$status

grade-spares-equiv: grade-spares
	rm -rf $(SPARES_EQUIV) && mkdir -p $(SPARES_EQUIV) && cp -r $(SPARES_LAYOUT)/stages $(SPARES_EQUIV)/
	( cd $(SPARES_SRC) && env EQUIV_DB=$(SPARES_LAYOUT)/final.odb OUT=$(SPARES_EQUIV) \
		$(PNR_RUN) -log $(SPARES_EQUIV)/equiv_netlist.log scripts/equiv_netlist.tcl ) > $(SPARES_EQUIV)/equiv_netlist.out 2>&1
	$(EQUIV_RUN) $(SPARES_EQUIV) $(LIB) $(THREADS) $(addprefix $(SPARES_SRC)/,$(RTL_FILES)) > $(SPARES_EQUIV)/equiv.log 2>&1 || \
		{ tail -20 $(SPARES_EQUIV)/equiv.log; false; }
	tail -3 $(SPARES_EQUIV)/equiv.log

grade-spares-views: grade-spares
	$(SPARES_MAKE) views-release

grade-spares-views-check: grade-spares-views
	$(SPARES_MAKE) views-check-release

grade-spares-picture: grade-spares
	$(SPARES_MAKE) picture
