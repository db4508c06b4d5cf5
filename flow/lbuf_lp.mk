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
# Sign-off's run of the revision, which the timing correlation compares with
LP_SIGNOFF ?= $(BUILD_DIR)/signoff/lbuf_lp
LP_VARIABLES = BUILD_DIR=$(LP_BUILD) DESIGN=$(LP_DESIGN) VARIANT_SETTINGS=flow/settings_lp.tcl \
  SETTINGS="$(LP_SETTINGS)" CONSTRAINTS="$(LP_CONSTRAINTS)" FLOW_TARGETS= THREADS=$(LP_THREADS) \
  READBACK_REVISION=lp CORRELATION_SIGNOFF=$(LP_SIGNOFF)
lp-%:
	$(MAKE) $(LP_VARIABLES) $*

# Hand-off views in build/lp/handoff by the base's recipe with the revision's settings
.PHONY: handoff-lp
handoff-lp: lp-handoff

# The revision's abstract against the base's, as the grade's is compared. Both sets of
# views must be written first.
.PHONY: dropin-check-lp
dropin-check-lp:
	python3 checks/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $(LP_BUILD)/handoff/lbuf.lef

# The revision's pins are the base's, so its pin table must give the base's table in the
# integration notes
.PHONY: lp-pin-table-check
lp-pin-table-check:
	python3 flow/pin_tables.py --check --revision base $(LP_BUILD)/handoff/lbuf_pins.txt doc/integration.rst

# Fanout, slew at the typical corner and place of every net behind a clock gate, after
# the tree and on the final layout
.PHONY: gated-nets
gated-nets: $(BUILD_DIR)/cts/reports/gated_nets.rpt $(BUILD_DIR)/final/reports/gated_nets.rpt
$(BUILD_DIR)/%/reports/gated_nets.rpt: $(BUILD_DIR)/%/lbuf.odb flow/gated_nets.tcl
	GATED_STAGE=$* $(PNR) -log $(BUILD_DIR)/$*/gated_nets.log flow/gated_nets.tcl

# Picture of the revision's routed layout by unit for the results
.PHONY: lp-layout-picture
lp-layout-picture:
	@test -s $(BUILD_DIR)/lp/final/lbuf.def || { echo "lp-layout-picture: FAIL, no final DEF of the revision"; exit 1; }
	python3 flow/unit_picture.py --settings flow/settings.tcl --settings flow/settings_lp.tcl units \
	  --def $(BUILD_DIR)/lp/final/lbuf.def --out runs/lp_layout.png
