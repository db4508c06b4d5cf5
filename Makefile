# lbuf build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
-include model/model.mk
-include tools/equiv.mk
-include checks/checks.mk
-include checks/own.mk
-include checks/readback.mk
-include checks/frame_cut.mk
-include checks/correlation.mk
-include flow/lbuf_4k.mk
-include flow/lbuf_lp.mk
-include flow/power.mk
.DEFAULT_GOAL := all

BUILD_DIR ?= build
export BUILD_DIR

# Design file, whose files are the RTL in order; a derivative names its own
DESIGN ?= design.json
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
# Headers that the RTL files include from their own folder, which every copy of the RTL takes along
RTL_HEADERS := $(wildcard $(addsuffix *.svh,$(sort $(dir $(RTL)))))
# Macros that the design file sets for its RTL, as words -DNAME=VALUE of the synthesis script
DEFINES := $(shell python3 -c "import json; print(' '.join(f'-D{name}={value}' for name, value in \
  json.load(open('$(DESIGN)')).get('defines', {}).items()))")
SETTINGS := flow/settings.tcl flow/common.tcl
# Clock description and the flow's own north port targets, which a speed grade replaces
CLOCK_DESCRIPTION ?= constraints/clocks.tcl
FLOW_TARGETS ?= constraints/flow_targets.sdc
export CLOCK_DESCRIPTION FLOW_TARGETS
CONSTRAINTS := $(CLOCK_DESCRIPTION) constraints/shares.tcl constraints/func.sdc $(FLOW_TARGETS)
# Core clock period of the grade, which the bench runs of the own checks take
CORE_PERIOD := $(shell echo 'source $(CLOCK_DESCRIPTION); puts [dict get $$::clock_periods clk_core]' | tclsh)
CHECKS := checks/clock_tree.tcl checks/sram_hold.tcl

.PHONY: all synth floorplan scan place picture cts route final gds layout clean-place clean-layout clean-eco clean

all: place

# A stage runs again only when the content of one of its inputs changed. Its stamp holds
# the hashes of the inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run the clock tree and SRAM hold checks on a stage; the log is kept only when both pass
define run_checks
	CHECK_STAGE=$(1) $(PNR) checks/clock_tree.tcl 2>&1 | tee $@.new
	CHECK_STAGE=$(1) $(PNR) checks/sram_hold.tcl 2>&1 | tee -a $@.new
	mv $@.new $@
endef

# Synthesis
$(BUILD_DIR)/synth/inputs.sha: $(DESIGN) $(RTL) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/synth/lbuf.v: $(BUILD_DIR)/synth/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD_DIR)/synth $(DEFINES) $(RTL) 2>&1 | tee $(BUILD_DIR)/synth/synth.log
	@test -s $@
synth: $(BUILD_DIR)/synth/lbuf.v

# Floorplan: outline, SRAMs, pins, power grid
$(BUILD_DIR)/floorplan/inputs.sha: $(BUILD_DIR)/synth/lbuf.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/floorplan/lbuf.odb: $(BUILD_DIR)/floorplan/inputs.sha
	$(PNR) -log $(BUILD_DIR)/floorplan/floorplan.log flow/floorplan.tcl
floorplan: $(BUILD_DIR)/floorplan/lbuf.odb

# Scan flip-flops, then chains stitched after a first placement
$(BUILD_DIR)/scan/swap.sha: $(BUILD_DIR)/floorplan/lbuf.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD_DIR)/scan/swap.odb: $(BUILD_DIR)/scan/swap.sha
	$(PNR) -log $(BUILD_DIR)/scan/swap.log flow/scan_swap.tcl
$(BUILD_DIR)/scan/stitch.sha: $(BUILD_DIR)/scan/swap.odb flow/scan_stitch.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/scan/stitch.odb: $(BUILD_DIR)/scan/stitch.sha
	$(PNR) -log $(BUILD_DIR)/scan/stitch.log flow/scan_stitch.tcl
scan: $(BUILD_DIR)/scan/stitch.odb
$(BUILD_DIR)/scan/chains.rpt: $(BUILD_DIR)/scan/stitch.odb
	@test -s $@ || { echo "scan: the stitch wrote no chain report"; exit 1; }

# Placement through detailed placement
$(BUILD_DIR)/place/global.sha: $(BUILD_DIR)/scan/stitch.odb flow/global_place.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/place/global.odb: $(BUILD_DIR)/place/global.sha
	$(PNR) -log $(BUILD_DIR)/place/global.log flow/global_place.tcl
$(BUILD_DIR)/place/detail.sha: $(BUILD_DIR)/place/global.odb flow/detail_place.tcl flow/spares.tcl $(SETTINGS) \
  $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/place/lbuf.odb: $(BUILD_DIR)/place/detail.sha
	$(PNR) -log $(BUILD_DIR)/place/detail.log flow/detail_place.tcl
place: $(BUILD_DIR)/place/lbuf.odb

# Timing of each path class at placement, after the tree and on the final layout, with
# the worst path of each class
.PHONY: timing-classes
timing-classes: $(BUILD_DIR)/place/lbuf.odb $(BUILD_DIR)/cts/lbuf.odb $(BUILD_DIR)/final/lbuf.odb flow/timing_classes.tcl
	for stage in place cts final; do \
	  CLASS_STAGE=$$stage $(PNR) -log $(BUILD_DIR)/$$stage/classes.log flow/timing_classes.tcl > /dev/null || exit 1; \
	  grep -A 40 '^timing classes: setup' $(BUILD_DIR)/$$stage/classes.log | grep -v -e '^\[' -e '^wrote' | head -n 33; \
	done

# Picture of the placed layout
$(BUILD_DIR)/place/lbuf.png: $(BUILD_DIR)/place/lbuf.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
picture: $(BUILD_DIR)/place/lbuf.png

# Clock tree and the repairs after it, then the clock and SRAM hold checks
$(BUILD_DIR)/cts/inputs.sha: $(BUILD_DIR)/place/lbuf.odb flow/cts.tcl $(PNR_OPTIONS) $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/cts/lbuf.odb: $(BUILD_DIR)/cts/inputs.sha
	$(PNR) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl
$(BUILD_DIR)/cts/checks.log: $(BUILD_DIR)/cts/lbuf.odb $(CHECKS) $(SETTINGS)
	$(call run_checks,cts)
cts: $(BUILD_DIR)/cts/checks.log

# Global route with timing and antenna repair, then detailed route
$(BUILD_DIR)/route/global.sha: $(BUILD_DIR)/cts/lbuf.odb flow/global_route.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/route/global.odb: $(BUILD_DIR)/route/global.sha
	$(PNR) -log $(BUILD_DIR)/route/global.log flow/global_route.tcl
	awk '/Final congestion report/ { table = "" } /Final congestion report/, /^Total/ { table = table $$0 "\n" } END { printf "%s", table }' \
	  $(BUILD_DIR)/route/global.log > $(BUILD_DIR)/route/reports/overflow.rpt
# The repair of the last slew and load violations on the extracted wires follows, and
# leaves a layout without one as it is
$(BUILD_DIR)/route/detail.sha: $(BUILD_DIR)/route/global.odb flow/detail_route.tcl flow/route_eco.tcl $(SETTINGS) \
  $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/route/lbuf.odb: $(BUILD_DIR)/route/detail.sha
	$(PNR) -log $(BUILD_DIR)/route/detail.log flow/detail_route.tcl
	$(PNR) -log $(BUILD_DIR)/route/eco.log flow/route_eco.tcl
route: $(BUILD_DIR)/route/lbuf.odb

# Fill, final database, DEF and netlist, then the checks again on the routed layout
$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/route/lbuf.odb flow/finish.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(BUILD_DIR)/final/lbuf.odb: $(BUILD_DIR)/final/inputs.sha
	$(PNR) -log $(BUILD_DIR)/final/final.log flow/finish.tcl
$(BUILD_DIR)/final/checks.log: $(BUILD_DIR)/final/lbuf.odb $(CHECKS) $(SETTINGS)
	$(call run_checks,final)
final: $(BUILD_DIR)/final/checks.log

# GDS with the kit's cell and SRAM layouts, and a picture of the routed layout
$(BUILD_DIR)/final/lbuf.gds: $(BUILD_DIR)/final/lbuf.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(BUILD_DIR)/final/lbuf.def -rd gds_file=$@ \
	  2>&1 | tee $(BUILD_DIR)/final/gds.log
$(BUILD_DIR)/final/lbuf.png: $(BUILD_DIR)/final/lbuf.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/final/lbuf.def QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
gds: $(BUILD_DIR)/final/lbuf.gds $(BUILD_DIR)/final/lbuf.png

layout: cts route final gds

# ECO revision on the routed base: the fill bus moves to the south edge and the north
# ports take their tighter budgets. The base's DEF is kept as the start that sign-off
# compares the ECO with.
ECO_DIR := $(BUILD_DIR)/eco
.PHONY: eco eco-gds eco-signoff
$(ECO_DIR)/inputs.sha: $(BUILD_DIR)/final/lbuf.odb flow/eco.tcl constraints/eco_func.sdc $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(ECO_DIR)/final/lbuf.odb: $(ECO_DIR)/inputs.sha
	cp $(BUILD_DIR)/final/lbuf.def $(ECO_DIR)/start.def
	$(PNR) -log $(ECO_DIR)/eco.log flow/eco.tcl
$(ECO_DIR)/final/checks.log: $(ECO_DIR)/final/lbuf.odb $(CHECKS) $(SETTINGS)
	$(call run_checks,eco/final)
# Port budgets at each corner in a session of its own, after the checks have written
# the extracted wires
$(ECO_DIR)/final/ports.log: $(ECO_DIR)/final/checks.log flow/eco_ports.tcl constraints/eco_func.sdc
	ECO_CORNER=slow $(PNR) flow/eco_ports.tcl 2>&1 | tee $@.new
	ECO_CORNER=fast $(PNR) flow/eco_ports.tcl 2>&1 | tee -a $@.new
	mv $@.new $@
eco: $(ECO_DIR)/final/checks.log $(ECO_DIR)/final/ports.log

# GDS and picture of the ECO revision
$(ECO_DIR)/final/lbuf.gds: $(ECO_DIR)/final/lbuf.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_DIR)/final/lbuf.def -rd gds_file=$@ \
	  2>&1 | tee $(ECO_DIR)/final/gds.log
$(ECO_DIR)/final/lbuf.png: $(ECO_DIR)/final/lbuf.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/final/lbuf.def QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
eco-gds: $(ECO_DIR)/final/lbuf.gds $(ECO_DIR)/final/lbuf.png

# Pictures for the documents from the routed DEFs: the units of the base, the south-west
# corner before and after the ECO, and the spare island that the metal fix uses. They read
# the DEFs as they are and never rebuild a stage.
.PHONY: pictures mfix-picture
pictures: runs/lbuf_layout.png doc/eco_south_west.png runs/mfix_island.png
runs/lbuf_layout.png: $(BUILD_DIR)/final/lbuf.def flow/unit_picture.py
	python3 flow/unit_picture.py units --def $< --out $@
doc/eco_south_west.png: $(ECO_DIR)/start.def $(ECO_DIR)/final/lbuf.def flow/unit_picture.py
	python3 flow/unit_picture.py eco --before $(ECO_DIR)/start.def --after $(ECO_DIR)/final/lbuf.def --out $@
# Frame only the cells within 150 um of the island, so that a far scan or tree connection
# does not shrink it to a few pixels
MFIX_PICTURE_INPUTS := $(addprefix $(BUILD_DIR)/mfix/,start.def final/lbuf.def used_spares.txt routes.txt)
runs/mfix_island.png: $(MFIX_PICTURE_INPUTS) flow/unit_picture.py
	python3 flow/unit_picture.py mfix --before $(word 1,$^) --after $(word 2,$^) --used $(word 3,$^) \
	  --routes $(word 4,$^) --reach 150 --out $@
mfix-picture: runs/mfix_island.png

# Sign-off of the ECO revision against its own configuration
eco-signoff: eco eco-gds
	signoff run signoff/lbuf_eco.toml --out $(BUILD_DIR)/signoff/lbuf_eco

# Metal fix revision of the base: the FRAME_CUT interlock, built from the spare cells of
# the routed base by rewiring only. Its RTL is the base's with the patch in eco/ applied
# to a copy, and that copy is synthesized as the netlist that sign-off proves the layout
# equal to.
MFIX_DIR := $(BUILD_DIR)/mfix
MFIX_PATCH := eco/frame_cut_interlock.patch
# Only files of rtl/ are copied, so that a derivative's RTL list outside it leaves no rule here
MFIX_RTL := $(patsubst rtl/%,$(MFIX_DIR)/rtl/%,$(filter rtl/%,$(RTL)))
MFIX_HEADERS := $(patsubst rtl/%,$(MFIX_DIR)/rtl/%,$(filter rtl/%,$(RTL_HEADERS)))
.PHONY: mfix-rtl mfix-synth
$(MFIX_DIR)/rtl/inputs.sha: $(RTL) $(RTL_HEADERS) $(MFIX_PATCH) FORCE
	$(stamp)
$(MFIX_RTL) $(MFIX_HEADERS) &: $(MFIX_DIR)/rtl/inputs.sha
	cp $(RTL) $(RTL_HEADERS) $(MFIX_DIR)/rtl/
	patch --no-backup-if-mismatch -d $(MFIX_DIR) -p1 -i $(abspath $(MFIX_PATCH))
	touch $(MFIX_RTL) $(MFIX_HEADERS)
# The fix's testbench is the locked one with the check that the interlock reverses restated
MFIX_TB_PATCH := eco/frame_cut_restated_check.patch
MFIX_TB := $(MFIX_DIR)/tb/lbuf_tb.sv
$(MFIX_DIR)/tb/inputs.sha: tb/lbuf_tb.sv $(MFIX_TB_PATCH) FORCE
	$(stamp)
$(MFIX_TB): $(MFIX_DIR)/tb/inputs.sha
	cp tb/lbuf_tb.sv $@
	patch --no-backup-if-mismatch --fuzz=0 -d $(MFIX_DIR) -p1 -i $(abspath $(MFIX_TB_PATCH))
	touch $@
mfix-rtl: $(MFIX_RTL) $(MFIX_HEADERS) $(MFIX_TB)
# The stamp hashes every file of the copy, so that a change of any RTL file synthesizes again
$(MFIX_DIR)/synth/inputs.sha: $(MFIX_RTL) $(MFIX_HEADERS) $(SYNTH_SCRIPT) $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(MFIX_DIR)/synth/lbuf.v: $(MFIX_DIR)/synth/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(MFIX_DIR)/synth $(MFIX_RTL) 2>&1 | tee $(MFIX_DIR)/synth/synth.log
	@test -s $@
mfix-synth: $(MFIX_DIR)/synth/lbuf.v

# Derivative for lines of up to 4,096 pixels in ten 512x64 SRAMs. Its RTL is the metal
# fix's, copied from rtl/ with the same patch, and design_4k.json sets LBUF_MAX_PIXELS to
# 4096 for it (flow/lbuf_4k.mk). Only the base's make defines the copy.
ifeq ($(DESIGN),design.json)
DERIVATIVE_DIR := $(BUILD_DIR)/4k
DERIVATIVE_RTL := $(patsubst rtl/%,$(DERIVATIVE_DIR)/rtl/%,$(RTL))
DERIVATIVE_HEADERS := $(patsubst rtl/%,$(DERIVATIVE_DIR)/rtl/%,$(RTL_HEADERS))
.PHONY: 4k-rtl
$(DERIVATIVE_DIR)/rtl/inputs.sha: $(RTL) $(RTL_HEADERS) $(MFIX_PATCH) FORCE
	$(stamp)
$(DERIVATIVE_RTL) $(DERIVATIVE_HEADERS) &: $(DERIVATIVE_DIR)/rtl/inputs.sha
	cp $(RTL) $(RTL_HEADERS) $(DERIVATIVE_DIR)/rtl/
	patch --no-backup-if-mismatch --fuzz=0 -d $(DERIVATIVE_DIR) -p1 -i $(abspath $(MFIX_PATCH))
	touch $(DERIVATIVE_RTL) $(DERIVATIVE_HEADERS)
4k-rtl: $(DERIVATIVE_RTL) $(DERIVATIVE_HEADERS)
endif

# Cells of the changed and new registers' data cones in the fix's synthesized netlist
.PHONY: mfix-cone
mfix-cone: $(BUILD_DIR)/synth/lbuf.v $(MFIX_DIR)/synth/lbuf.v flow/changed_cone.py
	python3 flow/changed_cone.py --base $(BUILD_DIR)/synth/lbuf.v --fixed $(MFIX_DIR)/synth/lbuf.v \
	  --register 'u_regs\.cut_pending\$$' --register 'u_regs\.cut_seen\$$' | tee $(MFIX_DIR)/synth/cone.rpt

# The 4,096-pixel derivative's testbench is made from the fix's, so its rules come after MFIX_TB
-include checks/derivative_bench.mk

# The fix's layout: the netlist is edited on the routed base, the changed nets are routed on
# Metal2 and Metal3 while every other wire is held, and their wires are spliced into the
# base's DEF. No cell is added, removed, resized or moved, and no antenna repair runs.
# The base's DEF is kept as the start that sign-off compares the fix with.
MFIX_SCRIPTS := flow/mfix_edit.tcl flow/mfix_route.tcl flow/mfix_finish.tcl flow/wires.tcl flow/def_splice.py \
  flow/chain_report.py
.PHONY: mfix mfix-gds
$(MFIX_DIR)/inputs.sha: $(BUILD_DIR)/final/lbuf.odb $(BUILD_DIR)/scan/chains.rpt $(MFIX_SCRIPTS) $(SETTINGS) \
  $(CONSTRAINTS) FORCE
	$(stamp)
# A branch net that breaks the antenna rule or a rule of the router's checker in the first
# pass takes its branch from its driver in a second pass, which must then be clean.
$(MFIX_DIR)/final/lbuf.odb: $(MFIX_DIR)/inputs.sha
	cp $(BUILD_DIR)/final/lbuf.def $(MFIX_DIR)/start.def
	rm -f $(MFIX_DIR)/driver_nets.txt $(MFIX_DIR)/violating_nets.txt
	@for pass in 1 2; do \
	  echo "mfix: pass $$pass"; \
	  $(PNR) -log $(MFIX_DIR)/edit.log flow/mfix_edit.tcl || exit 1; \
	  $(PNR) -log $(MFIX_DIR)/route.log flow/mfix_route.tcl || exit 1; \
	  python3 flow/def_splice.py --base $(MFIX_DIR)/edit.def --routed $(MFIX_DIR)/routed.def \
	    --nets $(MFIX_DIR)/routes.txt --out $(MFIX_DIR)/spliced.def || exit 1; \
	  if $(PNR) -log $(MFIX_DIR)/final.log flow/mfix_finish.tcl; then exit 0; fi; \
	  if [ $$pass -eq 1 ] && [ -s $(MFIX_DIR)/violating_nets.txt ]; then \
	    mv $(MFIX_DIR)/violating_nets.txt $(MFIX_DIR)/driver_nets.txt; \
	    echo "mfix: a second pass takes the branches of $$(tr '\n' ' ' < $(MFIX_DIR)/driver_nets.txt)from their drivers"; \
	  else \
	    echo "mfix: FAIL, the final stage of pass $$pass stopped"; exit 1; \
	  fi; \
	done
	@mkdir -p $(MFIX_DIR)/scan
	python3 flow/chain_report.py --netlist $(MFIX_DIR)/final/lbuf.v --chains $(BUILD_DIR)/scan/chains.rpt \
	  --out $(MFIX_DIR)/scan/chains.rpt
$(MFIX_DIR)/final/checks.log: $(MFIX_DIR)/final/lbuf.odb $(CHECKS) $(SETTINGS)
	$(call run_checks,mfix/final)
# The fix's sign-off runs the patched copies of the RTL and the testbench, so make mfix
# leaves both in place
mfix: $(MFIX_DIR)/final/checks.log mfix-synth mfix-rtl

# GDS and picture of the fix
$(MFIX_DIR)/final/lbuf.gds: $(MFIX_DIR)/final/lbuf.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$(MFIX_DIR)/final/lbuf.def -rd gds_file=$@ \
	  2>&1 | tee $(MFIX_DIR)/final/gds.log
$(MFIX_DIR)/final/lbuf.png: $(MFIX_DIR)/final/lbuf.odb flow/picture.tcl
	PICTURE_DEF=$(MFIX_DIR)/final/lbuf.def QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
mfix-gds: $(MFIX_DIR)/final/lbuf.gds $(MFIX_DIR)/final/lbuf.png

# Speed grade at 150 MHz: the same RTL, floorplan, pins and grid with the core clock at
# 6.666 ns, built in a folder of its own with the grade's clocks. Every target of this
# file runs for the grade as grade-TARGET, for example grade-place, grade-layout or
# grade-handoff. The grade is built to its own port budgets, not to the ECO's.
GRADE_DIR := $(BUILD_DIR)/g150
GRADE_VARIABLES := BUILD_DIR=$(GRADE_DIR) CLOCK_DESCRIPTION=constraints/clocks_150.tcl FLOW_TARGETS= \
  READBACK_REVISION=g150
.PHONY: grade-signoff
grade-%:
	$(MAKE) $(GRADE_VARIABLES) $*
grade-signoff:
	$(MAKE) $(GRADE_VARIABLES) layout
	signoff run signoff/lbuf_150.toml --out $(BUILD_DIR)/signoff/lbuf_150

# The grade's abstract against the base's: size, pin names, layers and rectangles must
# agree, so that the chip top can take either. Both sets of views must be built first.
DROPIN_BASE_LEF = $(BUILD_DIR)/handoff/lbuf.lef
DROPIN_GRADE_LEF = $(GRADE_DIR)/handoff/lbuf.lef
.PHONY: dropin-check dropin-check-fault
dropin-check:
	python3 checks/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $(DROPIN_GRADE_LEF)

# The metal fix revision's abstract against the base's, in the same comparison
.PHONY: dropin-check-mfix
dropin-check-mfix:
	python3 checks/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $(BUILD_DIR)/handoff/mfix/lbuf.lef

# Run the same comparison on a copy of the grade's abstract with win_data[0] moved by one
# site. It passes only when the comparison fails that pin and nothing else.
dropin-check-fault:
	@mkdir -p $(GRADE_DIR)/checks/faults/dropin
	@dir=$(GRADE_DIR)/checks/faults/dropin; \
	python3 checks/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $(DROPIN_GRADE_LEF) \
	  --move-pin 'win_data[0]' --out $$dir/lbuf.lef || exit 1; \
	python3 checks/lef_compare.py --base $(DROPIN_BASE_LEF) --grade $$dir/lbuf.lef | tee $$dir/check.log; \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 1 ] && grep -q '^FAIL pin win_data\[0\]: its layers or rectangles differ' $$dir/check.log \
	    && [ $$(grep -c '^FAIL' $$dir/check.log) -eq 2 ]; then \
	  echo "dropin-check-fault: the comparison failed the moved pin win_data[0], as it must"; \
	else \
	  echo "dropin-check-fault: FAIL, the comparison of the damaged abstract ended with exit $$code"; \
	  exit 1; \
	fi

# Hand-off views for chip integration: abstract, GDS, netlist, constraints, parasitics and
# a timing model at each corner, and the pin order
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lbuf_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lbuf_$(corner).lib)
HANDOFF_SCRIPTS := flow/handoff_lef.tcl flow/handoff_spef.tcl flow/handoff_timing.tcl flow/handoff_gds.py \
  flow/pin_order.py
$(HANDOFF_DIR)/inputs.sha: $(BUILD_DIR)/final/lbuf.odb $(BUILD_DIR)/final/lbuf.gds $(HANDOFF_SCRIPTS) \
  constraints/handoff.sdc $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(HANDOFF_DIR)/lbuf.lef: $(HANDOFF_DIR)/inputs.sha
	$(PNR) -log $(HANDOFF_DIR)/lef.log flow/handoff_lef.tcl
$(HANDOFF_SPEFS) $(HANDOFF_DIR)/lbuf.sdc &: $(HANDOFF_DIR)/inputs.sha
	$(PNR) -log $(HANDOFF_DIR)/spef.log flow/handoff_spef.tcl
# One session a corner
$(HANDOFF_DIR)/lbuf_%.lib: $(HANDOFF_DIR)/lbuf_%.spef
	HANDOFF_CORNER=$* $(PNR) -log $(HANDOFF_DIR)/timing_$*.log flow/handoff_timing.tcl
$(HANDOFF_DIR)/lbuf_pins.txt: $(HANDOFF_DIR)/inputs.sha
	python3 flow/pin_order.py $(BUILD_DIR)/final/lbuf.def $@
# The GDS, the abstract and the pin order share the die's lower-left corner as origin
$(HANDOFF_DIR)/lbuf.gds: $(HANDOFF_DIR)/inputs.sha
	klayout -zz -r flow/handoff_gds.py -rd def_file=$(BUILD_DIR)/final/lbuf.def \
	  -rd gds_in=$(BUILD_DIR)/final/lbuf.gds -rd gds_out=$@ 2>&1 | tee $(HANDOFF_DIR)/gds.log
$(HANDOFF_DIR)/lbuf.v: $(HANDOFF_DIR)/inputs.sha
	cp $(BUILD_DIR)/final/lbuf.v $@
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,lbuf.gds lbuf.lef lbuf.v lbuf.sdc lbuf_pins.txt) $(HANDOFF_LIBS) $(HANDOFF_SPEFS)

# The same views of the ECO revision, from its layout and its constraints
HANDOFF_ECO_DIR := $(HANDOFF_DIR)/eco
HANDOFF_ECO_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_DIR)/lbuf_$(corner).spef)
HANDOFF_ECO_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_DIR)/lbuf_$(corner).lib)
HANDOFF_ECO_ENV := HANDOFF_SOURCE=$(ECO_DIR)/final HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
  HANDOFF_SDC=constraints/eco_func.sdc HANDOFF_MODEL_SDC=constraints/handoff_eco.sdc
$(HANDOFF_ECO_DIR)/inputs.sha: $(ECO_DIR)/final/lbuf.odb $(ECO_DIR)/final/lbuf.gds $(HANDOFF_SCRIPTS) \
  constraints/handoff_eco.sdc constraints/eco_func.sdc $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(HANDOFF_ECO_DIR)/lbuf.lef: $(HANDOFF_ECO_DIR)/inputs.sha
	$(HANDOFF_ECO_ENV) $(PNR) -log $(HANDOFF_ECO_DIR)/lef.log flow/handoff_lef.tcl
$(HANDOFF_ECO_SPEFS) $(HANDOFF_ECO_DIR)/lbuf.sdc &: $(HANDOFF_ECO_DIR)/inputs.sha
	$(HANDOFF_ECO_ENV) $(PNR) -log $(HANDOFF_ECO_DIR)/spef.log flow/handoff_spef.tcl
$(HANDOFF_ECO_DIR)/lbuf_%.lib: $(HANDOFF_ECO_DIR)/lbuf_%.spef
	$(HANDOFF_ECO_ENV) HANDOFF_CORNER=$* $(PNR) -log $(HANDOFF_ECO_DIR)/timing_$*.log flow/handoff_timing.tcl
$(HANDOFF_ECO_DIR)/lbuf_pins.txt: $(HANDOFF_ECO_DIR)/inputs.sha
	python3 flow/pin_order.py $(ECO_DIR)/final/lbuf.def $@
$(HANDOFF_ECO_DIR)/lbuf.gds: $(HANDOFF_ECO_DIR)/inputs.sha
	klayout -zz -r flow/handoff_gds.py -rd def_file=$(ECO_DIR)/final/lbuf.def \
	  -rd gds_in=$(ECO_DIR)/final/lbuf.gds -rd gds_out=$@ 2>&1 | tee $(HANDOFF_ECO_DIR)/gds.log
$(HANDOFF_ECO_DIR)/lbuf.v: $(HANDOFF_ECO_DIR)/inputs.sha
	cp $(ECO_DIR)/final/lbuf.v $@
.PHONY: handoff-eco
handoff-eco: $(addprefix $(HANDOFF_ECO_DIR)/,lbuf.gds lbuf.lef lbuf.v lbuf.sdc lbuf_pins.txt) $(HANDOFF_ECO_LIBS) \
  $(HANDOFF_ECO_SPEFS)

# The same views of the metal fix revision, from its layout and the base's constraints
HANDOFF_MFIX_DIR := $(HANDOFF_DIR)/mfix
HANDOFF_MFIX_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MFIX_DIR)/lbuf_$(corner).spef)
HANDOFF_MFIX_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MFIX_DIR)/lbuf_$(corner).lib)
HANDOFF_MFIX_ENV := HANDOFF_SOURCE=$(MFIX_DIR)/final HANDOFF_DIR=$(HANDOFF_MFIX_DIR)
$(HANDOFF_MFIX_DIR)/inputs.sha: $(MFIX_DIR)/final/lbuf.odb $(MFIX_DIR)/final/lbuf.gds $(HANDOFF_SCRIPTS) \
  constraints/handoff.sdc $(SETTINGS) $(CONSTRAINTS) FORCE
	$(stamp)
$(HANDOFF_MFIX_DIR)/lbuf.lef: $(HANDOFF_MFIX_DIR)/inputs.sha
	$(HANDOFF_MFIX_ENV) $(PNR) -log $(HANDOFF_MFIX_DIR)/lef.log flow/handoff_lef.tcl
$(HANDOFF_MFIX_SPEFS) $(HANDOFF_MFIX_DIR)/lbuf.sdc &: $(HANDOFF_MFIX_DIR)/inputs.sha
	$(HANDOFF_MFIX_ENV) $(PNR) -log $(HANDOFF_MFIX_DIR)/spef.log flow/handoff_spef.tcl
$(HANDOFF_MFIX_DIR)/lbuf_%.lib: $(HANDOFF_MFIX_DIR)/lbuf_%.spef
	$(HANDOFF_MFIX_ENV) HANDOFF_CORNER=$* $(PNR) -log $(HANDOFF_MFIX_DIR)/timing_$*.log flow/handoff_timing.tcl
$(HANDOFF_MFIX_DIR)/lbuf_pins.txt: $(HANDOFF_MFIX_DIR)/inputs.sha
	python3 flow/pin_order.py $(MFIX_DIR)/final/lbuf.def $@
$(HANDOFF_MFIX_DIR)/lbuf.gds: $(HANDOFF_MFIX_DIR)/inputs.sha
	klayout -zz -r flow/handoff_gds.py -rd def_file=$(MFIX_DIR)/final/lbuf.def \
	  -rd gds_in=$(MFIX_DIR)/final/lbuf.gds -rd gds_out=$@ 2>&1 | tee $(HANDOFF_MFIX_DIR)/gds.log
$(HANDOFF_MFIX_DIR)/lbuf.v: $(HANDOFF_MFIX_DIR)/inputs.sha
	cp $(MFIX_DIR)/final/lbuf.v $@
.PHONY: handoff-mfix
handoff-mfix: $(addprefix $(HANDOFF_MFIX_DIR)/,lbuf.gds lbuf.lef lbuf.v lbuf.sdc lbuf_pins.txt) $(HANDOFF_MFIX_LIBS) \
  $(HANDOFF_MFIX_SPEFS)

# The same views of the 4,096-pixel derivative in build/4k/handoff, by the base's recipe
# with the derivative's settings. Its GDS merges the 512x64 SRAM, and its lbuf.sdc and
# timing models take constraints/func_4k.sdc, which the settings name in func_sdc.
.PHONY: handoff-4k
handoff-4k: 4k-handoff

# Pin order tables of the integration notes and the ECO notes, from each revision's pin table
PIN_TABLES_BASE := --revision base $(HANDOFF_DIR)/lbuf_pins.txt doc/integration.rst
PIN_TABLES_ECO := --revision ECO --edge south $(HANDOFF_ECO_DIR)/lbuf_pins.txt doc/eco.rst
.PHONY: pin-tables pin-tables-check
pin-tables: $(HANDOFF_DIR)/lbuf_pins.txt $(HANDOFF_ECO_DIR)/lbuf_pins.txt flow/pin_tables.py
	python3 flow/pin_tables.py $(PIN_TABLES_BASE)
	python3 flow/pin_tables.py $(PIN_TABLES_ECO)
pin-tables-check: $(HANDOFF_DIR)/lbuf_pins.txt $(HANDOFF_ECO_DIR)/lbuf_pins.txt flow/pin_tables.py
	python3 flow/pin_tables.py --check $(PIN_TABLES_BASE)
	python3 flow/pin_tables.py --check $(PIN_TABLES_ECO)

# The grade's pins are the base's, so its pin table must give the base's table in the
# integration notes. It reads the grade's views as 'make grade-handoff' leaves them.
.PHONY: pin-tables-grade-check
pin-tables-grade-check:
	python3 flow/pin_tables.py --check --revision base $(GRADE_DIR)/handoff/lbuf_pins.txt doc/integration.rst

# Checksums of the views for a release, with paths from the build folder. The GDS carries
# the time it was written, so only the check of sign-off's drc ties it to the database.
# Release 1.5 lays all six revisions out again with the register port's repair, so it
# keeps no view of an earlier release. A release that keeps the views of the one before
# names it in RELEASE_KEPT and those views' folders in RELEASE_KEPT_FOLDERS, and its sums
# are then written only while those views are unchanged.
RELEASE := 1.5
RELEASE_KEPT :=
RELEASE_VIEWS := lbuf.lef lbuf.v lbuf.sdc lbuf_pins.txt $(notdir $(HANDOFF_LIBS) $(HANDOFF_SPEFS))
RELEASE_KEPT_FOLDERS :=
RELEASE_FOLDERS := handoff handoff/eco handoff/mfix g150/handoff 4k/handoff lp/handoff
RELEASE_SUMS := runs/release-$(RELEASE).sha256
RELEASE_KEPT_SUMS := $(if $(RELEASE_KEPT),runs/release-$(RELEASE_KEPT).sha256)
# Targets that write the views first. With RELEASE_BUILDS empty, the views in the build
# folder are compared as they are.
RELEASE_BUILDS ?= handoff handoff-eco handoff-mfix grade-handoff handoff-4k handoff-lp

# Compare the views with the sums of release $(1) in $(2), which must list exactly the
# views of the folders $(3), and set status to 1 when they differ
define release_compare
sums=$(2); \
  expected=$$(for folder in $(3); do for view in $(RELEASE_VIEWS); do echo $$folder/$$view; done; done | sort); \
  count=$$(echo "$$expected" | wc -l); \
  if [ ! -s $$sums ]; then \
    echo "$@: FAIL, $$sums is missing, so the $$count views of release $(1) are not compared (make release-sums writes it)"; \
    status=1; \
  elif [ "$$(grep -v '^#' $$sums | awk '{ print $$2 }' | sort)" != "$$expected" ]; then \
    echo "$@: FAIL, $$sums does not list exactly the $$count views of release $(1)"; \
    status=1; \
  elif grep -v '^#' $$sums > $(BUILD_DIR)/release-$(1).sha256 \
      && (cd $(BUILD_DIR) && sha256sum --check --strict --quiet release-$(1).sha256); then \
    echo "$@: PASS, $$count views equal those of release $(1)"; \
  else \
    echo "$@: FAIL, a view differs from release $(1) or is missing"; \
    status=1; \
  fi
endef

# Write the release's sums, only while the kept views, if any, still equal the earlier
# release's
.PHONY: release-sums release-check
release-sums: $(RELEASE_BUILDS)
	@status=0; \
	$(if $(RELEASE_KEPT),$(call release_compare,$(RELEASE_KEPT),$(RELEASE_KEPT_SUMS),$(RELEASE_KEPT_FOLDERS));) \
	if [ $$status -ne 0 ]; then \
	  echo "release-sums: FAIL, no sums of release $(RELEASE) are written while a view of release $(RELEASE_KEPT) differs"; \
	  exit 1; \
	fi
	{ echo "# generated by make release-sums: sha256 of the views of the base, the ECO revision, the metal fix revision, the 150 MHz grade, the 4,096-pixel derivative and the low-power revision in $(BUILD_DIR)"; \
	  cd $(BUILD_DIR) && sha256sum $(foreach folder,$(RELEASE_FOLDERS),$(addprefix $(folder)/,$(RELEASE_VIEWS))); } \
	  > $(RELEASE_SUMS).new
	mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@echo "release-sums: wrote $(RELEASE_SUMS), $$(grep -vc '^#' $(RELEASE_SUMS)) views"

# Compare the views with the release's own sums, and with the kept release's where there
# is one. Each comparison runs, and a missing sums file fails the check.
release-check: $(RELEASE_BUILDS)
	@status=0; \
	$(if $(RELEASE_KEPT),$(call release_compare,$(RELEASE_KEPT),$(RELEASE_KEPT_SUMS),$(RELEASE_KEPT_FOLDERS));) \
	$(call release_compare,$(RELEASE),$(RELEASE_SUMS),$(RELEASE_FOLDERS)); \
	exit $$status

clean-layout:
	rm -rf $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/final

clean-eco:
	rm -rf $(ECO_DIR)

clean-place:
	rm -rf $(BUILD_DIR)/scan $(BUILD_DIR)/place

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/scan $(BUILD_DIR)/place \
	  $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/final $(GRADE_DIR)

FORCE:
