# Checks of the final layout

# These read the layout that 'make layout' leaves in build/final and never rebuild it.
# Each prints PASS and FAIL lines and a closing verdict, and fails when it cannot run.

BUILD_DIR ?= build
OWN_CHECKS_DIR = $(BUILD_DIR)/checks
OWN_FINAL_DIR = $(BUILD_DIR)/final
OWN_FAULTS_STAGE = checks/faults
OWN_FAULTS_DIR = $(BUILD_DIR)/$(OWN_FAULTS_STAGE)
NETLIST_SIM = tools/netlist_sim.sh
OPENROAD ?= openroad
IDLE_POWER_LIMIT = 15
# A derivative's design file names its SRAM macro, defines and testbench for the netlist
# runs; the base's commands stay as they were
DESIGN ?= design.json
OWN_DESIGN_OPTION = $(if $(filter-out design.json,$(DESIGN)),--design $(DESIGN))
OWN_BENCH := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['bench']['files'][0])")

.PHONY: check-scan check-scan-fault check-xprop check-idle-power check-north-ports
.PHONY: check-xprop-fault check-idle-power-fault check-north-ports-fault check-clock-tree-fault check-sram-hold-fault
.PHONY: check-reset-crossing check-reset-crossing-fault check-flush-hold

# Shift a pattern through every scan chain of the final netlist, with the spare flops
# counted apart. A metal fix names the chain report of its own netlist and the spares that
# it uses.
SCAN_CHAINS ?= $(BUILD_DIR)/scan/chains.rpt
SCAN_USED_SPARES ?=
check-scan:
	python3 checks/scan_check.py --netlist $(OWN_FINAL_DIR)/lbuf.v --chains $(SCAN_CHAINS) \
	  --out $(OWN_CHECKS_DIR)/scan --simulator $(NETLIST_SIM) --settings flow/settings.tcl \
	  $(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES)) $(OWN_DESIGN_OPTION)

# Run the same check on a copy with the scan inputs of two flops of chain 0 swapped. It
# passes only when the check reports chain 0 as broken and the other chains as good, not
# when the check cannot run. A second copy has a spare flop clocked by chain 0's first
# flop's clock, which the check must fail on that spare's clock alone.
check-scan-fault:
	@mkdir -p $(OWN_CHECKS_DIR)/scan_fault $(OWN_CHECKS_DIR)/scan_spare_fault
	python3 checks/scan_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_CHECKS_DIR)/scan_fault/lbuf.v --chain 0
	@python3 checks/scan_check.py --netlist $(OWN_CHECKS_DIR)/scan_fault/lbuf.v --chains $(BUILD_DIR)/scan/chains.rpt \
	  --out $(OWN_CHECKS_DIR)/scan_fault --simulator $(NETLIST_SIM) --settings flow/settings.tcl $(OWN_DESIGN_OPTION) \
	  | tee $(OWN_CHECKS_DIR)/scan_fault/check.log; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_CHECKS_DIR)/scan_fault/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL chain 0:' $$log && ! grep -q '^FAIL chain [1-7]' $$log; then \
	  echo "check-scan-fault: PASS, the check found the damaged chain 0 and only that one"; \
	else \
	  echo "check-scan-fault: FAIL, the check of the damaged netlist ended with exit $$code"; \
	  exit 1; \
	fi
	python3 checks/scan_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_CHECKS_DIR)/scan_spare_fault/lbuf.v --spare-clock \
	  --settings flow/settings.tcl
	@python3 checks/scan_check.py --netlist $(OWN_CHECKS_DIR)/scan_spare_fault/lbuf.v --chains $(BUILD_DIR)/scan/chains.rpt \
	  --out $(OWN_CHECKS_DIR)/scan_spare_fault --simulator $(NETLIST_SIM) --settings flow/settings.tcl $(OWN_DESIGN_OPTION) \
	  | tee $(OWN_CHECKS_DIR)/scan_spare_fault/check.log; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_CHECKS_DIR)/scan_spare_fault/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL spare cells: .*_sdfrbpq_0/CLK is on net' $$log \
	    && [ $$(grep -c '^FAIL spare cells:' $$log) -eq 1 ] && ! grep -q -e '^FAIL chain' -e '^FAIL scan' $$log; then \
	  echo "check-scan-fault: PASS, the check found the spare flop on a functional clock and nothing else"; \
	else \
	  echo "check-scan-fault: FAIL, the check of the netlist with a clocked spare ended with exit $$code"; \
	  exit 1; \
	fi

# Run the same check on a copy whose clock gate SCAN_FAULT_GATE, one that synthesis
# inferred, has its test enable tied low, so that only its functional enable opens it in
# shift. It passes only when the check fails a chain and nothing but chains, not when it
# cannot run. A netlist without that gate has nothing to damage.
SCAN_FAULT_GATE ?= clockgate$$_1
.PHONY: check-scan-gate-fault
check-scan-gate-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/scan_gate
	@start=$$(date +%s); \
	gate='$(SCAN_FAULT_GATE)'; \
	log=$(OWN_FAULTS_DIR)/scan_gate/check.log; \
	python3 checks/netlist_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_FAULTS_DIR)/scan_gate/lbuf.v --test-enable-low "$$gate" \
	  || { echo "check-scan-gate-fault: FAIL, the netlist could not be damaged"; exit 1; }; \
	python3 checks/scan_check.py --netlist $(OWN_FAULTS_DIR)/scan_gate/lbuf.v --chains $(SCAN_CHAINS) \
	  --out $(OWN_FAULTS_DIR)/scan_gate --simulator $(NETLIST_SIM) --settings flow/settings.tcl $(OWN_DESIGN_OPTION) \
	  | tee $$log; \
	code=$${PIPESTATUS[0]}; \
	failed=$$(grep -c '^FAIL' $$log); \
	chains=$$(grep -o '^FAIL chain [0-7]' $$log | sort -u | wc -l); \
	if [ $$code -eq 1 ] && [ $$chains -gt 0 ] && [ $$(grep -c '^FAIL chain [0-7]' $$log) -eq $$failed ]; then \
	  echo "check-scan-gate-fault: the check failed $$chains chains with the test enable of $$gate tied low, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-scan-gate-fault: FAIL, the check of the damaged netlist ended with exit $$code and $$failed FAIL lines"; \
	  exit 1; \
	fi

# Four-state simulation of the final netlist from reset
check-xprop:
	python3 checks/xprop_check.py --netlist $(OWN_FINAL_DIR)/lbuf.v --out $(OWN_CHECKS_DIR)/xprop \
	  --simulator $(NETLIST_SIM) $(OWN_DESIGN_OPTION)

# Run the same check on a copy whose reg_ack flop has its reset tied off. It passes only
# when the check fails reg_ack and no other control output. The flops of win_valid and
# ld_cmd_ready would not serve: they load known data from reset flops on the first clock
# edge within reset, so they leave X before the check window opens.
check-xprop-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/xprop
	@start=$$(date +%s); \
	python3 checks/netlist_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_FAULTS_DIR)/xprop/lbuf.v --free-reset reg_ack \
	  || { echo "check-xprop-fault: FAIL, the netlist could not be damaged"; exit 1; }; \
	python3 checks/xprop_check.py --netlist $(OWN_FAULTS_DIR)/xprop/lbuf.v --out $(OWN_FAULTS_DIR)/xprop \
	  --simulator $(NETLIST_SIM) $(OWN_DESIGN_OPTION) | tee $(OWN_FAULTS_DIR)/xprop/check.log; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_FAULTS_DIR)/xprop/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL reg_ack:' $$log && ! grep -q -e '^FAIL ld_cmd_ready' -e '^FAIL win_valid' -e '^FAIL fill_ready' $$log; then \
	  echo "check-xprop-fault: the check failed reg_ack of the netlist with that reset tied off, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-xprop-fault: FAIL, the check of the damaged netlist ended with exit $$code"; \
	  exit 1; \
	fi

# Fill resets of the RTL with the core clock stopped, at the grade's core period. Unlike
# the checks around it, this one simulates the RTL of design.json, not the final netlist.
check-flush-hold:
	python3 checks/flush_hold.py --period $(CORE_PERIOD) --out $(OWN_CHECKS_DIR)/flush_hold \
	  --simulator $(NETLIST_SIM)

# Standard-cell power of the workload's idle window against its full-load window
check-idle-power:
	python3 checks/idle_power.py --netlist $(OWN_FINAL_DIR)/lbuf.v --def $(OWN_FINAL_DIR)/lbuf.def \
	  --spef $(OWN_FINAL_DIR)/reports/lbuf.spef --bench $(OWN_BENCH) --out $(OWN_CHECKS_DIR)/power \
	  --simulator $(NETLIST_SIM) --openroad $(OPENROAD) --limit $(IDLE_POWER_LIMIT) \
	  --plusarg +period_ns=$(CORE_PERIOD) $(OWN_DESIGN_OPTION)

# Run the same check on a copy whose load datapath clock gates are held open: the root
# gate and the four gates below it. The root gate alone, or all three root gates, leave
# idle power under the limit, since the gates below them stay closed in idle. It passes
# only when the check fails on the idle share and on nothing else.
LOAD_GATES = u_gate_load.* u_out_buffer.* u_rotate_merge.* u_window_shifter.*
check-idle-power-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/power
	@start=$$(date +%s); \
	python3 checks/netlist_damage.py $(OWN_FINAL_DIR)/lbuf.v $(OWN_FAULTS_DIR)/power/lbuf.v \
	  $(foreach gate,$(LOAD_GATES),--open-gate '$(gate)') \
	  || { echo "check-idle-power-fault: FAIL, the netlist could not be damaged"; exit 1; }; \
	python3 checks/idle_power.py --netlist $(OWN_FAULTS_DIR)/power/lbuf.v --def $(OWN_FINAL_DIR)/lbuf.def \
	  --spef $(OWN_FINAL_DIR)/reports/lbuf.spef --bench $(OWN_BENCH) --out $(OWN_FAULTS_DIR)/power \
	  --simulator $(NETLIST_SIM) --openroad $(OPENROAD) --limit $(IDLE_POWER_LIMIT) \
	  --plusarg +period_ns=$(CORE_PERIOD) $(OWN_DESIGN_OPTION) | tee $(OWN_FAULTS_DIR)/power/check.log; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_FAULTS_DIR)/power/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL idle share:' $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	  echo "check-idle-power-fault: the check failed the idle share with the load clock gates held open, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-idle-power-fault: FAIL, the check of the damaged netlist ended with exit $$code"; \
	  exit 1; \
	fi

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

# Time the same layout with the window data budget raised to 90% of the core period. It
# passes only when the check fails the window outputs and no other port group.
check-north-ports-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/north
	@start=$$(date +%s); \
	echo "check-north-ports-fault: window data output delay raised to 90% of the core period by checks/window_budget_fault.sdc"; \
	NORTH_PORTS_SDC=checks/window_budget_fault.sdc NORTH_PORTS_REPORTS=$(OWN_FAULTS_DIR)/north \
	  $(OPENROAD) -no_init -no_splash -exit checks/north_ports.tcl 2>&1 | tee $(OWN_FAULTS_DIR)/north/check.log \
	  | grep -v -e '^\[INFO' -e 'STA-1010'; \
	code=$${PIPESTATUS[0]}; \
	log=$(OWN_FAULTS_DIR)/north/check.log; \
	if [ $$code -eq 1 ] && grep -q '^FAIL win outputs: worst slack -' $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	  echo "check-north-ports-fault: the check failed the window outputs at the raised budget, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-north-ports-fault: FAIL, the check at the raised budget ended with exit $$code"; \
	  exit 1; \
	fi

# The clock tree and SRAM hold checks of 'make layout', each on a damaged copy of the
# final database in its own stage folder, which the checks find through CHECK_STAGE
# below the build folder

# Swap the clk_core leaf buffer with the most loads for a hold delay cell and route its
# nets again. It passes only when the check fails clk_core's insertion or skew and
# nothing else.
check-clock-tree-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/clock_tree
	@start=$$(date +%s); \
	log=$(OWN_FAULTS_DIR)/clock_tree/check.log; \
	LAYOUT_DAMAGE=clock_leaf LAYOUT_DAMAGE_DB=$(OWN_FAULTS_DIR)/clock_tree/lbuf.odb \
	  $(PNR) checks/layout_damage.tcl > $(OWN_FAULTS_DIR)/clock_tree/damage.log 2>&1; \
	code=$$?; \
	grep '^layout damage' $(OWN_FAULTS_DIR)/clock_tree/damage.log; \
	if [ $$code -ne 0 ]; then \
	  tail -n 5 $(OWN_FAULTS_DIR)/clock_tree/damage.log; \
	  echo "check-clock-tree-fault: FAIL, the database could not be damaged"; \
	  exit 1; \
	fi; \
	CHECK_STAGE=$(OWN_FAULTS_STAGE)/clock_tree $(PNR) checks/clock_tree.tcl 2>&1 | tee $$log | grep -e '^PASS' -e '^FAIL' -e '^clock_tree'; \
	code=$${PIPESTATUS[0]}; \
	failed=$$(grep -c '^FAIL' $$log); \
	if [ $$code -eq 1 ] && [ $$failed -gt 0 ] && [ $$(grep -c -E '^FAIL  clk_core (insertion|skew):' $$log) -eq $$failed ]; then \
	  echo "check-clock-tree-fault: the check failed clk_core with the delay cell in its tree, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-clock-tree-fault: FAIL, the check of the damaged database ended with exit $$code"; \
	  exit 1; \
	fi

# Take the clock buffers of the read capture offset out of bank 0 and route its capture
# clock again. It passes only when the check fails the read capture offset and nothing
# else; a layout without the offset in its settings has nothing to damage.
.PHONY: check-capture-offset-fault
check-capture-offset-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/capture_offset
	@start=$$(date +%s); \
	log=$(OWN_FAULTS_DIR)/capture_offset/check.log; \
	LAYOUT_DAMAGE=capture_clock LAYOUT_DAMAGE_DB=$(OWN_FAULTS_DIR)/capture_offset/lbuf.odb \
	  $(PNR) checks/layout_damage.tcl > $(OWN_FAULTS_DIR)/capture_offset/damage.log 2>&1; \
	code=$$?; \
	grep '^layout damage' $(OWN_FAULTS_DIR)/capture_offset/damage.log; \
	if [ $$code -ne 0 ]; then \
	  tail -n 5 $(OWN_FAULTS_DIR)/capture_offset/damage.log; \
	  echo "check-capture-offset-fault: FAIL, the database could not be damaged"; \
	  exit 1; \
	fi; \
	CHECK_STAGE=$(OWN_FAULTS_STAGE)/capture_offset $(PNR) checks/clock_tree.tcl 2>&1 | tee $$log | grep -e '^PASS' -e '^FAIL' -e '^clock_tree'; \
	code=$${PIPESTATUS[0]}; \
	failed=$$(grep -c '^FAIL' $$log); \
	if [ $$code -eq 1 ] && [ $$failed -eq 1 ] && grep -q '^FAIL  clk_core read capture offset:' $$log; then \
	  echo "check-capture-offset-fault: the check failed the read capture offset without bank 0's buffers, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-capture-offset-fault: FAIL, the check of the damaged database ended with exit $$code"; \
	  exit 1; \
	fi

# Take every hold delay cell off the way to the SRAM data inputs and route the nets again.
# Hold repair's own cells kept the low-power revision's worst input at +0.029 ns with only
# one trunk's cells taken off. It passes only when the check fails the hold of write data
# and nothing else.
check-sram-hold-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/sram_hold
	@start=$$(date +%s); \
	log=$(OWN_FAULTS_DIR)/sram_hold/check.log; \
	LAYOUT_DAMAGE=sram_hold LAYOUT_DAMAGE_DB=$(OWN_FAULTS_DIR)/sram_hold/lbuf.odb \
	  $(PNR) checks/layout_damage.tcl > $(OWN_FAULTS_DIR)/sram_hold/damage.log 2>&1; \
	code=$$?; \
	grep '^layout damage' $(OWN_FAULTS_DIR)/sram_hold/damage.log; \
	if [ $$code -ne 0 ]; then \
	  tail -n 5 $(OWN_FAULTS_DIR)/sram_hold/damage.log; \
	  echo "check-sram-hold-fault: FAIL, the database could not be damaged"; \
	  exit 1; \
	fi; \
	CHECK_STAGE=$(OWN_FAULTS_STAGE)/sram_hold $(PNR) checks/sram_hold.tcl 2>&1 | tee $$log | grep -e '^PASS' -e '^FAIL' -e '^sram_hold'; \
	code=$${PIPESTATUS[0]}; \
	failed=$$(grep -c '^FAIL' $$log); \
	if [ $$code -eq 1 ] && grep -q '^FAIL  A_DIN fast:' $$log && [ $$(grep -c '^FAIL  A_DIN' $$log) -eq $$failed ]; then \
	  echo "check-sram-hold-fault: the check failed the write data hold without its delay cells, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-sram-hold-fault: FAIL, the check of the damaged database ended with exit $$code"; \
	  exit 1; \
	fi

# Paths from flops that each root reset clears to registers, clock gates and SRAMs of the
# other clocks that it does not clear, in the synthesized netlist
RESET_CROSSING_NETLIST ?= $(BUILD_DIR)/synth/lbuf.v
RESET_CROSSING_RTL ?= $(RTL)
# SRAM of the design file, whose Liberty the check reads
RESET_CROSSING_MACRO ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['macros'][0])")
check-reset-crossing: $(RESET_CROSSING_NETLIST)
	@for file in $(RESET_CROSSING_RTL); do \
	  if [ $$file -nt $(RESET_CROSSING_NETLIST) ]; then echo "check-reset-crossing: note, $$file is newer than $(RESET_CROSSING_NETLIST)"; fi; \
	done
	@test -n "$(RESET_CROSSING_MACRO)" || { echo "check-reset-crossing: FAIL, $(DESIGN) names no SRAM macro"; exit 1; }
	python3 checks/reset_crossing.py --netlist $(RESET_CROSSING_NETLIST) --macro $(RESET_CROSSING_MACRO) \
	  --out $(OWN_CHECKS_DIR)/reset_crossing

# Run the same check with the first stages of the synchronizers taken as ordinary
# receivers. It passes only when the check fails on paths into first stages, the write
# pointer's among them, and on nothing else.
check-reset-crossing-fault: $(RESET_CROSSING_NETLIST)
	@mkdir -p $(OWN_FAULTS_DIR)/reset_crossing
	@start=$$(date +%s); \
	log=$(OWN_FAULTS_DIR)/reset_crossing/check.log; \
	python3 checks/reset_crossing.py --netlist $(RESET_CROSSING_NETLIST) --macro $(RESET_CROSSING_MACRO) \
	  --out $(OWN_FAULTS_DIR)/reset_crossing --no-synchronizer-exemption | tee $$log; \
	code=$${PIPESTATUS[0]}; \
	failed=$$(grep -c '^FAIL' $$log); \
	if [ $$code -eq 1 ] && grep -q '^FAIL .*u_write_gray_sync\.first_stage.*(synchronizer first stage)' $$log \
	    && [ $$(grep -c '^FAIL .*(synchronizer first stage)' $$log) -eq $$failed ]; then \
	  echo "check-reset-crossing-fault: the check failed the synchronizer first stages with their exemption off, as it must, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "check-reset-crossing-fault: FAIL, the check without the synchronizer exemption ended with exit $$code and $$failed FAIL lines"; \
	  exit 1; \
	fi
