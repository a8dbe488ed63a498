# Own checks on a layout and its netlist, with their bad inputs

NETLIST ?= $(OUT)/final.v
CASE_DIR = build/own_checks

# The netlist is no prerequisite, because this file is read before OUT is set. A missing one fails
# the check.

.PHONY: check-vt-share check-vt-share-fails

check-vt-share:
	env CHECK_NETLIST=$(NETLIST) $(PNR_RUN) scripts/check_vt_share.tcl

# Each check must reject its bad input with the FAIL line named
check-vt-share-fails:
	@mkdir -p $(CASE_DIR)
	env CHECK_NETLIST=$(NETLIST) $(PNR_RUN) tests/cases/slvt_netlist.tcl
	! env CHECK_NETLIST=$(CASE_DIR)/slvt_netlist.v $(PNR_RUN) scripts/check_vt_share.tcl > $(CASE_DIR)/check_vt_share_fails.log
	cat $(CASE_DIR)/check_vt_share_fails.log
	grep -q "^FAIL SLVT share" $(CASE_DIR)/check_vt_share_fails.log
