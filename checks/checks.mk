# Project checks and continuous integration

BUILD_DIR ?= build
SIGNOFF_CONFIG = signoff/lbuf.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early check-floorplan check-floorplan-fault

# Sign-off's function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_DIR)/ci/function

# The same function checks of the metal fix revision on its patched copies
.PHONY: ci-mfix-function
ci-mfix-function: mfix-rtl
	signoff run signoff/lbuf_mfix.toml --only lock,design,bench --out $(BUILD_DIR)/ci/mfix_function

# The function checks of the 4,096-pixel derivative on its copies
.PHONY: ci-4k-function
ci-4k-function: 4k-rtl 4k-bench
	signoff run signoff/lbuf_4k.toml --only lock,design,bench --out $(BUILD_DIR)/ci/4k_function

# Constraints and floorplan of the placed design, by sign-off's early run
ci-early: $(BUILD_DIR)/place/lbuf.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/lbuf.def --out $(BUILD_DIR)/ci/early

# The same early run on the placement of the 150 MHz grade, with its own configuration
.PHONY: ci-grade-early
ci-grade-early:
	$(MAKE) grade-place
	$(MAKE) grade-ci-early SIGNOFF_CONFIG=signoff/lbuf_150.toml

# The same early run on the low-power revision's placement
.PHONY: ci-lp-early
ci-lp-early:
	$(MAKE) lp-place
	signoff run signoff/lbuf_lp.toml --early $(LP_BUILD)/place/lbuf.def --out $(BUILD_DIR)/ci/lp_early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD_DIR)/place/lbuf.def
	python3 checks/check_floorplan.py --def $(BUILD_DIR)/place/lbuf.def \
	  --start-def $(BUILD_DIR)/scan/stitch.def --settings flow/settings.tcl \
	  $(if $(VARIANT_SETTINGS),--settings $(VARIANT_SETTINGS)) --scan

# The same check on damaged copies, each of which must fail on the line that the damage
# concerns. The spare damages put a spare flop's clock on a functional clock net and
# leave a spare gate's input open.
check-floorplan-fault: $(BUILD_DIR)/place/lbuf.def
	@mkdir -p $(BUILD_DIR)/ci/fault
	@for damage in pin orientation chain spare-clock spare-input; do \
	  case $$damage in \
	    pin) reason='^FAIL  pin sides:' ;; \
	    orientation) reason='^FAIL  macro orientation' ;; \
	    chain) reason='^FAIL  scan chains:' ;; \
	    spare-clock) reason='^FAIL  spare ties:.*_sdfrbpq_0/CLK is on net' ;; \
	    spare-input) reason='^FAIL  spare ties:.*_nand2_0/A is unconnected' ;; \
	  esac; \
	  python3 checks/damage_def.py --in $(BUILD_DIR)/place/lbuf.def \
	    --out $(BUILD_DIR)/ci/fault/$$damage.def --damage $$damage || exit 1; \
	  if python3 checks/check_floorplan.py --def $(BUILD_DIR)/ci/fault/$$damage.def \
	      --start-def $(BUILD_DIR)/scan/stitch.def --settings flow/settings.tcl \
	      $(if $(VARIANT_SETTINGS),--settings $(VARIANT_SETTINGS)) --scan \
	      > $(BUILD_DIR)/ci/fault/$$damage.log; then \
	    echo "check-floorplan-fault: the check passed a damaged $$damage"; exit 1; \
	  elif grep -q "$$reason" $(BUILD_DIR)/ci/fault/$$damage.log; then \
	    echo "check-floorplan-fault: the check failed the damaged $$damage, as it must"; \
	  else \
	    echo "check-floorplan-fault: the check failed the damaged $$damage, but not on its line"; \
	    grep '^FAIL' $(BUILD_DIR)/ci/fault/$$damage.log; exit 1; \
	  fi; \
	done

# Everything that runs on each landing
ci: ci-function place equiv equiv-fault ci-early ci-grade-early check-floorplan check-floorplan-fault \
    check-reset-crossing check-reset-crossing-fault check-flush-hold grade-check-flush-hold check-frame-cut \
    check-frame-cut-base ci-mfix-function check-tb-patch check-tb-patch-fault check-restated-runs \
    check-restated-runs-fault ci-4k-function check-4k-bench-patch check-4k-bench-patch-fault lp-place ci-lp-early \
    lp-equiv
	@echo "ci: every step passed"

# Picture of the routed layout's units for the run records
.PHONY: runs-picture
runs-picture: runs/lbuf_layout.png

# Whole sign-off from a clean build folder. The base layout, the ECO revision and the metal
# fix revision built from it, the 150 MHz grade, the 4,096-pixel derivative and the
# low-power revision are built first. The six sign-off runs then go side by side, each
# logged to build/signoff/logs, while the project's own checks of each layout, the hand-off
# views of all six, their read-back, the documents' pin tables, the drop-in comparisons and
# the release's checksums run. Every step runs even after one fails, and the target fails
# if any did.
# SIGNOFF_OPTIONS=--release applies the release bars to the runs.
# Each sign-off run starts SIGNOFF_STAGGER seconds after the one before, once that one has
# passed its many short parallel checks, so that the benches of two runs do not compete
# for the cores; the long single-threaded DRC decks then overlap. The runs start longest
# first: the derivative's, with its DRC verdict 5,910 s after the start in run 4k1, then the
# base's and the low-power revision's, which has the base's configuration and outline.
# Memory: flow/peak_memory.py records the peak resident memory of each run's process tree
# in build/signoff/logs/NAME.mem. A run starts only while fewer than SIGNOFF_PARALLEL runs
# are going and the machine has SIGNOFF_RUN_GIB available, so that no run is killed for
# memory. The derivative's run peaked at 14.28 GiB (run 4k2) and one run of the metal fix
# at 13.55 GiB, so 15 GiB a run and three at once fit 47 GiB with the own checks and views
# beside them.
OWN_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power check-north-ports \
  check-flush-hold
# The grade has no ECO, so the north ports are not held to the ECO budgets there
GRADE_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power check-flush-hold
# The derivative's checks on its layout in build/4k, each run as 4k-CHECK. Its clock tree
# check, with the read capture offset, runs within 4k-layout.
DERIVATIVE_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power
# The low-power revision's checks on its layout in build/lp, each run as lp-CHECK. It goes
# into today's chip at today's budgets, so the north ports are not held to the ECO's. Its
# clock tree and SRAM hold checks run within lp-cts and lp-final. The timing correlation
# reads sign-off's run of the revision in LP_SIGNOFF, so it runs once that run has ended.
LP_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power check-flush-hold
LP_CHECKS_AFTER_SIGNOFF = timing-correlation
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS = $(BUILD_DIR)/signoff/logs
SIGNOFF_STAGGER ?= 480
SIGNOFF_PARALLEL ?= 3
SIGNOFF_RUN_GIB ?= 15
SIGNOFF_RUNS = lbuf_4k lbuf lbuf_lp lbuf_eco lbuf_150 lbuf_mfix
.PHONY: signoff
signoff:
	$(MAKE) clean 4k-clean lp-clean
	$(MAKE) layout
	status=0; \
	$(MAKE) eco eco-gds || status=1; \
	$(MAKE) mfix mfix-gds || status=1; \
	$(MAKE) grade-layout || status=1; \
	$(MAKE) 4k-layout 4k-bench || status=1; \
	$(MAKE) lp-layout lp-gds || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	( first=1; \
	  for name in $(SIGNOFF_RUNS); do \
	    [ $$first -eq 1 ] || sleep $(SIGNOFF_STAGGER); \
	    first=0; \
	    while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ] || \
	      [ $$(awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(SIGNOFF_RUN_GIB) ]; do \
	      sleep 30; \
	    done; \
	    echo "signoff: $$name starts at $$(date +%T)"; \
	    python3 flow/peak_memory.py --report $(SIGNOFF_LOGS)/$$name.mem -- \
	      signoff run signoff/$$name.toml $(SIGNOFF_OPTIONS) --out $(BUILD_DIR)/signoff/$$name \
	      > $(SIGNOFF_LOGS)/$$name.log 2>&1 & \
	  done; \
	  wait ) & \
	runs=$$!; \
	echo "signoff: the sign-off runs start $(SIGNOFF_STAGGER) s apart, at most $(SIGNOFF_PARALLEL) at once and" \
	  "each with $(SIGNOFF_RUN_GIB) GiB available, logs in $(SIGNOFF_LOGS)"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) mfix-checks check-frame-cut-netlist check-tb-patch check-restated-runs || status=1; \
	for check in $(GRADE_CHECKS); do $(MAKE) grade-$$check || status=1; done; \
	for check in $(DERIVATIVE_CHECKS); do $(MAKE) 4k-$$check || status=1; done; \
	$(MAKE) -k check-4k-frame-cut-netlist check-4k-flush-hold-netlist 4k-pin-table-check || status=1; \
	if [ -z "$(strip $(LP_CHECKS))" ]; then \
	  echo "signoff: FAIL, LP_CHECKS names no check of the low-power revision"; status=1; \
	fi; \
	for check in $(LP_CHECKS); do $(MAKE) lp-$$check || status=1; done; \
	$(MAKE) -k handoff handoff-eco handoff-mfix grade-handoff handoff-4k handoff-lp || status=1; \
	$(MAKE) -k readback readback-eco readback-mfix grade-readback readback-4k readback-lp pin-tables-check \
	  pin-tables-grade-check lp-pin-table-check dropin-check dropin-check-mfix dropin-check-lp || status=1; \
	$(MAKE) release-check || status=1; \
	wait $$runs; \
	for check in $(LP_CHECKS_AFTER_SIGNOFF); do $(MAKE) lp-$$check || status=1; done; \
	for name in $(SIGNOFF_RUNS); do \
	  echo "signoff: $$name"; grep -E '^(PASS|FAIL|N/A|OPEN|SIGNOFF) ' $(SIGNOFF_LOGS)/$$name.log \
	    || { echo "signoff: $$name gave no verdict"; status=1; }; \
	  grep -E '^(peak_rss_gib|wall_s|exit) ' $(SIGNOFF_LOGS)/$$name.mem | sed "s/^/signoff: $$name /" \
	    || { echo "signoff: $$name has no memory report"; status=1; }; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$name.log || status=1; \
	done; \
	echo "signoff: the command, the own checks and the views ended with status $$status"; \
	exit $$status

# The own checks of the netlist and power on the ECO revision's layout
.PHONY: eco-checks
eco-checks:
	$(MAKE) check-scan check-xprop check-idle-power OWN_FINAL_DIR=$(BUILD_DIR)/eco/final \
	  OWN_CHECKS_DIR=$(BUILD_DIR)/checks/eco

# The own checks on the metal fix revision's layout, each run even after one fails. The
# spares that the fix lists as used are logic, and the used spare flop must be in a chain.
# Every other spare must still be tied and open, and no spare may leave its place in the
# routed base. The utilization is the base's at its scan stitch.
MFIX_CHECKS_DIR = $(BUILD_DIR)/checks/mfix
MFIX_USED_SPARES ?= $(MFIX_DIR)/used_spares.txt
MFIX_CHAINS ?= $(MFIX_DIR)/scan/chains.rpt
MFIX_START_DEF ?= $(BUILD_DIR)/scan/stitch.def
MFIX_SYNTH_NETLIST ?= $(MFIX_DIR)/synth/lbuf.v
.PHONY: mfix-checks
mfix-checks:
	@mkdir -p $(MFIX_CHECKS_DIR)
	@status=0; \
	python3 checks/check_floorplan.py --def $(MFIX_DIR)/final/lbuf.def --start-def $(MFIX_START_DEF) \
	  --settings flow/settings.tcl --scan --spares-from $(MFIX_DIR)/start.def --used-spares $(MFIX_USED_SPARES) \
	  | tee $(MFIX_CHECKS_DIR)/floorplan.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	for check in check-scan check-xprop check-idle-power; do \
	  $(MAKE) $$check OWN_FINAL_DIR=$(MFIX_DIR)/final OWN_CHECKS_DIR=$(MFIX_CHECKS_DIR) \
	    SCAN_CHAINS=$(MFIX_CHAINS) SCAN_USED_SPARES=$(MFIX_USED_SPARES) || status=1; \
	done; \
	$(MAKE) check-reset-crossing RESET_CROSSING_NETLIST=$(MFIX_SYNTH_NETLIST) RESET_CROSSING_RTL="$(MFIX_RTL)" \
	  OWN_CHECKS_DIR=$(MFIX_CHECKS_DIR) || status=1; \
	echo "mfix-checks: the checks of the metal fix revision ended with status $$status"; \
	exit $$status
