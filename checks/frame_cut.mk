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
