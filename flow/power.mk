# Power by cell class, unit and register group

# The report reads a sign-off folder whose power check has run, with the final netlist and
# DEF that it judged. The estimate runs the workload on a netlist that sign-off has not
# seen yet and reports its power with OpenROAD at the typical corner.
POWER_DIR = $(BUILD_DIR)/power
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/lbuf
POWER_NETLIST ?= $(BUILD_DIR)/final/lbuf.v
POWER_DEF ?= $(BUILD_DIR)/final/lbuf.def
POWER_SIM ?= tools/netlist_sim.sh
POWER_OPENROAD ?= openroad
POWER_THREADS ?= 4
DESIGN ?= design.json
POWER_DESIGN_FILES := $(shell python3 -c "import json; design = json.load(open('$(DESIGN)')); \
  print(' '.join(design['files'] + design['bench']['files']))")
POWER_BENCH := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['bench']['files'][0])")
POWER_PERIOD = $(shell echo 'source $(CLOCK_DESCRIPTION); puts [dict get $$::clock_periods clk_core]' | tclsh)
POWER_ENABLES = $(POWER_DIR)/enables/enables.tsv

.PHONY: power-groups power-groups-fault power-estimate power-compare

# Count each register group's load enable in a simulation of the workload on the RTL
$(POWER_ENABLES): $(DESIGN) $(POWER_DESIGN_FILES) flow/power_groups.py
	SIM_THREADS=$(POWER_THREADS) python3 flow/power_groups.py enables --design $(DESIGN) --simulator $(POWER_SIM) \
	  --plusarg +period_ns=$(POWER_PERIOD) --out $(POWER_DIR)/enables

power-groups: $(POWER_ENABLES)
	python3 flow/power_groups.py report --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --enables $(POWER_ENABLES) --name $(notdir $(POWER_SIGNOFF)) \
	  --out $(POWER_DIR)/$(notdir $(POWER_SIGNOFF)).groups.rpt

# Run the report on two damaged copies of the sign-off folder: one with a line of the
# per-instance table cut after its third field, one with a logic cell renamed to a name
# that no stage of the flow gives. It passes only when each run fails for its own reason.
POWER_FAULT_DIR = $(POWER_DIR)/fault
POWER_FAULT_LINE = 1000
power-groups-fault: $(POWER_ENABLES)
	@status=0; \
	for fault in cut renamed; do \
	  copy=$(POWER_FAULT_DIR)/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy/power $$copy/activity || exit 1; \
	  cp $(POWER_SIGNOFF)/report.json $$copy/ || exit 1; \
	  ln -s $(abspath $(POWER_SIGNOFF))/activity/activity.tcl $$copy/activity/activity.tcl; \
	  if [ $$fault = cut ]; then \
	    awk -F'\t' 'NR == $(POWER_FAULT_LINE) { print $$1 "\t" $$2 "\t" $$3; next } { print }' \
	      $(POWER_SIGNOFF)/power/instances.tsv > $$copy/power/instances.tsv || exit 1; \
	    reason='^FAIL .*instances.tsv line $(POWER_FAULT_LINE): unparsed line'; \
	  else \
	    awk -F'\t' '!done && $$1 ~ /^_[0-9]+_$$/ { sub(/^[^\t]+/, "stray_cell_1"); done = 1 } { print }' \
	      $(POWER_SIGNOFF)/power/instances.tsv > $$copy/power/instances.tsv || exit 1; \
	    reason='^FAIL class: 1 instances named stray_cell_N of sg13g2_[a-z0-9_]* fit no class'; \
	  fi; \
	  python3 flow/power_groups.py report --signoff $$copy --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	    --enables $(POWER_ENABLES) --name fault_$$fault --out $$copy/groups.rpt | tee $$copy/check.log; \
	  code=$${PIPESTATUS[0]}; \
	  if [ $$code -eq 1 ] && grep -q "$$reason" $$copy/check.log; then \
	    echo "power-groups-fault: the report failed on the $$fault table, as it must"; \
	  else \
	    echo "power-groups-fault: FAIL, the report of the $$fault table ended with exit $$code"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "power-groups-fault: PASS, both damaged tables failed for their own reasons"; fi; \
	exit $$status

# Estimate a stage from its netlist, and from its DEF once it is placed
POWER_STAGE_NETLIST ?=
POWER_STAGE_DEF ?=
POWER_NAME ?=
power-estimate: $(POWER_ENABLES)
	@test -n "$(POWER_STAGE_NETLIST)" -a -n "$(POWER_NAME)" || \
	  { echo "power-estimate: FAIL, give POWER_STAGE_NETLIST and POWER_NAME"; exit 1; }
	SIM_THREADS=$(POWER_THREADS) python3 flow/power_estimate.py --netlist $(POWER_STAGE_NETLIST) \
	  $(if $(POWER_STAGE_DEF),--def $(POWER_STAGE_DEF)) --bench $(POWER_BENCH) --simulator $(POWER_SIM) \
	  --openroad '$(POWER_OPENROAD) -threads $(POWER_THREADS)' --plusarg +period_ns=$(POWER_PERIOD) --design $(DESIGN) \
	  --out $(POWER_DIR)/$(POWER_NAME)
	python3 flow/power_groups.py report --estimate $(POWER_DIR)/$(POWER_NAME) --netlist $(POWER_STAGE_NETLIST) \
	  $(if $(POWER_STAGE_DEF),--def $(POWER_STAGE_DEF)) --enables $(POWER_ENABLES) --name $(POWER_NAME) \
	  --out $(POWER_DIR)/$(POWER_NAME).groups.rpt

# Compare two group reports, such as the base's estimate and the revision's
POWER_BASE ?=
POWER_OTHER ?=
power-compare:
	@test -n "$(POWER_BASE)" -a -n "$(POWER_OTHER)" || { echo "power-compare: FAIL, give POWER_BASE and POWER_OTHER"; exit 1; }
	python3 flow/power_groups.py compare --base $(POWER_DIR)/$(POWER_BASE).groups.json \
	  --other $(POWER_DIR)/$(POWER_OTHER).groups.json --out $(POWER_DIR)/$(POWER_OTHER).compare.rpt
