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

# A probe, never a sign-off: coverage and mutants on the metal fix's RTL with the interlock's
# own bench and every run of the testbench but test=reset_fill, which fails on the fix by
# clearing without a read (tb/pending). The sign-off command's verdict is PARTIAL at best.
MFIX_PROBE_DIR = $(BUILD_DIR)/mfix/probe
.PHONY: mfix-probe
mfix-probe: mfix-rtl
	python3 checks/mfix_probe.py --out $(MFIX_PROBE_DIR)
	signoff run $(MFIX_PROBE_DIR)/lbuf_mfix_probe.toml --only bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/mfix_probe
