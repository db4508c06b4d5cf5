# lbuf_4k derivative

BUILD_DIR ?= build

# Run any target of the Makefile for the derivative as 4k-TARGET, such as 4k-synth or
# 4k-place, in a folder of its own with its design file, settings and constraints
DERIVATIVE_DESIGN ?= design_4k.json
DERIVATIVE_BUILD = $(BUILD_DIR)/4k
DERIVATIVE_SETTINGS := flow/settings.tcl flow/common.tcl flow/settings_4k.tcl
DERIVATIVE_CONSTRAINTS := constraints/clocks.tcl constraints/shares.tcl constraints/func.sdc constraints/func_4k.sdc
DERIVATIVE_THREADS := 4
DERIVATIVE_VARIABLES = BUILD_DIR=$(DERIVATIVE_BUILD) DESIGN=$(DERIVATIVE_DESIGN) \
  VARIANT_SETTINGS=flow/settings_4k.tcl \
  SETTINGS="$(DERIVATIVE_SETTINGS)" CONSTRAINTS="$(DERIVATIVE_CONSTRAINTS)" FLOW_TARGETS= \
  THREADS=$(DERIVATIVE_THREADS)
4k-%: 4k-rtl
	$(MAKE) $(DERIVATIVE_VARIABLES) $*

# Settings files of the Python scripts, the derivative's last
SETTINGS_FILES = --settings flow/settings.tcl $(if $(VARIANT_SETTINGS),--settings $(VARIANT_SETTINGS))

# Outline that the scan-inserted netlist needs at the starting utilization
.PHONY: outline
outline: $(BUILD_DIR)/scan/stitch.odb flow/outline_figures.py
	python3 flow/outline_figures.py $(SETTINGS_FILES) --def $(BUILD_DIR)/scan/stitch.def

# Figures that judge a floorplan at placement, and after the clock tree: the capture
# flops' distance from their read data pins, a global route with the north band's share
# of it and a congestion map, the timing of each path class and the unit picture. The
# global route is not saved.
define floorplan_figures
$(BUILD_DIR)/$(1)/reports/north_band.rpt: $(BUILD_DIR)/$(1)/lbuf.odb flow/floorplan_figures.tcl flow/overflow_tables.py
	FIGURES_STAGE=$(1) $$(PNR) -log $(BUILD_DIR)/$(1)/figures.log flow/floorplan_figures.tcl
	python3 flow/overflow_tables.py --log $(BUILD_DIR)/$(1)/figures.log --figures $$@ \
	  --out $(BUILD_DIR)/$(1)/reports/estimate_layers.rpt || { rm -f $$@; exit 1; }
$(BUILD_DIR)/$(1)/reports/classes.setup.slow.rpt: $(BUILD_DIR)/$(1)/lbuf.odb flow/timing_classes.tcl
	CLASS_STAGE=$(1) $$(PNR) -log $(BUILD_DIR)/$(1)/classes.log flow/timing_classes.tcl > /dev/null
$(BUILD_DIR)/$(1)/units.png: $(BUILD_DIR)/$(1)/lbuf.odb flow/unit_picture.py
	python3 flow/unit_picture.py $$(SETTINGS_FILES) units --def $(BUILD_DIR)/$(1)/lbuf.def --out $$@
$(BUILD_DIR)/$(1)/congestion.png: $(BUILD_DIR)/$(1)/reports/north_band.rpt flow/congestion_map.py
	python3 flow/congestion_map.py $$(SETTINGS_FILES) --def $(BUILD_DIR)/$(1)/lbuf.def \
	  --map $(BUILD_DIR)/$(1)/reports/congestion_map.txt --out $$@
.PHONY: $(1)-figures
$(1)-figures: $(addprefix $(BUILD_DIR)/$(1)/,reports/north_band.rpt reports/classes.setup.slow.rpt units.png \
  congestion.png)
	@cat $(addprefix $(BUILD_DIR)/$(1)/reports/,estimate_layers.rpt north_band.rpt capture.rpt classes.setup.slow.rpt)
endef
$(eval $(call floorplan_figures,place))
$(eval $(call floorplan_figures,cts))

# Compare a copy of the north band report whose overflow of the whole die is one track
# more. It passes only when the comparison fails on that figure.
.PHONY: place-figures-fault
place-figures-fault: $(BUILD_DIR)/place/reports/north_band.rpt
	@mkdir -p $(BUILD_DIR)/place/faults
	@sed 's/^\(overflow above the reserves: whole die \)\([0-9]*\)/echo "\1$$((\2 + 1))"/e' $< \
	  > $(BUILD_DIR)/place/faults/north_band.rpt
	@if python3 flow/overflow_tables.py --log $(BUILD_DIR)/place/figures.log \
	    --figures $(BUILD_DIR)/place/faults/north_band.rpt > $(BUILD_DIR)/place/faults/check.log; then \
	  echo "place-figures-fault: FAIL, the comparison passed a report one track off"; exit 1; \
	elif grep -q '^overflow_tables: FAIL, the router.s tables give' $(BUILD_DIR)/place/faults/check.log; then \
	  echo "place-figures-fault: the comparison failed the report one track off, as it must"; \
	else \
	  echo "place-figures-fault: FAIL, the comparison failed for another reason"; \
	  cat $(BUILD_DIR)/place/faults/check.log; exit 1; \
	fi

# Pin order of the derivative's floorplan and its table in the derivative's notes
DERIVATIVE_PINS = $(DERIVATIVE_BUILD)/floorplan/lbuf_pins.txt
.PHONY: 4k-pin-table 4k-pin-table-check
4k-pin-table 4k-pin-table-check: 4k-floorplan flow/pin_order.py flow/pin_tables.py
	python3 flow/pin_order.py $(DERIVATIVE_BUILD)/floorplan/lbuf.def $(DERIVATIVE_PINS)
	python3 flow/pin_tables.py $(if $(filter %-check,$@),--check) --revision lbuf_4k $(DERIVATIVE_PINS) doc/lbuf_4k.rst

# Picture of the derivative's routed layout by unit for the results
.PHONY: 4k-layout-picture
4k-layout-picture: 4k-final
	python3 flow/unit_picture.py --settings flow/settings.tcl --settings flow/settings_4k.tcl units \
	  --def $(BUILD_DIR)/4k/final/lbuf.def --out runs/4k_layout.png

# Nets and worst paths between the load unit and each unit beside it, on the final layout
.PHONY: load-unit-figures
load-unit-figures: $(BUILD_DIR)/final/lbuf.odb flow/load_unit_pull.py flow/load_unit_timing.tcl
	python3 flow/load_unit_pull.py $(SETTINGS_FILES) --def $(BUILD_DIR)/final/lbuf.def
	$(PNR) -log $(BUILD_DIR)/final/load_unit.log flow/load_unit_timing.tcl
