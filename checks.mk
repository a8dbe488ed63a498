# Own checks on a layout and its netlist, with their bad inputs

DB ?= $(OUT)/final.odb
NETLIST ?= $(OUT)/final.v
STAGE ?= final
HOLD_LIST_DIR ?= $(OUT)
REPORT_OUT ?= $(OUT)
CASE_DIR = build/own_checks
SPEF_ENV = $(if $(SPEF_SS),SPEF_SS=$(SPEF_SS)) $(if $(SPEF_FF),SPEF_FF=$(SPEF_FF))

# The layout and netlist are no prerequisites, because this file is read before OUT is set. A missing one
# fails the check.

.PHONY: check-vt-share check-hold-buffers check-clock-tree check-vt-share-fails check-hold-buffers-fails \
	check-clock-tree-fails

check-vt-share:
	env CHECK_NETLIST=$(NETLIST) $(PNR_RUN) scripts/check_vt_share.tcl

check-hold-buffers:
	env CHECK_DB=$(DB) HOLD_LIST_DIR=$(HOLD_LIST_DIR) $(PNR_RUN) scripts/check_hold_buffers.tcl

check-clock-tree:
	env CHECK_DB=$(DB) STAGE=$(STAGE) OUT=$(REPORT_OUT) $(SPEF_ENV) $(PNR_RUN) scripts/report_clock_tree.tcl

# Each check must reject its bad input with the FAIL line named
check-vt-share-fails:
	@mkdir -p $(CASE_DIR)
	env CHECK_NETLIST=$(NETLIST) $(PNR_RUN) tests/cases/slvt_netlist.tcl
	! env CHECK_NETLIST=$(CASE_DIR)/slvt_netlist.v $(PNR_RUN) scripts/check_vt_share.tcl > $(CASE_DIR)/check_vt_share_fails.log
	cat $(CASE_DIR)/check_vt_share_fails.log
	grep -q "^FAIL SLVT share" $(CASE_DIR)/check_vt_share_fails.log

check-hold-buffers-fails:
	@mkdir -p $(CASE_DIR)
	env CHECK_DB=$(DB) HOLD_LIST_DIR=$(HOLD_LIST_DIR) $(PNR_RUN) tests/cases/extra_hold_buffers.tcl
	! env CHECK_DB=$(CASE_DIR)/extra_hold_buffers.odb HOLD_LIST_DIR=$(CASE_DIR)/extra_hold_buffers $(PNR_RUN) \
		scripts/check_hold_buffers.tcl > $(CASE_DIR)/check_hold_buffers_fails.log
	cat $(CASE_DIR)/check_hold_buffers_fails.log
	grep -q "^FAIL hold buffers .* of the logic cell area" $(CASE_DIR)/check_hold_buffers_fails.log

# The bad input's report goes to build/own_checks/reports, not beside the flow's
check-clock-tree-fails:
	@mkdir -p $(CASE_DIR)
	env CHECK_DB=$(DB) $(PNR_RUN) tests/cases/late_port_register.tcl
	! env CHECK_DB=$(CASE_DIR)/late_port_register.odb STAGE=late_port_register OUT=$(CASE_DIR) $(PNR_RUN) \
		scripts/report_clock_tree.tcl > $(CASE_DIR)/check_clock_tree_fails.log
	cat $(CASE_DIR)/check_clock_tree_fails.log
	grep -q "^FAIL port register .*s_axis_tdata\[0\]" $(CASE_DIR)/check_clock_tree_fails.log

# Premises of the arguments for the mutants that the sign-off command's proofs leave undecided, in the bench's twelve
# runs on the RTL (run record "Mutant proofs and patience"), and their bad inputs: a bank whose end-seen flag is set
# by reset, heap macros that rewrite every word at every idle edge, and a driver that breaks each premise once
SURVIVOR_DIR = build/survivor_props
SURVIVOR_JOBS ?= 4

.PHONY: survivor-props survivor-props-fails

survivor-props:
	python3 scripts/survivor_props.py $(SURVIVOR_DIR)/runs --jobs $(SURVIVOR_JOBS)

survivor-props-fails:
	@mkdir -p $(SURVIVOR_DIR)
	python3 scripts/survivor_props.py $(SURVIVOR_DIR)/cases --cases
	sed "s/      end_seen <= 1'b0;/      end_seen <= (BANK == 0);/" rtl/heap_bank.sv > $(SURVIVOR_DIR)/heap_bank_end_seen.sv
	! cmp -s rtl/heap_bank.sv $(SURVIVOR_DIR)/heap_bank_end_seen.sv
	python3 scripts/survivor_props.py $(SURVIVOR_DIR)/end_seen_case --only test=workload,seed=1 \
		--replace rtl/heap_bank.sv=$(SURVIVOR_DIR)/heap_bank_end_seen.sv --expect-fail "PREMISE FAIL end_seen"
	python3 scripts/survivor_props.py $(SURVIVOR_DIR)/ram_case --only test=workload,seed=1 \
		--first tests/cases/idle_rewrite_all.svh --expect-fail "BENCH FAIL"

# Spare cells: the plan's clusters, fixed and tied, within reach of every register, and the counts with and without
# them; the bad input has a moved, unfixed SLVT spare with an open input
.PHONY: check-spares check-spares-fails

check-spares:
	env CHECK_DB=$(DB) $(PNR_RUN) scripts/check_spares.tcl

check-spares-fails:
	@mkdir -p $(CASE_DIR)
	env CHECK_DB=$(DB) $(PNR_RUN) tests/cases/moved_spare.tcl
	! env CHECK_DB=$(CASE_DIR)/moved_spare.odb $(PNR_RUN) scripts/check_spares.tcl > $(CASE_DIR)/check_spares_fails.log
	cat $(CASE_DIR)/check_spares_fails.log
	grep -q "^FAIL spare_00: .*not fixed.*SLVT.*unconnected" $(CASE_DIR)/check_spares_fails.log
