# Checks of the final layout

# These read the layout that 'make layout' leaves in build/final and never rebuild it.
# Each prints PASS and FAIL lines and a closing verdict, and fails when it cannot run.

BUILD_DIR ?= build
OWN_CHECKS_DIR = $(BUILD_DIR)/checks
OWN_FINAL_DIR = $(BUILD_DIR)/final
NETLIST_SIM = tools/netlist_sim.sh
OPENROAD ?= openroad
IDLE_POWER_LIMIT = 15

.PHONY: check-scan check-scan-fault check-xprop check-idle-power check-north-ports

# Shift a pattern through every scan chain of the final netlist
check-scan:
	python3 checks/scan_check.py --netlist $(OWN_FINAL_DIR)/lbuf.v --chains $(BUILD_DIR)/scan/chains.rpt \
	  --out $(OWN_CHECKS_DIR)/scan --simulator $(NETLIST_SIM)

# Run the same check on a copy with the scan inputs of two flops of chain 0 swapped. It
# passes only when the check reports chain 0 as broken and the other chains as good, not
# when the check cannot run.
check-scan-fault:
	@mkdir -p $(OWN_CHECKS_DIR)/scan_fault
	python3 checks/scan_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_CHECKS_DIR)/scan_fault/lbuf.v --chain 0
	@python3 checks/scan_check.py --netlist $(OWN_CHECKS_DIR)/scan_fault/lbuf.v --chains $(BUILD_DIR)/scan/chains.rpt \
	  --out $(OWN_CHECKS_DIR)/scan_fault --simulator $(NETLIST_SIM) | tee $(OWN_CHECKS_DIR)/scan_fault/check.log; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_CHECKS_DIR)/scan_fault/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL chain 0:' $$log && ! grep -q '^FAIL chain [1-7]' $$log; then \
	  echo "check-scan-fault: PASS, the check found the damaged chain 0 and only that one"; \
	else \
	  echo "check-scan-fault: FAIL, the check of the damaged netlist ended with exit $$code"; \
	  exit 1; \
	fi

# Four-state simulation of the final netlist from reset
check-xprop:
	python3 checks/xprop_check.py --netlist $(OWN_FINAL_DIR)/lbuf.v --out $(OWN_CHECKS_DIR)/xprop \
	  --simulator $(NETLIST_SIM)

# Standard-cell power of the workload's idle window against its full-load window
check-idle-power:
	python3 checks/idle_power.py --netlist $(OWN_FINAL_DIR)/lbuf.v --def $(OWN_FINAL_DIR)/lbuf.def \
	  --spef $(OWN_FINAL_DIR)/reports/lbuf.spef --bench tb/lbuf_tb.sv --out $(OWN_CHECKS_DIR)/power \
	  --simulator $(NETLIST_SIM) --openroad $(OPENROAD) --limit $(IDLE_POWER_LIMIT)

# Slack of the north ports at the ECO budgets, slow corner, extracted wires
check-north-ports:
	@mkdir -p $(OWN_CHECKS_DIR)/north
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -exit checks/north_ports.tcl 2>&1 | tee $(OWN_CHECKS_DIR)/north/check.log \
	  | grep -v -e '^\[INFO' -e 'STA-1010'; \
	echo "check-north-ports: $$(( $$(date +%s) - start )) s"; \
	log=$(OWN_CHECKS_DIR)/north/check.log; \
	if ! grep -q '^check-north-ports: PASS' $$log; then \
	  grep -q '^check-north-ports: FAIL' $$log || echo "check-north-ports: FAIL, OpenROAD ended without a verdict"; \
	  exit 1; \
	fi
