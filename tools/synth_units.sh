#!/usr/bin/env bash
# Unit synthesis figures
set -euo pipefail
cd "$(dirname "$0")/.."

synth=${SYNTH:-gatesyn}
synth_script=${SYNTH_SCRIPT:-tools/synth.tcl}
out=${BUILD_DIR:-build}/units

# Take the RTL files from the command line or design.json
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
fi

# Read the clock periods
period() {
  python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == sys.argv[1]))" "$1"
}
core=$(period clk_core)
fill=$(period clk_fill)
reg=$(period clk_reg)

# Set the share of the period that lies outside a unit at each of its ports
# Keep it below the 0.4 of the block's own ports. At 0.4 the window shifter alone misses
# its clock, synthesis relaxes it, and its count shifts with small changes. At 0.2 every
# unit meets its clock.
port_share=${PORT_SHARE:-0.2}

# Copy the RTL so that every run reads the same text
rm -rf "$out"
mkdir -p "$out/rtl"
exec > >(tee "$out/run.log") 2>&1
files=()
for file in "${rtl[@]}"; do
  cp "$file" "$out/rtl/"
  files+=("$out/rtl/$(basename "$file")")
done
# Take along the headers that the RTL includes from its own folder
shopt -s nullglob
headers=()
for folder in $(printf '%s\n' "${rtl[@]}" | xargs -n 1 dirname | sort -u); do
  headers+=("$folder"/*.svh)
done
if [ ${#headers[@]} -gt 0 ]; then
  cp "${headers[@]}" "$out/rtl/"
fi
(cd "$out/rtl" && sha256sum *.sv *.svh) > "$out/rtl.sha256"
shopt -u nullglob
{
  echo "commit $(git rev-parse --short HEAD)"
  if git diff --quiet HEAD -- "${rtl[@]}" "${headers[@]}"; then
    echo "rtl as committed"
  else
    echo "rtl with uncommitted changes in: $(git diff --name-only HEAD -- "${rtl[@]}" "${headers[@]}" | tr '\n' ' ')"
  fi
  echo "port share $port_share"
} > "$out/source.txt"
sed 's/^/units: /' "$out/source.txt"

# Take the output depth that the top passes down
out_depth=$(sed -n 's/^ *parameter int OUT_DEPTH = \([0-9]*\).*/\1/p' "$out/rtl/lbuf.sv")
if [ -z "$out_depth" ]; then
  echo "units: no OUT_DEPTH default in lbuf.sv" >&2
  exit 1
fi

# Write the unit script
cat > "$out/unit.tcl" <<'EOF'
# lbuf unit synthesis

lassign $argv out top parameters boxes kept clocks domains sdc_files port_share
set rtl_files [lrange $argv 9 end]
source flow/settings.tcl
set_thread_count $threads
file mkdir $out

# Read the slow corner and the views as the block run does
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [list $cell_lef $sram_lef]
set_dont_use $synth_dont_use

# Keep registers as the block run does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, each built where it stands
if {[llength $kept]} {
  set_keep_hierarchy -in_place {*}$kept
}

# Read the design
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$rtl_files
link_design

# Keep the instantiated clock gates
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "units: $top keeps [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Constrain the top with the block's own files
foreach file $sdc_files {
  read_sdc -read_dir /opt/signoff $file
}

# Constrain a unit alone
if {![llength $sdc_files]} {
  # Create the clocks with the block's uncertainties
  dict for {clock spec} $clocks {
    lassign $spec period ports
    create_clock -name $clock -period $period [get_ports $ports]
    set_clock_uncertainty -setup [format %.3f [expr {0.03 * $period}]] [get_clocks $clock]
  }
  set_clock_uncertainty -hold 0.050 [all_clocks]

  # Hold test mode off
  set test_ports [get_ports -quiet {test_enable test_mode}]
  if {[llength $test_ports]} {
    set_case_analysis 0 $test_ports
  }

  # Set drivers, loads and derates
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.015 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # Sort the data ports by clock, the first clock taking every port that no pattern names
  set first [lindex [dict keys $clocks] 0]
  set groups {}
  foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      set clock $first
      dict for {domain patterns} $domains {
        foreach pattern $patterns {
          if {[string match $pattern [get_property $port name]]} {
            set clock $domain
          }
        }
      }
      dict lappend groups "$direction $clock" $port
    }
  }

  # Delay each port by its share of the period
  dict for {key ports} $groups {
    lassign $key direction clock
    set budget [format %.3f [expr {$port_share * [lindex [dict get $clocks $clock] 0]}]]
    set_${direction}_delay -clock $clock -max $budget $ports
    set_${direction}_delay -clock $clock -min 0.0 $ports
  }

  # Bound the crossings as the block does
  foreach from [dict keys $clocks] {
    foreach to [dict keys $clocks] {
      if {$from ne $to} {
        set_max_delay -ignore_clock_latency 7.0 -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

# Synthesize and report
synthesize -effort $synth_effort
report_results
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/modules.rpt
write_netlist $out/$top.v
EOF

# Count cells, flip-flops, and cells without buffers and ties, by module of a cell report
# Variants of a module (lbuf_bank$3) add up under its name, and the report's own total
# comes out as "total". Every line must parse, and every name that is not a kit or SRAM
# cell must be a black box or a module of the report, so that no cell drops out unseen.
count() {
  local report=$1
  local boxes=$2
  awk -v boxes="$boxes" '
    function fail(text) { print "units: " FILENAME ":" FNR ": " text > "/dev/stderr"; bad = 1 }
    BEGIN { split(boxes, list, " "); for (i in list) box[list[i]] = 1 }
    /^=== .* ===$/ {
      module = $2
      sub(/\$[0-9]+$/, "", module)
      if ($0 == "=== design hierarchy ===") module = "total"
      section[module] = 1
      next
    }
    /^$/ || /^ +[0-9]+ +- +(ports|port bits|submodules)$/ { next }
    /^ +Chip area for (top )?module / || /^ +of which used for sequential elements: / { next }
    module == "" { fail("line before any module"); next }
    /^ +[0-9]+ +[0-9.]+ +cells$/ { declared[module] += $1; next }
    /^ +[0-9]+ +[0-9.]+ +(sg13g2_|RM_)[^ ]+$/ {
      cells[module] += $1
      if ($3 !~ /^sg13g2_buf_/ && $3 !~ /^sg13g2_tie/) logic[module] += $1
      if ($3 ~ /^sg13g2_s?df/ || $3 ~ /^sg13g2_dl/) flops[module] += $1
      next
    }
    /^ +[0-9]+ +[0-9.]+ +[^ ]+$/ { declared[module] -= $1; used[$3] = FNR; next }
    /^ +[0-9]+ +- +[^ ]+$/ { used[$3] = FNR; next }
    { fail("unparsed line: " $0) }
    END {
      for (name in used) {
        base = name
        sub(/\$[0-9]+$/, "", base)
        if (!(base in box) && !(base in section)) fail("unknown cell " name)
      }
      for (module in section) {
        if (declared[module] != cells[module]) fail(module " declares " declared[module] " cells, lines give " cells[module])
        sum += (module == "total") ? 0 : cells[module]
      }
      if ("total" in section && sum != cells["total"]) fail("modules give " sum " cells, the total " cells["total"])
      if (bad || length(section) == 0) exit 1
      for (module in section) printf "%s %d %d %d\n", module, cells[module], flops[module], logic[module]
    }' "$report"
}

# Check the flip-flops of a run against its own summary line
check() {
  local folder=$1
  local flops=$2
  local registers
  registers=$(sed -n 's/^registers \([0-9]*\)$/\1/p' "$folder/synth.log")
  if [ "$registers" != "$flops" ]; then
    echo "units: $folder counts $flops flip-flops, the run reports '$registers' registers" >&2
    exit 1
  fi
}

# Run one synthesis and note its figures
started=$(date +%s.%N)
figures="$out/figures.txt"
seconds="$out/seconds.txt"
: > "$figures"
: > "$seconds"
run() {
  local name=$1 top=$2 parameters=$3 boxes=$4 kept=$5 clocks=$6 domains=$7 sdc=$8
  local folder="$out/$name"
  local begin end flat
  mkdir -p "$folder"
  echo "units: $name ($top)"
  local words=("$out/unit.tcl" "$folder" "$top" "$parameters" "$boxes" "$kept" "$clocks" "$domains"
    "$sdc" "$port_share" "${files[@]}")
  echo "$synth $(printf '%q ' "${words[@]}")" > "$folder/command.txt"
  begin=$(date +%s.%N)
  if ! $synth "${words[@]}" > "$folder/synth.log" 2>&1; then
    echo "units: $name failed, see $folder/synth.log" >&2
    tail -5 "$folder/synth.log" >&2
    exit 1
  fi
  end=$(date +%s.%N)
  test -s "$folder/$top.v"
  flat=$(count "$folder/cells.rpt" "$boxes")
  check "$folder" "$(echo "$flat" | cut -d' ' -f3)"
  if [ -z "$kept" ]; then
    echo "$flat" | sed "s/^$top /alone $name /" >> "$figures"
  fi
  printf "%s %.1f\n" "$name" "$(echo "$end - $begin" | bc)" >> "$seconds"
  echo "units: $name $(echo "$flat" | cut -d' ' -f2-) (cells, flip-flops, without buffers and ties)"
}

# Synthesize each unit alone
run fill_fifo lbuf_fill_fifo "" "" "" \
  "clk_core {$core clk_core} clk_fill {$fill clk_fill}" "clk_fill {fill_* rst_fill_n}" ""
run fill_ctrl lbuf_fill_ctrl "" "" "" "clk_core {$core {clk gated_clk}}" "" ""
run bank lbuf_bank "" "" "" "clk_core {$core clk}" "" ""
run load_unit lbuf_load_unit "" "" "" "clk_core {$core clk}" "" ""
run regs lbuf_regs "" "" "" \
  "clk_core {$core clk_core} clk_reg {$reg clk_reg}" "clk_reg {reg_* rst_reg_n}" ""
run rotate_merge lbuf_rotate_merge "" "" "" "clk_core {$core clk}" "" ""
run window_shifter lbuf_window_shifter "" "" "" "clk_core {$core clk}" "" ""
run out_buffer lbuf_out_buffer "OUT_DEPTH=$out_depth" "" "" "clk_core {$core {clk data_clk}}" "" ""

# Synthesize the top level with every unit as a black box
# The top cannot be built without its units, so its reset synchronizers, root clock gates,
# gate enables and port ties are counted this way, under the block's own constraints.
units="lbuf_fill_fifo lbuf_fill_ctrl lbuf_bank lbuf_load_unit lbuf_regs lbuf_rotate_merge lbuf_window_shifter lbuf_out_buffer"
block_sdc="constraints/func.sdc constraints/flow_targets.sdc"
run top lbuf "OUT_DEPTH=$out_depth" "$units" "" "" "" "$block_sdc"

# Synthesize the block with every unit kept in place
run in_place lbuf "OUT_DEPTH=$out_depth" "" "$units" "" "" "$block_sdc"
count "$out/in_place/modules.rpt" "" | sed 's/^lbuf /top /; s/^total /block /; s/^lbuf_//' \
  | sed 's/^/in_place /' >> "$figures"

# Synthesize the whole block with the block's own script
echo "units: block ($synth_script)"
mkdir -p "$out/block"
echo "$synth $synth_script $out/block ${files[*]}" > "$out/block/command.txt"
begin=$(date +%s.%N)
if ! $synth "$synth_script" "$out/block" "${files[@]}" > "$out/block/synth.log" 2>&1; then
  echo "units: block failed, see $out/block/synth.log" >&2
  tail -5 "$out/block/synth.log" >&2
  exit 1
fi
end=$(date +%s.%N)
read -r _ cells flops logic <<< "$(count "$out/block/cells.rpt" "")"
check "$out/block" "$flops"
if [ "$cells $logic" != "$(awk '{print $2}' "$out/block/cell_count.txt" | paste -sd' ')" ]; then
  echo "units: the count of $out/block/cells.rpt differs from its cell_count.txt" >&2
  exit 1
fi
echo "alone block $cells $flops $logic" >> "$figures"
printf "block %.1f\n" "$(echo "$end - $begin" | bc)" >> "$seconds"
echo "units: block $cells $flops $logic (cells, flip-flops, without buffers and ties)"

# Write the table
finished=$(date +%s.%N)
awk -v total="$(echo "$finished - $started" | bc)" '
  function line(label, a, b, c, d, e, f) {
    printf "%-38s %7s %7s %7s   %7s %7s %7s\n", label, a, b, c, d, e, f
  }
  function row(label, name, times) {
    line(label, times * cells["alone", name], times * flops["alone", name], times * logic["alone", name],
      in_place(name, times, cells), in_place(name, times, flops), in_place(name, times, logic))
  }
  function in_place(name, times, figure) { return times == 1 && name == "bank" ? "-" : figure["in_place", name] }
  function add(run, name, times) {
    sum_cells[run] += times * cells[run, name]
    sum_flops[run] += times * flops[run, name]
    sum_logic[run] += times * logic[run, name]
  }
  FILENAME ~ /figures/ { cells[$1, $2] = $3; flops[$1, $2] = $4; logic[$1, $2] = $5; next }
  { seconds[$1] = $2; order[++runs] = $1 }
  END {
    line("", "Alone", "", "", "In place", "", "")
    line("Unit", "Cells", "Flops", "Logic", "Cells", "Flops", "Logic")
    row("Fill FIFO", "fill_fifo", 1)
    row("Fill control with the bank tags", "fill_ctrl", 1)
    row("Bank slice", "bank", 1)
    row("Ten bank slices", "bank", 10)
    row("Load unit", "load_unit", 1)
    row("Registers", "regs", 1)
    row("Rotate-merge", "rotate_merge", 1)
    row("Window shifter", "window_shifter", 1)
    row("Output buffer", "out_buffer", 1)
    row("Top level, synchronizers, clock gates", "top", 1)
    split("fill_fifo fill_ctrl load_unit regs rotate_merge window_shifter out_buffer top", names, " ")
    for (i in names) { add("alone", names[i], 1); add("in_place", names[i], 1) }
    add("alone", "bank", 10)
    add("in_place", "bank", 1)
    line("Sum of the units", sum_cells["alone"], sum_flops["alone"], sum_logic["alone"],
      sum_cells["in_place"], sum_flops["in_place"], sum_logic["in_place"])
    row("Whole block", "block", 1)
    line("Whole block less the sum",
      cells["alone", "block"] - sum_cells["alone"], flops["alone", "block"] - sum_flops["alone"],
      logic["alone", "block"] - sum_logic["alone"],
      cells["in_place", "block"] - sum_cells["in_place"], flops["in_place", "block"] - sum_flops["in_place"],
      logic["in_place", "block"] - sum_logic["in_place"])
    printf "\nLogic counts the cells that are neither buffers nor ties.\n"
    printf "Run time %.0f s:", total
    for (i = 1; i <= runs; i++) printf " %s %.1f s%s", order[i], seconds[order[i]], i < runs ? "," : "\n"
  }' "$figures" "$seconds" | tee "$out/table.txt"
