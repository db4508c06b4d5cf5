# Project checks and continuous integration

BUILD_DIR ?= build
SIGNOFF_CONFIG = signoff/lbuf.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early check-floorplan check-floorplan-fault

# Sign-off's function checks on the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_DIR)/ci/function

# Constraints and floorplan of the placed design, by sign-off's early run
ci-early: $(BUILD_DIR)/place/lbuf.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/lbuf.def --out $(BUILD_DIR)/ci/early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD_DIR)/place/lbuf.def
	python3 checks/check_floorplan.py --def $(BUILD_DIR)/place/lbuf.def \
	  --start-def $(BUILD_DIR)/scan/stitch.def --settings flow/settings.tcl --scan

# The same check on damaged copies, each of which must fail
check-floorplan-fault: $(BUILD_DIR)/place/lbuf.def
	@mkdir -p $(BUILD_DIR)/ci/fault
	@for damage in pin orientation chain; do \
	  python3 checks/damage_def.py --in $(BUILD_DIR)/place/lbuf.def \
	    --out $(BUILD_DIR)/ci/fault/$$damage.def --damage $$damage || exit 1; \
	  if python3 checks/check_floorplan.py --def $(BUILD_DIR)/ci/fault/$$damage.def \
	      --start-def $(BUILD_DIR)/scan/stitch.def --settings flow/settings.tcl --scan \
	      > $(BUILD_DIR)/ci/fault/$$damage.log; then \
	    echo "check-floorplan-fault: the check passed a damaged $$damage"; exit 1; \
	  else \
	    echo "check-floorplan-fault: the check failed the damaged $$damage, as it must"; \
	  fi; \
	done

# Everything that runs on each landing
ci: ci-function place equiv equiv-fault ci-early check-floorplan check-floorplan-fault \
    check-reset-crossing check-reset-crossing-fault
	@echo "ci: every step passed"

# Picture of the routed layout's units for the run records
.PHONY: runs-picture
runs-picture: runs/lbuf_layout.png

# Whole sign-off from a clean build folder: the base revision with the command and the
# project's own checks, then the ECO revision built from the base and its own sign-off,
# then the 150 MHz grade with its sign-off and own checks, then the hand-off views of all
# three, their read-back, the documents' pin tables and the grade's drop-in comparison.
# Every step runs even after one fails, and the target fails if any did.
# SIGNOFF_OPTIONS=--release applies the release bars to the three runs.
OWN_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power check-north-ports
# The grade has no ECO, so the north ports are not held to the ECO budgets there
GRADE_CHECKS = check-floorplan check-reset-crossing check-scan check-xprop check-idle-power
SIGNOFF_OPTIONS ?=
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD_DIR)/signoff/lbuf || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco eco-gds || status=1; \
	signoff run signoff/lbuf_eco.toml $(SIGNOFF_OPTIONS) --out $(BUILD_DIR)/signoff/lbuf_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) grade-layout || status=1; \
	signoff run signoff/lbuf_150.toml $(SIGNOFF_OPTIONS) --out $(BUILD_DIR)/signoff/lbuf_150 || status=1; \
	for check in $(GRADE_CHECKS); do $(MAKE) grade-$$check || status=1; done; \
	$(MAKE) handoff handoff-eco grade-handoff || status=1; \
	$(MAKE) -k readback readback-eco grade-readback pin-tables-check pin-tables-grade-check dropin-check || status=1; \
	echo "signoff: the command, the own checks and the views ended with status $$status"; \
	exit $$status

# The own checks of the netlist and power on the ECO revision's layout
.PHONY: eco-checks
eco-checks:
	$(MAKE) check-scan check-xprop check-idle-power OWN_FINAL_DIR=$(BUILD_DIR)/eco/final \
	  OWN_CHECKS_DIR=$(BUILD_DIR)/checks/eco
