# Flow timing against sign-off's

# The layout and sign-off's run of it, the base's unless given. Nothing is built here, so
# a missing layout or report fails the comparison.
CORRELATION_LAYOUT ?= $(BUILD_DIR)/final
CORRELATION_SIGNOFF ?= $(BUILD_DIR)/signoff/lbuf
CORRELATION_DIR ?= $(BUILD_DIR)/correlation
CORRELATION_MODES := func shift
# Timing setup of the flow, sign-off's RC corners unless 0 is given, which times the
# layout as the final stage of the released revisions does
CORRELATION_SIGNOFF_RC ?= 1
# Capacitance factors in place of the settings' own, for the fault run only
CORRELATION_RC_SCALE ?=

# Time the layout in each mode as the final stage does, into folder $(1) with the
# capacitance factors $(2) if given, and compare every endpoint with sign-off's folder $(3)
define correlate
	@mkdir -p $(1)
	@for mode in $(CORRELATION_MODES); do \
	  echo "timing-correlation: $$mode mode of $(CORRELATION_LAYOUT)/lbuf.odb, signoff_rc $(CORRELATION_SIGNOFF_RC)"; \
	  CORRELATION_MODE=$$mode CORRELATION_LAYOUT=$(CORRELATION_LAYOUT) CORRELATION_DIR=$(1) \
	    SIGNOFF_RC=$(CORRELATION_SIGNOFF_RC) CORRELATION_RC_SCALE="$(2)" $(PNR) -log $(1)/$$mode.log flow/timing_correlation.tcl | grep '^correlation:' \
	    || { echo "timing-correlation: FAIL, the $$mode run stopped, see $(1)/$$mode.log"; exit 1; }; \
	done
	python3 checks/timing_correlation.py --flow $(1) --signoff $(3) --period $(CORE_PERIOD) \
	  --modes $(CORRELATION_MODES) --out $(1)/table.rst
endef

.PHONY: timing-correlation timing-correlation-fault
timing-correlation:
	$(call correlate,$(CORRELATION_DIR),$(CORRELATION_RC_SCALE),$(CORRELATION_SIGNOFF))

# The comparison must fail twice: on the flow's timing at nominal capacitance, the setup
# before sign-off's RC corners were taken, where the slow corner's worst setup slack is
# too high, and on a copy of sign-off's folder without the shift mode's reports
CORRELATION_FAULT_DIR = $(BUILD_DIR)/correlation/faults
timing-correlation-fault:
	@rm -rf $(CORRELATION_FAULT_DIR) && mkdir -p $(CORRELATION_FAULT_DIR)/signoff/timing
	@status=0; \
	$(MAKE) --no-print-directory timing-correlation CORRELATION_DIR=$(CORRELATION_FAULT_DIR)/nominal \
	  CORRELATION_SIGNOFF_RC=1 CORRELATION_RC_SCALE='slow 1.0 fast 1.0' > $(CORRELATION_FAULT_DIR)/nominal.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|timing-correlation:|correlation:)' $(CORRELATION_FAULT_DIR)/nominal.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL func slow setup:' $(CORRELATION_FAULT_DIR)/nominal.log \
	    && grep -q '^correlation: capacitance factors replaced by slow 1.0 fast 1.0' $(CORRELATION_FAULT_DIR)/nominal.log; then \
	  echo "timing-correlation-fault: the comparison failed the nominal capacitance, as it must"; \
	else \
	  echo "timing-correlation-fault: FAIL, the run at nominal capacitance ended with status $$status"; exit 1; \
	fi; \
	ln -s $(abspath $(CORRELATION_SIGNOFF))/report.json $(CORRELATION_FAULT_DIR)/signoff/report.json; \
	ln -s $(abspath $(CORRELATION_SIGNOFF))/timing/func $(CORRELATION_FAULT_DIR)/signoff/timing/func; \
	python3 checks/timing_correlation.py --flow $(CORRELATION_FAULT_DIR)/nominal --signoff $(CORRELATION_FAULT_DIR)/signoff \
	  --period $(CORE_PERIOD) --modes shift func --out $(CORRELATION_FAULT_DIR)/missing.rst \
	  > $(CORRELATION_FAULT_DIR)/missing.log 2>&1 && status=0 || status=$$?; \
	cat $(CORRELATION_FAULT_DIR)/missing.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL missing report: 0 sign-off timing folders of shift' $(CORRELATION_FAULT_DIR)/missing.log; then \
	  echo "timing-correlation-fault: the comparison failed the missing shift reports, as it must"; \
	else \
	  echo "timing-correlation-fault: FAIL, the comparison without the shift reports ended with status $$status"; exit 1; \
	fi
