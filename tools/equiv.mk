# Equivalence checks

# Set the build folder here too, since the rules below name it before the Makefile does
BUILD_DIR ?= build

EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(BUILD_DIR)/place/lbuf.v
EQUIV_RUN ?= place
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BUDGET = 1800
EQUIV_THREADS = 4
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh)
equiv_run = $(EQUIV_DIR)/$(EQUIV_RUN)

.PHONY: equiv equiv-synth equiv-fault clean-equiv

# The detailed placement writes its netlist beside the database
$(BUILD_DIR)/place/lbuf.v: $(BUILD_DIR)/place/lbuf.odb
	@test -s $@ || { echo "equiv: $@ is missing, so the placement wrote no netlist"; exit 1; }

# Check one netlist against the RTL. eqcheck refuses a path through a symbolic link
# and inputs in its own folder, so it runs in the resolved run folder with its inputs
# in a folder below.
equiv: $(EQUIV_NETLIST)
	@echo "equiv: checking $< against the RTL in $(equiv_run)"
	@test -n "$(EQUIV_LIBS)" || { echo "equiv: no Liberty files from flow/settings.tcl"; exit 1; }
	@rm -rf $(equiv_run)
	@mkdir -p $(equiv_run)/in

# Write the reference from the RTL, without the scan outputs
	$(SYNTH) ref --top lbuf $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(equiv_run)/in/ref.findings -o $(equiv_run)/in/ref.v $(RTL) 2>&1 | tee $(equiv_run)/ref.log

# Copy the netlist without the scan outputs, and the synthesis stages as hints
	python3 tools/equiv_netlist.py $< $(equiv_run)/in/lbuf.v $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))
	@if [ -d $(BUILD_DIR)/synth/stages ]; then cp -r $(BUILD_DIR)/synth/stages $(equiv_run)/in/stages; fi

# Write the job with every clock and the functional-mode constants
	python3 tools/equiv_job.py --design design.json --reference in/ref.v --boxes in/ref.v.boxes \
	  --netlist in/lbuf.v $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  $(if $(wildcard $(BUILD_DIR)/synth/stages),--hints in/stages) \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -o $(equiv_run)/job.yaml

# Run the check. Only exit 0 is a proof: 1 is a difference, 2 no answer within the
# budget, 3 to 5 a refused input or a tool that could not run.
	@cd "$$(readlink -f $(equiv_run))"; \
	start=$$(date +%s); \
	$(EQUIV) job.yaml 2>&1 | tee check.log; \
	code=$${PIPESTATUS[0]}; \
	echo $$code > status; \
	echo "$$(( $$(date +%s) - start ))" > seconds; \
	if [ $$code -eq 0 ]; then verdict="equivalent"; \
	elif [ $$code -eq 1 ]; then verdict="NOT equivalent"; \
	elif [ $$code -eq 2 ]; then verdict="UNDECIDED"; \
	else verdict="NOT RUN"; fi; \
	echo "equiv: $(EQUIV_RUN) $$verdict, exit $$code after $$(cat seconds) s"; \
	exit $$code

# Check the synthesized netlist
equiv-synth: $(BUILD_DIR)/synth/lbuf.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_RUN=synth

# Check a copy of the placed netlist with one gate of the fill control changed. This
# passes only when the check reports a difference, not when it cannot run.
equiv-fault: $(BUILD_DIR)/place/lbuf.v
	@mkdir -p $(EQUIV_DIR)/damaged
	python3 tools/equiv_damage.py $< $(EQUIV_DIR)/damaged/lbuf.v --unit u_fill_ctrl
	@rm -f $(EQUIV_DIR)/fault/status
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_DIR)/damaged/lbuf.v EQUIV_RUN=fault || true
	@code=$$(cat $(EQUIV_DIR)/fault/status 2>/dev/null || echo none); \
	if [ "$$code" = 1 ]; then \
	  echo "equiv: the damaged netlist was found unequal, as it must be"; \
	else \
	  echo "equiv: FAILED, the check of the damaged netlist ended with exit $$code instead of 1"; \
	  exit 1; \
	fi

clean-equiv:
	rm -rf $(EQUIV_DIR)
