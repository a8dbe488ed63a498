# Gate-level simulations of the layout netlist: scan shift and four-state reset

ifndef GATE_SIM
include tools/tools.mk
endif

NETLIST ?= build/rosetown_ecr/final.v
# The gate-level benches and their cell model list; a patched copy's may be given
GATE_TB_DIR ?= tb/gate
GATE_SIM_DIR = build/gate_sim
GATE_SIM_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog
# One folder for each netlist, named after its path, so that the release's and the ECO's final netlists keep theirs
GATE_SIM_RUN = $(GATE_SIM_DIR)/$(subst /,_,$(basename $(NETLIST)))

.PHONY: scan-shift scan-shift-fails xprop xprop-fails xprop-staggered-fails

# Cell models and chain trace for one netlist

$(GATE_SIM_RUN)/models.f: $(NETLIST) $(GATE_TB_DIR)/cell_models.sh
	@mkdir -p $(@D)
	sh $(GATE_TB_DIR)/cell_models.sh $(GATE_SIM_KIT) $(@D)/cells $(NETLIST) $@.tmp
	printf '%s\n' $(NETLIST) >> $@.tmp
	mv $@.tmp $@

# A chain that fails the trace gets a row of -1, so the simulation still runs and reports what it sees
$(GATE_SIM_RUN)/chains.txt: $(NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $(NETLIST) $@.tmp > $(GATE_SIM_RUN)/trace.log; \
	status=$$?; cat $(GATE_SIM_RUN)/trace.log; \
	test -s $@.tmp && mv $@.tmp $@ && echo $$status > $(GATE_SIM_RUN)/trace.status

# Scan shift at 100 MHz, which passes only when both the trace and the simulation pass

scan-shift: $(GATE_SIM_RUN)/models.f $(GATE_SIM_RUN)/chains.txt $(GATE_TB_DIR)/scan_shift_tb.sv
	$(call GATE_SIM,scan_shift_tb,$<,$(GATE_TB_DIR)/scan_shift_tb.sv) +chains=$(GATE_SIM_RUN)/chains.txt \
		> $(GATE_SIM_RUN)/scan_shift.log 2>&1; \
	status=$$?; grep -E "PASS|FAIL|error" $(GATE_SIM_RUN)/scan_shift.log; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(GATE_SIM_RUN)/scan_shift.log && \
	test "$$(cat $(GATE_SIM_RUN)/trace.status)" -eq 0

# Two broken copies: one scan input moved past a flop, and one flop whose scan enable is tied low
BROKEN_SCAN = relink scan_enable

scan-shift-fails: $(NETLIST)
	@for fault in $(BROKEN_SCAN); do \
		copy=$(GATE_SIM_DIR)/broken_$$fault.v; \
		tclsh tests/cases/broken_scan_chain.tcl $$fault $(NETLIST) $$copy || exit 1; \
		if $(MAKE) --no-print-directory -f gate_sim.mk scan-shift NETLIST=$$copy; then \
			echo "the shift check passed a netlist with a broken chain ($$fault)"; exit 1; \
		fi; \
		grep -q "FAIL chain 3" $(GATE_SIM_DIR)/$(subst /,_,$(GATE_SIM_DIR))_broken_$$fault/scan_shift.log || { \
			echo "the simulation did not fail chain 3 ($$fault)"; exit 1; }; \
		echo "broken chain ($$fault) fails as it should"; \
	done

# Four-state reset from an unknown state, in each order of the two resets that the bench names

XPROP_ORDERS = together staggered reg_first

xprop: $(GATE_SIM_RUN)/models.f $(GATE_TB_DIR)/xprop_tb.sv
	@status=0; \
	for order in $(XPROP_ORDERS); do \
		$(call GATE_SIM,xprop_tb,$<,$(GATE_TB_DIR)/xprop_tb.sv) +order=$$order > $(GATE_SIM_RUN)/xprop_$$order.log 2>&1; \
		run=$$?; grep -vE "^\s*$$" $(GATE_SIM_RUN)/xprop_$$order.log | tail -30; \
		if test $$run -eq 0 && grep -q "^XPROP PASS" $(GATE_SIM_RUN)/xprop_$$order.log; then \
			echo "xprop $$order: pass"; else echo "xprop $$order: FAIL"; status=1; fi; \
	done; \
	exit $$status

# A copy whose register-port state flops have lost their reset. reg_ack must be among the failures, so that a
# failure elsewhere does not count.
xprop-fails: $(NETLIST)
	tclsh tests/cases/cut_reset.tcl $(NETLIST) $(GATE_SIM_DIR)/cut_reset.v
	! $(MAKE) --no-print-directory -f gate_sim.mk xprop NETLIST=$(GATE_SIM_DIR)/cut_reset.v XPROP_ORDERS=together
	grep -q "FAIL reg_ack" $(GATE_SIM_DIR)/$(subst /,_,$(GATE_SIM_DIR))_cut_reset/xprop_together.log

# The staggered order on a netlist whose request leaves the register port without the reset's gate (UNGATED, the
# layout that a register-port reset mend was made on) must fail: the core, out of its reset before the next clk_reg
# edge, takes the port's unknown request and writes the unknown into CONTROL, so s_axis_tready is unknown.
UNGATED ?=

# The own checks of a layout without those gates (UNGATED, its final netlist): the four-state check in the orders that
# such a layout passes, and the staggered order as its failing case (interface, section "Resets")
UNGATED_XPROP = xprop-staggered-fails XPROP_ORDERS="together reg_first"

xprop-staggered-fails:
	test -n "$(UNGATED)" && test -f "$(UNGATED)"
	! $(MAKE) --no-print-directory -f gate_sim.mk xprop NETLIST=$(UNGATED) XPROP_ORDERS=staggered
	grep -q "FAIL s_axis_tready" $(GATE_SIM_DIR)/$(subst /,_,$(basename $(UNGATED)))/xprop_staggered.log
