# FRAME_CUT interlock checks

# The bench reads FRAME_CUT before it clears, clears without a read, and races reads against
# reports and register resets. The metal fix revision must pass every check. The base
# revision clears without a read, so it must fail exactly the checks of the interlock.

FRAME_CUT_NETLIST ?= $(BUILD_DIR)/mfix/final/lbuf.v
FRAME_CUT_DIR = $(BUILD_DIR)/checks/frame_cut

.PHONY: check-frame-cut check-frame-cut-base check-frame-cut-netlist

# RTL of the metal fix revision
check-frame-cut: mfix-rtl
	python3 checks/frame_cut.py --rtl $(MFIX_RTL) --out $(FRAME_CUT_DIR)/mfix --simulator $(NETLIST_SIM) \
	  --period $(CORE_PERIOD)

# RTL of the base revision, which must fail the interlock's checks and only those
check-frame-cut-base:
	python3 checks/frame_cut.py --rtl $(RTL) --expect base --out $(FRAME_CUT_DIR)/base --simulator $(NETLIST_SIM) \
	  --period $(CORE_PERIOD)

# A netlist of the metal fix revision, the final one unless FRAME_CUT_NETLIST names another
check-frame-cut-netlist:
	python3 checks/frame_cut.py --netlist $(FRAME_CUT_NETLIST) --out $(FRAME_CUT_DIR)/netlist \
	  --simulator $(NETLIST_SIM) --period $(CORE_PERIOD)

# The metal fix revision's testbench is tb/lbuf_tb.sv with eco/frame_cut_restated_check.patch,
# which restates the check "FRAME_CUT clear in the cycle of a report" by the fix's collision
# rules. check-tb-patch confirms that the patch changes no line outside that check's task, and
# check-tb-patch-fault that the confirmation fails on a patch that changes one more task.
# check-restated-runs runs the restated copy on the base's RTL and the locked testbench on the
# fix's RTL, and each must fail that check and only that check.
RESTATED_CHECK = FRAME_CUT clear in the cycle of a report
TB_PATCH_SCOPE = python3 checks/patch_scope.py --file tb/lbuf_tb.sv --task check_cut_clear_race \
  --keep 'check_begin("$(RESTATED_CHECK)");'
RESTATED_DIR = $(BUILD_DIR)/checks/restated
.PHONY: check-tb-patch check-tb-patch-fault check-restated-runs check-restated-runs-fault
check-tb-patch:
	$(TB_PATCH_SCOPE) --patch $(MFIX_TB_PATCH)

check-tb-patch-fault:
	@if $(TB_PATCH_SCOPE) --patch tests/patches/restated_check_outside_task.patch; then \
	  echo "check-tb-patch-fault: FAIL, the scope check passed a patch that changes clear_frame_cut"; exit 1; \
	else \
	  echo "check-tb-patch-fault: PASS, the scope check failed the patch that changes clear_frame_cut"; fi

check-restated-runs: mfix-rtl
	python3 checks/one_check_fails.py --design design.json --bench $(MFIX_TB) --plusarg +test=reset_fill \
	  --fails "$(RESTATED_CHECK)" --out $(RESTATED_DIR)/copy_on_base --simulator $(NETLIST_SIM)
	python3 checks/one_check_fails.py --design design_mfix.json --bench tb/lbuf_tb.sv --plusarg +test=reset_fill \
	  --fails "$(RESTATED_CHECK)" --out $(RESTATED_DIR)/locked_on_fix --simulator $(NETLIST_SIM)

# The copy on the fix's RTL passes the restated check, so the script must fail there
check-restated-runs-fault: mfix-rtl
	@if python3 checks/one_check_fails.py --design design_mfix.json --bench $(MFIX_TB) --plusarg +test=reset_fill \
	  --fails "$(RESTATED_CHECK)" --out $(RESTATED_DIR)/copy_on_fix --simulator $(NETLIST_SIM); then \
	  echo "check-restated-runs-fault: FAIL, a run in which the check passed was accepted"; exit 1; \
	else \
	  echo "check-restated-runs-fault: PASS, the run in which the check passed was refused"; fi
