# Testbench of the 4,096-pixel derivative lbuf_4k

# The derivative's testbench is the metal fix revision's with eco/lbuf_4k_bench.patch, which
# takes every width, the reset value and legal range of LINE_WIDTH and the start_px port from
# LBUF_MAX_PIXELS. The bench itself gives that define no default.
BENCH_4K_DIR := $(BUILD_DIR)/4k
BENCH_4K_PATCH := eco/lbuf_4k_bench.patch
BENCH_4K_TB := $(BENCH_4K_DIR)/tb/lbuf_tb.sv
$(BENCH_4K_DIR)/tb/inputs.sha: $(MFIX_TB) $(BENCH_4K_PATCH) FORCE
	$(stamp)
$(BENCH_4K_TB): $(BENCH_4K_DIR)/tb/inputs.sha
	cp $(MFIX_TB) $@
	patch --no-backup-if-mismatch --fuzz=0 -d $(BENCH_4K_DIR) -p1 -i $(abspath $(BENCH_4K_PATCH))
	touch $@
.PHONY: 4k-bench
4k-bench: $(BENCH_4K_TB)

# The patch may change only these declarations, functions and tasks, and must touch each.
# check-4k-bench-patch-fault runs the same check on a patch that also prints a figure at the
# declarations and raises the first strip's limit, and passes only when both are reported.
BENCH_4K_SCOPE = python3 checks/patch_scope.py --file $(MFIX_TB) \
  --declaration STALL_LIMIT --declaration ld_cmd_start_px --declaration command_queue --declaration row_data \
  --function model_register_write --function model_core_reset --function start_line_timing \
  --function push_command --function unused_start --function plan_past_end --function plan_past_list \
  --function drive_commands \
  --task check_core_reset_read --task check_run_start_past_width --task run_workload \
  --task check_frame_end_stalls --task run_phases --task run_frames --task run_rows --task run_reset_core \
  --task run_reset_fill --task run_regs \
  --keep '$$display("FIGURE line_cycles %0d", line_time_figure);'
BENCH_4K_FAULT_DIR = $(BENCH_4K_DIR)/checks/patch_fault
.PHONY: check-4k-bench-patch check-4k-bench-patch-fault
check-4k-bench-patch: $(MFIX_TB)
	$(BENCH_4K_SCOPE) --patch $(BENCH_4K_PATCH)

check-4k-bench-patch-fault: $(MFIX_TB)
	@mkdir -p $(BENCH_4K_FAULT_DIR)
	@log=$(BENCH_4K_FAULT_DIR)/scope.log; \
	$(BENCH_4K_SCOPE) --patch tests/patches/lbuf_4k_bench_outside_scope.patch | tee $$log; \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 1 ] && grep -q '^FAIL adds a line .* at the declaration of STALL_LIMIT that is not a declaration' $$log \
	    && grep -q '^FAIL adds a line .* outside .*: if (latency > 10)' $$log \
	    && grep -q '^patch-scope: FAIL, 5 failures' $$log; then \
	  echo "check-4k-bench-patch-fault: PASS, the scope check reported the printed figure and the raised limit"; \
	else \
	  echo "check-4k-bench-patch-fault: FAIL, the scope check of the damaged patch ended with exit $$code"; \
	  exit 1; \
	fi

# Every run of the derivative's testbench, then the interlock's and the flush benches, on the
# derivative's RTL. The runs, the defines and the SRAM macro and, unless BENCH_4K_RTL names other
# files, the RTL are those of design_4k.json. A missing design file or RTL file stops the check.
BENCH_4K_DESIGN ?= design_4k.json
bench_4k_design = $(shell python3 -c "import json; design = json.load(open('$(BENCH_4K_DESIGN)')); $(1)" 2>/dev/null)
BENCH_4K_RTL ?= $(call bench_4k_design,print(' '.join(design['files'])))
BENCH_4K_DEFINES = $(call bench_4k_design,print(' '.join(f'--define {name}={value}' for name, value in \
  design['defines'].items())))
BENCH_4K_MACRO = $(call bench_4k_design,print(design['macros'][0]))
BENCH_4K_RUNS_DIR = $(BENCH_4K_DIR)/checks
BENCH_4K_SIM = --simulator $(NETLIST_SIM) $(BENCH_4K_DEFINES) --macro $(BENCH_4K_MACRO)
define bench_4k_inputs
	@test -n "$(BENCH_4K_RTL)" && test -n "$(BENCH_4K_DEFINES)" && test -n "$(BENCH_4K_MACRO)" || \
	  { echo "$@: FAIL, $(BENCH_4K_DESIGN) is missing or lacks its RTL, defines or macro"; exit 1; }
endef
.PHONY: check-4k-bench check-4k-frame-cut check-4k-flush-hold
check-4k-bench: $(BENCH_4K_TB) $(BENCH_4K_RTL)
	$(bench_4k_inputs)
	python3 checks/bench_runs.py --rtl $(BENCH_4K_RTL) --bench $(BENCH_4K_TB) --plusargs $(BENCH_4K_DESIGN) \
	  --out $(BENCH_4K_RUNS_DIR)/bench $(BENCH_4K_SIM) --period $(CORE_PERIOD) --seconds 40

check-4k-frame-cut: $(BENCH_4K_RTL)
	$(bench_4k_inputs)
	python3 checks/frame_cut.py --rtl $(BENCH_4K_RTL) --out $(BENCH_4K_RUNS_DIR)/frame_cut $(BENCH_4K_SIM) \
	  --period $(CORE_PERIOD)

check-4k-flush-hold: $(BENCH_4K_RTL)
	$(bench_4k_inputs)
	python3 checks/flush_hold.py --rtl $(BENCH_4K_RTL) --out $(BENCH_4K_RUNS_DIR)/flush_hold $(BENCH_4K_SIM) \
	  --period $(CORE_PERIOD)

# The interlock's and the flush benches on the derivative's final netlist, with the kit's
# cell models and zero delays
BENCH_4K_NETLIST ?= $(BENCH_4K_DIR)/final/lbuf.v
.PHONY: check-4k-frame-cut-netlist check-4k-flush-hold-netlist
check-4k-frame-cut-netlist:
	$(bench_4k_inputs)
	@test -s $(BENCH_4K_NETLIST) || { echo "$@: FAIL, $(BENCH_4K_NETLIST) is missing"; exit 1; }
	python3 checks/frame_cut.py --netlist $(BENCH_4K_NETLIST) --out $(BENCH_4K_RUNS_DIR)/frame_cut_netlist \
	  $(BENCH_4K_SIM) --period $(CORE_PERIOD)

check-4k-flush-hold-netlist:
	$(bench_4k_inputs)
	@test -s $(BENCH_4K_NETLIST) || { echo "$@: FAIL, $(BENCH_4K_NETLIST) is missing"; exit 1; }
	python3 checks/flush_hold.py --rtl $(BENCH_4K_NETLIST) --out $(BENCH_4K_RUNS_DIR)/flush_hold_netlist \
	  $(BENCH_4K_SIM) --period $(CORE_PERIOD)
