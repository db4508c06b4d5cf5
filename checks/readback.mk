# Read-back of the hand-off views

# These read the views that 'make handoff', 'make handoff-eco', 'make handoff-mfix',
# 'make handoff-4k' and 'make handoff-lp' leave in build/handoff, build/handoff/eco,
# build/handoff/mfix, build/4k/handoff and build/lp/handoff, and never write them again.
# Each prints PASS and FAIL lines and a closing verdict, and fails when it cannot run.

BUILD_DIR ?= build
PYTHON_EXE ?= python3
# The derivative's design file selects its own figures, so that every target of this file
# runs for it through the 4k- prefix, such as 4k-readback-fault. The lp- prefix of the
# low-power revision sets READBACK_REVISION to lp.
ifeq ($(DESIGN),design_4k.json)
READBACK_REVISION ?= 4k
endif
READBACK_REVISION ?= base
ifeq ($(READBACK_REVISION),eco)
VIEW_DIR ?= $(BUILD_DIR)/handoff/eco
READBACK_DIR ?= $(BUILD_DIR)/readback/eco
else ifeq ($(READBACK_REVISION),mfix)
VIEW_DIR ?= $(BUILD_DIR)/handoff/mfix
READBACK_DIR ?= $(BUILD_DIR)/readback/mfix
else
VIEW_DIR ?= $(BUILD_DIR)/handoff
READBACK_DIR ?= $(BUILD_DIR)/readback
endif
READBACK_CORNERS = slow typ fast
READBACK_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# SRAM of the design file, whose layout the GDS must hold as the kit's GDS gives it
READBACK_MACRO = $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['macros'][0])")
READBACK_MACRO_OPTIONS = --macro $(READBACK_MACRO) --macro-gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(READBACK_MACRO).gds \
  --macro-count 10
READBACK_ENV = READBACK_VIEWS=$(VIEW_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_REVISION=$(READBACK_REVISION)
READBACK_FAULTS_DIR = $(READBACK_DIR)/faults

# Seconds since the recipe's start, to a tenth
readback_seconds = $$(awk -v start=$$start -v now=$$(date +%s.%N) 'BEGIN { printf "%.1f", now - start }')

.PHONY: readback readback-eco readback-mfix readback-4k readback-lp readback-gds readback-model readback-netlist
.PHONY: readback-fault readback-gds-fault readback-model-fault readback-netlist-fault

# Every read of one revision's views, each run even after one fails
readback:
	@status=0; \
	for target in readback-gds readback-model readback-netlist; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "readback: PASS, every read of the $(READBACK_REVISION) revision's views in $(VIEW_DIR)"; \
	else echo "readback: FAIL, a read of the $(READBACK_REVISION) revision's views in $(VIEW_DIR) failed"; fi; \
	exit $$status

readback-eco:
	@$(MAKE) --no-print-directory readback READBACK_REVISION=eco

readback-mfix:
	@$(MAKE) --no-print-directory readback READBACK_REVISION=mfix

readback-4k: 4k-readback

# The low-power revision's views in build/lp/handoff; lp-readback-fault reads its damaged copies
readback-lp: lp-readback

# Setup of chosen inputs in the slow model against the netlist, as built, with the other
# inputs at the tables' largest transition, and under three changes, at four input
# transitions, for the read-back record (lp-model-offset for the low-power revision). It
# judges nothing. It needs the views and the read-back's wrapper.
MODEL_OFFSET_PORTS ?= ld_cmd_start_px[*]
MODEL_OFFSET_VARIANTS = built others_at_largest no_derates first_cell_x2 first_cell_x4
MODEL_OFFSET_DIR = $(READBACK_DIR)/model_offset
MODEL_OFFSET_ENV = READBACK_REVISION=$(READBACK_REVISION) MODEL_OFFSET_DIR=$(MODEL_OFFSET_DIR) \
  MODEL_OFFSET_PORTS="$(MODEL_OFFSET_PORTS)" MODEL_OFFSET_ODB=$(BUILD_DIR)/final/lbuf.odb \
  MODEL_OFFSET_SPEF=$(VIEW_DIR)/lbuf_slow.spef MODEL_OFFSET_LEF=$(VIEW_DIR)/lbuf.lef \
  MODEL_OFFSET_WRAPPER=$(READBACK_DIR)/wrapper_slow.v
.PHONY: model-offset
model-offset:
	@mkdir -p $(MODEL_OFFSET_DIR)
	@for variant in $(MODEL_OFFSET_VARIANTS); do \
	  $(MODEL_OFFSET_ENV) MODEL_OFFSET_STEP=write MODEL_OFFSET_VARIANT=$$variant \
	    $(PNR) -log $(MODEL_OFFSET_DIR)/write_$$variant.log checks/model_offset.tcl >/dev/null \
	    || { grep 'model-offset' $(MODEL_OFFSET_DIR)/write_$$variant.log; exit 1; }; \
	  $(MODEL_OFFSET_ENV) MODEL_OFFSET_STEP=read MODEL_OFFSET_VARIANT=$$variant \
	    $(PNR) -log $(MODEL_OFFSET_DIR)/read_$$variant.log checks/model_offset.tcl >/dev/null \
	    || { grep 'model-offset' $(MODEL_OFFSET_DIR)/read_$$variant.log; exit 1; }; \
	done
	python3 checks/model_offset.py $(MODEL_OFFSET_DIR) $(MODEL_OFFSET_VARIANTS)

# GDS top cell, outline and pin labels against the abstract, and the SRAM against the kit
readback-gds:
	@mkdir -p $(READBACK_DIR)
	@start=$$(date +%s.%N); \
	log=$(READBACK_DIR)/gds.log; \
	$(PYTHON_EXE) checks/readback_gds.py --gds $(VIEW_DIR)/lbuf.gds --lef $(VIEW_DIR)/lbuf.lef \
	  --map $(READBACK_LAYER_MAP) --labels $(READBACK_DIR)/gds_labels.txt $(READBACK_MACRO_OPTIONS) 2>&1 | tee $$log; \
	echo "readback-gds: $(READBACK_REVISION) revision, $(readback_seconds) s"; \
	if ! grep -q '^readback-gds: PASS' $$log; then \
	  grep -q '^readback-gds: FAIL' $$log || echo "readback-gds: FAIL, the check ended without a verdict"; \
	  exit 1; \
	fi

# Abstract and the timing model of each corner in the router's timer, with the pins of
# the netlist and the GDS labels
readback-model:
	@mkdir -p $(READBACK_DIR)
	@start=$$(date +%s.%N); \
	status=0; \
	$(PYTHON_EXE) checks/readback_gds.py --gds $(VIEW_DIR)/lbuf.gds --labels-only --labels $(READBACK_DIR)/gds_labels.txt \
	  --lef $(VIEW_DIR)/lbuf.lef --map $(READBACK_LAYER_MAP) > $(READBACK_DIR)/labels.log 2>&1 \
	  || { cat $(READBACK_DIR)/labels.log; echo "readback-model: FAIL, the GDS labels could not be read"; exit 1; }; \
	for corner in $(READBACK_CORNERS); do \
	  log=$(READBACK_DIR)/model_$$corner.log; \
	  $(READBACK_ENV) READBACK_CORNER=$$corner $(PNR) checks/readback_model.tcl 2>&1 | tee $$log \
	    | grep -e '^PASS' -e '^FAIL' -e '^readback'; \
	  if ! grep -q '^readback-model: PASS' $$log; then \
	    grep -q '^readback-model: FAIL' $$log || echo "readback-model: FAIL, the $$corner check ended without a verdict"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "readback-model: PASS, $(READBACK_CORNERS) corners of the $(READBACK_REVISION) revision, $(readback_seconds) s"; \
	else echo "readback-model: FAIL, a corner of the $(READBACK_REVISION) revision failed, $(readback_seconds) s"; fi; \
	exit $$status

# Flat netlist with the slow parasitics and the constraints, against the documented
# figures and every port of the slow model. The slow model's figures are written first
# when they are missing or older than the views.
readback-netlist:
	@mkdir -p $(READBACK_DIR)
	@start=$$(date +%s.%N); \
	figures=$(READBACK_DIR)/model_slow.txt; \
	if [ ! -s $$figures ] || [ $(VIEW_DIR)/lbuf_slow.lib -nt $$figures ]; then \
	  echo "readback-netlist: writing the slow model's figures first"; \
	  $(MAKE) --no-print-directory readback-model READBACK_CORNERS=slow > $(READBACK_DIR)/model_first.log 2>&1; \
	  grep '^readback-model: [PF]' $(READBACK_DIR)/model_first.log | tail -n 1; \
	fi; \
	log=$(READBACK_DIR)/netlist.log; \
	$(READBACK_ENV) $(PNR) checks/readback_netlist.tcl 2>&1 | tee $$log | grep -e '^PASS' -e '^FAIL' -e '^readback'; \
	echo "readback-netlist: $(READBACK_REVISION) revision, $(readback_seconds) s"; \
	if ! grep -q '^readback-netlist: PASS' $$log; then \
	  grep -q '^readback-netlist: FAIL' $$log || echo "readback-netlist: FAIL, the check ended without a verdict"; \
	  exit 1; \
	fi

# Damaged copies of the views, each in its own folder with links to the views left
# intact. A run passes only when the check ends with exit 1, one FAIL line names the
# damage and every FAIL line is one that the damage explains.
READBACK_VIEWS_ABS = $(abspath $(VIEW_DIR))
READBACK_DAMAGE = $(PYTHON_EXE) checks/readback_damage.py
READBACK_LABELS = $(PYTHON_EXE) checks/readback_gds.py --gds $(READBACK_VIEWS_ABS)/lbuf.gds --labels-only \
  --lef $(READBACK_VIEWS_ABS)/lbuf.lef --map $(READBACK_LAYER_MAP)

# Instance that the netlist case gives an unknown cell, and the load command pin whose setup
# arc the model case lengthens. The synthesized names of the derivative and the low-power
# revision are not the base's, so their netlist case takes a spare gate.
ifneq ($(filter 4k lp,$(READBACK_REVISION)),)
READBACK_FAULT_INSTANCE ?= spare_0_nand2_0
else
READBACK_FAULT_INSTANCE ?= _24909_
endif
READBACK_FAULT_PIN ?= ld_cmd_start_px[1]
READBACK_FAULT_PIN_PATTERN = $(subst [,\[,$(subst ],\],$(READBACK_FAULT_PIN)))

# Run the check of one case on its damaged copy. Each case names the command that writes
# the copies into $$dir, the command that runs the check on $$dir, the FAIL lines that
# the damage explains and the line that must be among them. The check must close with
# its own verdict, so that a crash never passes.
define readback_fault
	@rm -rf $(READBACK_FAULTS_DIR)/$(1)
	@mkdir -p $(READBACK_FAULTS_DIR)/$(1)
	@start=$$(date +%s.%N); \
	dir=$(READBACK_FAULTS_DIR)/$(1); \
	log=$$dir/check.log; \
	$($(1)_damage) || { echo "$@: FAIL, $(1) could not be damaged"; exit 1; }; \
	$($(1)_check) > $$log 2>&1; \
	code=$$?; \
	grep -e '^FAIL' -e '^readback' $$log; \
	failed=$$(grep -c '^FAIL' $$log); \
	if [ $$code -eq 1 ] && grep -q -E '^readback-[a-z]+: FAIL, [0-9]+ comparisons? failed' $$log \
	    && grep -q -E '$($(1)_expected)' $$log \
	    && [ $$(grep -c -E '^FAIL ($($(1)_explained))' $$log) -eq $$failed ]; then \
	  echo "$@: $(1), the check failed on the damage and nothing else, as it must, $(readback_seconds) s"; \
	else \
	  echo "$@: FAIL, the check of $(1) ended with exit $$code and $$failed FAIL lines"; \
	  exit 1; \
	fi
endef

# A label moved 2 um off its pin, and a label renamed
gds_check = $(PYTHON_EXE) checks/readback_gds.py --gds $$dir/lbuf.gds --lef $(READBACK_VIEWS_ABS)/lbuf.lef \
  --map $(READBACK_LAYER_MAP) $(READBACK_MACRO_OPTIONS)
gds_moved_damage = $(READBACK_DAMAGE) gds-label --label 'win_data[190]' --dy -2.0 \
  $(READBACK_VIEWS_ABS)/lbuf.gds $$dir/lbuf.gds
gds_moved_check = $(gds_check)
gds_moved_explained = labels on pins
gds_moved_expected = ^FAIL labels on pins: 1 of [0-9]+ labels off .*win_data\[190\] at \(.*\) on Metal4
gds_renamed_damage = $(READBACK_DAMAGE) gds-label --label ld_cmd_valid --to ld_cmd_vaild \
  $(READBACK_VIEWS_ABS)/lbuf.gds $$dir/lbuf.gds
gds_renamed_check = $(gds_check)
gds_renamed_explained = label names|labels on pins
gds_renamed_expected = ^FAIL label names: 1 pins without a label \(ld_cmd_valid\), 1 labels without a pin \(ld_cmd_vaild\)
# The SRAM cell emptied, as a merge that found no layout for it would leave it
gds_macro_damage = $(READBACK_DAMAGE) gds-empty-cell --cell $(READBACK_MACRO) $(READBACK_VIEWS_ABS)/lbuf.gds $$dir/lbuf.gds
gds_macro_check = $(gds_check)
gds_macro_explained = macro layout
gds_macro_expected = ^FAIL macro layout: [0-9]+ of the [0-9]+ cells of $(READBACK_MACRO) differ from the kit.s
readback-gds-fault:
	$(call readback_fault,gds_moved)
	$(call readback_fault,gds_renamed)
	$(call readback_fault,gds_macro)

# A pin taken out of the abstract, and the setup arc of the worst load command pin made
# 0.05 ns longer in the slow model
model_check = READBACK_VIEWS=$$dir READBACK_DIR=$$dir READBACK_CORNER=slow READBACK_REVISION=$(READBACK_REVISION) \
  $(PNR) checks/readback_model.tcl
model_pin_damage = ln -s $(READBACK_VIEWS_ABS)/lbuf_slow.lib $(READBACK_VIEWS_ABS)/lbuf.v $$dir/ \
  && $(READBACK_LABELS) --labels $$dir/gds_labels.txt > $$dir/labels.log \
  && $(READBACK_DAMAGE) lef-drop-pin --pin ld_cmd_valid $(READBACK_VIEWS_ABS)/lbuf.lef $$dir/lbuf.lef
model_pin_check = $(model_check)
model_pin_explained = pin count|pins, abstract against (Liberty|netlist|GDS labels)|wrapper linked|ld_cmd inputs slow
model_pin_expected = ^FAIL pins, abstract against Liberty: 1 only in the Liberty \(ld_cmd_valid\)
model_arc_damage = ln -s $(READBACK_VIEWS_ABS)/lbuf.lef $(READBACK_VIEWS_ABS)/lbuf.v $$dir/ \
  && $(READBACK_LABELS) --labels $$dir/gds_labels.txt > $$dir/labels.log \
  && $(READBACK_DAMAGE) lib-shift-arc --pin '$(READBACK_FAULT_PIN)' --type setup_rising --shift 0.05 \
    $(READBACK_VIEWS_ABS)/lbuf_slow.lib $$dir/lbuf_slow.lib
model_arc_check = $(model_check)
model_arc_explained = ld_cmd inputs setup slow
model_arc_expected = ^FAIL ld_cmd inputs setup slow: [0-9.]+ ns at $(READBACK_FAULT_PIN_PATTERN)
readback-model-fault:
	$(call readback_fault,model_pin)
	$(call readback_fault,model_arc)

# An instance given a cell that no library has, and a net renamed in the parasitics
netlist_check = READBACK_VIEWS=$$dir READBACK_DIR=$$dir READBACK_REVISION=$(READBACK_REVISION) $(PNR) checks/readback_netlist.tcl
netlist_cell_damage = ln -s $(READBACK_VIEWS_ABS)/lbuf_slow.spef $(READBACK_VIEWS_ABS)/lbuf.sdc \
    $(abspath $(READBACK_DIR))/model_slow.txt $$dir/ \
  && $(READBACK_DAMAGE) netlist-rename-cell --instance $(READBACK_FAULT_INSTANCE) --cell sg13g2_nand2_9 \
    $(READBACK_VIEWS_ABS)/lbuf.v $$dir/lbuf.v
netlist_cell_check = $(netlist_check)
netlist_cell_explained = netlist linked|cells resolved|parasitics read|parasitics annotated
netlist_cell_expected = ^FAIL netlist linked: .*$(READBACK_FAULT_INSTANCE).*sg13g2_nand2_9
netlist_net_damage = ln -s $(READBACK_VIEWS_ABS)/lbuf.v $(READBACK_VIEWS_ABS)/lbuf.sdc \
    $(abspath $(READBACK_DIR))/model_slow.txt $$dir/ \
  && $(READBACK_DAMAGE) spef-rename-net --net _00001_ --to _00001_renamed \
    $(READBACK_VIEWS_ABS)/lbuf_slow.spef $$dir/lbuf_slow.spef
netlist_net_check = $(netlist_check)
netlist_net_explained = parasitics read|parasitics annotated
netlist_net_expected = ^FAIL parasitics read: [1-9]
readback-netlist-fault: $(READBACK_DIR)/model_slow.txt
	$(call readback_fault,netlist_cell)
	$(call readback_fault,netlist_net)

$(READBACK_DIR)/model_slow.txt:
	$(MAKE) --no-print-directory readback-model READBACK_CORNERS=slow

readback-fault:
	@status=0; \
	for target in readback-gds-fault readback-model-fault readback-netlist-fault; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "readback-fault: PASS, every read failed on its damaged copies"; \
	else echo "readback-fault: FAIL, a read passed a damaged copy or could not run"; fi; \
	exit $$status
