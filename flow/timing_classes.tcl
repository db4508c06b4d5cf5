# Timing by path class

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the stage named by CLASS_STAGE, at both corners
set stage $::env(CLASS_STAGE)
set reports $build/$stage/reports
file mkdir $reports
read_corner_views
read_db $build/$stage/lbuf.odb

# Time a placed stage with ideal clocks, a stage with a tree with propagated clocks
set tree_built [expr {$stage ne "place"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints 0
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "timing classes: $stage, [expr {$tree_built ? "propagated" : "ideal"}] clocks, parasitics [stage_parasitics $reports]"

# Sort a path end into its class, by its check, its clocks and the names at both ends
proc path_class {end} {
  set pin [get_full_name [$end pin]]
  set start [get_full_name [get_property $end startpoint]]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  if {[$end check_role] in {recovery removal}} {
    return reset_release
  }
  if {[regexp {^rst_} $start] || ($start_clock ne "" && $end_clock ne ""
      && [get_name $start_clock] ne [get_name $end_clock])} {
    return crossing
  }
  if {[string match u_load_unit.m_control* $start] && [string match u_out_buffer.g_entry* $pin]} {
    return strip_controls
  }
  if {[string match *u_sram.u_macro* $start] && [string match *.capture* $pin]} {
    return sram_read
  }
  if {[string match u_load_unit.* $start] && [regexp {u_macro/A_(ADDR|MEN|REN)} $pin]} {
    return read_address
  }
  if {[string match u_fill_ctrl.* $start] && [string match *u_macro/A_* $pin]} {
    return sram_write
  }
  if {[regexp {^u_gate_(write|bank|load)\.u_cell/GATE$} $pin]} {
    return root_gate_enable
  }
  if {[string first / $start] < 0 || [string first / $pin] < 0} {
    return port
  }
  return other
}

# Report each class at one corner: endpoints, failing endpoints and the worst path
set classes {reset_release strip_controls sram_read read_address sram_write root_gate_enable port crossing other}
proc report_classes {side corner} {
  global classes reports stage
  foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set worst $class ""
  }
  set banks {}
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set class [path_class $end]
    set slack [$end slack]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
    }
    set held [dict get $worst $class]
    if {$held eq "" || $slack < [lindex $held 0]} {
      dict set worst $class [list $slack [$end pin] [get_property $end startpoint]]
    }
    if {$class eq "sram_read" && [regexp {^g_bank\[([0-9]+)\]} [get_full_name [$end pin]] -> bank]} {
      if {![dict exists $banks $bank] || $slack < [dict get $banks $bank]} {
        dict set banks $bank $slack
      }
    }
  }
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set channel [open $reports/classes.$label.$corner.rpt w]
  puts $channel [format "%-18s %9s %8s %10s  %s" class endpoints failing worst_ns "endpoint, startpoint"]
  foreach class $classes {
    set held [dict get $worst $class]
    if {$held eq ""} {
      puts $channel [format "%-18s %9d %8d %10s" $class 0 0 none]
      continue
    }
    lassign $held slack pin start
    puts $channel [format "%-18s %9d %8d %10.3f  %s, %s" $class [dict get $count $class] \
      [dict get $failing $class] [expr {$slack * 1e9}] [get_full_name $pin] [get_full_name $start]]
  }
  close $channel
  puts "timing classes: $label at $corner"
  puts -nonewline [exec cat $reports/classes.$label.$corner.rpt]
  puts ""

  # The SRAM read's worst slack by bank
  set channel [open $reports/classes.$label.$corner.banks.rpt w]
  puts $channel [format "%-6s %10s" bank worst_ns]
  foreach bank [lsort -integer [dict keys $banks]] {
    puts $channel [format "%-6d %10.3f" $bank [expr {[dict get $banks $bank] * 1e9}]]
  }
  close $channel

  # Write the worst path of each class
  set paths $reports/classes.$label.$corner.paths.rpt
  file delete $paths
  foreach class $classes {
    set held [dict get $worst $class]
    if {$held eq ""} continue
    lassign $held slack pin start
    set channel [open $paths a]
    puts $channel "class $class"
    close $channel
    report_checks -path_delay $side -scenes $corner -from $start -to $pin \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $paths
  }
}

# Setup and recovery at the slow corner; hold and removal at the fast corner, where they
# bind, and at the slow corner
report_classes max slow
report_classes min fast
report_classes min slow
