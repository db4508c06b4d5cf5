# lbuf load unit path timing

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the final layout with both corners and its extracted wires
if {![file exists $build/final/lbuf.odb]} {
  error "load unit timing: $build/final/lbuf.odb is missing"
}
set folder $build/final/load_unit
file mkdir $folder
read_corner_views
read_db $build/final/lbuf.odb
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
puts "load unit timing: $build/final/lbuf.odb, propagated clocks, parasitics [stage_parasitics $folder]"

# Name the ends of the paths
proc named {kind pattern} {
  set found [get_$kind -quiet {*}$pattern]
  if {[llength $found] == 0} {
    error "load unit timing: no $kind match $pattern"
  }
  return $found
}
set ends [dict create \
  load_unit [named cells u_load_unit.*] \
  command_inputs [named ports {{ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}}] \
  command_ready [named ports ld_cmd_ready] \
  fill_control [named cells u_fill_ctrl.*] \
  fill_fifo [named cells u_fill_fifo.*] \
  registers [named cells u_regs.*] \
  root_gates [named cells {u_gate_*}] \
  sram_address [named pins {-hierarchical {*u_macro/A_ADDR* *u_macro/A_MEN *u_macro/A_REN}}] \
  capture_gates [named cells {-hierarchical *u_capture_gate*}] \
  rotate_merge [named cells u_rotate_merge.*] \
  window_shifter [named cells u_window_shifter.*] \
  output_buffer [named cells u_out_buffer.*]]

# Worst slack from one end to the other, with the endpoints that the paths reach
proc worst {side corner from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list 0 none ""]
  }
  set lowest [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$lowest slack]} {
      set lowest $path
    }
  }
  return [list [llength $paths] [format %.3f [expr {[$lowest slack] * 1e9}]] [get_full_name [$lowest pin]]]
}

# Report setup at the slow corner and hold at the fast corner, into the load unit and out of it
set report $folder/load_unit_timing.rpt
set channel [open $report w]
puts $channel [format "%-15s %-15s %9s %9s %9s  %s" from to endpoints setup_ns hold_ns "worst setup endpoint"]
set pairs [list {load_unit load_unit}]
foreach other [lrange [dict keys $ends] 1 end] {
  lappend pairs [list $other load_unit] [list load_unit $other]
}
foreach pair $pairs {
  lassign $pair from to
  lassign [worst max slow [dict get $ends $from] [dict get $ends $to]] count setup pin
  lassign [worst min fast [dict get $ends $from] [dict get $ends $to]] - hold -
  set line [format "%-15s %-15s %9d %9s %9s  %s" $from $to $count $setup $hold $pin]
  puts $channel $line
  puts "load unit timing: $line"
}

# Give the whole layout's worst slacks beside them
set setup [format %.3f [sta::worst_slack -max]]
set hold [format %.3f [sta::worst_slack -min]]
puts $channel "whole layout: setup $setup ns, hold $hold ns"
close $channel
puts "load unit timing: whole layout, setup $setup ns, hold $hold ns"
puts "load unit timing: wrote $report"
