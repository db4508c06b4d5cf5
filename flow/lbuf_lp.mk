# lbuf_lp low-power revision

BUILD_DIR ?= build

# Run any target of the Makefile for the revision as lp-TARGET, such as lp-synth or
# lp-layout, in a folder of its own with its settings. The RTL and constraints are the
# base's, and the north ports take no targets of the flow's own.
LP_DESIGN ?= design_lp.json
LP_BUILD = $(BUILD_DIR)/lp
LP_SETTINGS := flow/settings.tcl flow/common.tcl flow/settings_lp.tcl
LP_CONSTRAINTS := constraints/clocks.tcl constraints/shares.tcl constraints/func.sdc
LP_THREADS := 4
LP_VARIABLES = BUILD_DIR=$(LP_BUILD) DESIGN=$(LP_DESIGN) VARIANT_SETTINGS=flow/settings_lp.tcl \
  SETTINGS="$(LP_SETTINGS)" CONSTRAINTS="$(LP_CONSTRAINTS)" FLOW_TARGETS= THREADS=$(LP_THREADS)
lp-%:
	$(MAKE) $(LP_VARIABLES) $*

# Fanout, slew at the typical corner and place of every net behind a clock gate
.PHONY: gated-nets
gated-nets: $(BUILD_DIR)/cts/reports/gated_nets.rpt
$(BUILD_DIR)/%/reports/gated_nets.rpt: $(BUILD_DIR)/%/lbuf.odb flow/gated_nets.tcl
	GATED_STAGE=$* $(PNR) -log $(BUILD_DIR)/$*/gated_nets.log flow/gated_nets.tcl
