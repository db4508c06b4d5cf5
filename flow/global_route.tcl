# lbuf global route

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the clock tree stage at both corners, with the tree built and the north port targets
read_corner_views
read_db $build/cts/lbuf.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/route/reports
file mkdir $reports

# Release the port cells that placement fixed beside their pins, so that the repairs
# below may size them and the ECO may move them
puts "global_route: [release_port_cells] port cells released"

# Count the overflow of the last route, and its worst places in squares of 100 um, from
# its congestion report
proc read_congestion {file} {
  set overflow 0
  set places {}
  if {![file exists $file]} {
    return [list 0 {}]
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set over [expr {$usage - $capacity}]
      incr overflow $over
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      dict incr places [list $direction [expr {100 * int($x / 100)}] [expr {100 * int($y / 100)}]] $over
    }
  }
  close $channel
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $places]
  return [list $overflow [lrange $ranked 0 19]]
}

# Report a repair of slew, load and fanout by the nets that it buffered
proc report_repair {file violations masters left} {
  set block [ord::get_db_block]
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }

  # Trace added cells to their original nets
  set nets {}
  set roots {}
  foreach inst $added {
    set source $inst
    while {1} {
      set input ""
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq ""} break
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [dict exists $masters [$driver getName]]} break
      set source $driver
    }
    set net [expr {$input eq "" ? "(none)" : [string map {\\ {}} [$input getName]]}]
    dict lappend nets $net $inst
    dict set roots $net [expr {$input eq "" ? {} : $input}]
  }

  # Sort the loads of each buffered net
  set kinds {}
  set fanouts {}
  dict for {net cells} $nets {
    set reached {}
    set loads 0
    set work [dict get $roots $net]
    set seen {}
    while {[llength $work]} {
      set work [lassign $work wire]
      if {[dict exists $seen $wire]} continue
      dict set seen $wire 1
      foreach load [$wire getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![dict exists $masters [$inst getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend work [$iterm getNet]
            }
          }
        } elseif {[$inst isBlock]} {
          dict set reached "SRAM pins" 1
          incr loads
        } elseif {[[$load getMTerm] getName] in {RESET_B SET_B}} {
          dict set reached "set or reset pins" 1
          incr loads
        } else {
          dict set reached "other pins" 1
          incr loads
        }
      }
    }
    dict set kinds $net [join [lsort [dict keys $reached]] ", "]
    dict set fanouts $net $loads
  }

  # Write the report
  set broken {}
  foreach violation $violations {
    dict lappend broken [lindex $violation 2] [lindex $violation 0]
  }
  set channel [open $file w]
  puts $channel "# slew, load and fanout repair on the global routes"
  puts $channel "violations before the repair: [llength $violations]"
  puts $channel [format "%-8s %-56s %-32s %10s %10s" kind pin net limit value]
  foreach violation $violations {
    puts $channel [format "%-8s %-56s %-32s %10s %10s" {*}$violation]
  }
  set on_broken 0
  set broken_nets 0
  set summary {}
  set sizes {}
  dict for {net cells} $nets {
    if {[dict exists $broken $net]} {
      incr on_broken [llength $cells]
      incr broken_nets
    } else {
      dict incr summary [dict get $kinds $net]
      dict incr sizes [dict get $fanouts $net]
    }
  }
  puts $channel "cells added: [llength $added] on [dict size $nets] nets, cells resized: $resized"
  puts $channel "cells added on nets with a violation: $on_broken on $broken_nets nets"
  puts $channel "cells added on nets without a violation: [expr {[llength $added] - $on_broken}] on [expr {[dict size $nets] - $broken_nets}] nets"
  dict for {kind count} $summary {
    puts $channel "  nets that reach $kind: $count"
  }
  foreach size [lsort -integer [dict keys $sizes]] {
    puts $channel "  nets with $size loads: [dict get $sizes $size]"
  }
  puts $channel [format "%-40s %6s %6s %-20s %s" net added loads violation reaches]
  dict for {net cells} $nets {
    set kind [expr {[dict exists $broken $net] ? [join [lsort -unique [dict get $broken $net]] ,] : "none"}]
    puts $channel [format "%-40s %6d %6d %-20s %s" $net [llength $cells] [dict get $fanouts $net] $kind [dict get $kinds $net]]
  }
  puts $channel "violations after the repair: [llength $left]"
  foreach violation $left {
    puts $channel [format "%-8s %-56s %-32s %10s %10s" {*}$violation]
  }
  close $channel
  puts "global_route: repair added [llength $added] cells on [dict size $nets] nets, $on_broken of them on the $broken_nets nets with a violation, and resized $resized; [llength $left] violations left; see $file"
}

# Route signals on Metal2 to Metal5, first on every track to see whether the die has
# room, then with the reserves that keep the lower layers open for pin access. The
# reserves speed up the detailed route and are no limit of the die, so the first route
# decides.
set_routing_layers -signal $signal_layers
file delete -force $reports/congestion_tracks.rpt $reports/congestion.rpt
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -allow_congestion -congestion_report_file $reports/congestion_tracks.rpt
lassign [read_congestion $reports/congestion_tracks.rpt] track_overflow
puts "global_route: overflow $track_overflow on every track"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Repair hold, and setup if it fails, on the global routes
# The constraints are read again once the routes are estimated, because the port budgets
# count from the register nearest the mean clock arrival, which was chosen without wires.
estimate_parasitics -global_routing
read_constraints
report_stage $reports unrepaired
global_route -start_incremental

# Repair slew, load and fanout where the global routes show a violation, and report
# what the repair added. Once it runs it also buffers hundreds of nets that are within
# the limits, most of them at the fanout limit: 509 buffers for five pins of test_mode
# at the grade.
set violations [limit_violations $reports/limits_before.rpt]
set tree_violations [lsearch -all -inline -regexp -index 2 $violations "^([join $static_tree_ports |]|reset\\d*)(_tree_|$)"]
puts "global_route: [llength $violations] slew, load and fanout violations on the global routes, [llength $tree_violations] on the planned trees"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[llength $violations] > 0} {
  repair_design
}
report_repair $reports/repair_design.rpt $violations $masters [limit_violations $reports/limits_after.rpt]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, then place the diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
set antenna_left [check_antennas -report_file $reports/antenna.rpt]
puts "global_route: $antenna_left antenna violations left for the detailed route"

# Write the overflow above the reserves and its worst places
lassign [read_congestion $reports/congestion.rpt] overflow places
set channel [open $reports/hot_spots.rpt w]
puts $channel [format "%-12s %8s %8s %10s" direction x_um y_um overflow]
foreach {place over} $places {
  puts $channel [format "%-12s %8d %8d %10d" {*}$place $over]
}
close $channel
puts "global_route: overflow $overflow above the reserves, on every track $track_overflow; worst places in $reports/hot_spots.rpt"

# Count the nets that cross each SRAM pin channel at its two mouths and its middle, by
# layer, from the guides. The horizontal layers carry the channel's wires.
set cuts {}
set srams [sram_instances]
foreach column {{0 1 2 3 4} {5 6 7 8 9}} {
  set boxes [lmap bank $column { [lindex $srams $bank] getBBox }]
  set boxes [lsort -integer -index 0 [lmap box $boxes { list [$box yMin] [$box yMax] [$box xMin] [$box xMax] }]]
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    lassign [lindex $boxes $index] bottom top left right
    set above [lindex [lindex $boxes [expr {$index + 1}]] 0]
    if {$above - $top < 40 * $dbu} continue
    set tracks 0
    foreach layer {Metal3 Metal5} {
      set tracks [expr {$tracks + int(double($above - $top) / $dbu / 0.42 * (1 - [dict get $route_adjustments $layer]))}]
    }
    foreach x [list [expr {$left + 10 * $dbu}] [expr {($left + $right) / 2}] [expr {$right - 10 * $dbu}]] {
      lappend cuts [list $x $top $above $tracks]
    }
  }
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal3 Metal5}} continue
    set box [$guide getBox]
    foreach cut $cuts {
      lassign $cut x top above
      if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] >= $top && [$box yMax] <= $above} {
        dict set crossing $cut $layer [$net getName] 1
      }
    }
  }
}
set channel_report [open $reports/channels.rpt w]
puts $channel_report [format "%-16s %8s %8s %8s %8s %8s" channel x_um Metal3 Metal5 tracks use_pct]
foreach cut $cuts {
  lassign $cut x top above tracks
  set counts {}
  foreach layer {Metal3 Metal5} {
    lappend counts [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
  }
  set use [expr {100.0 * [tcl::mathop::+ {*}$counts] / $tracks}]
  set name [format "y %.0f-%.0f" [expr {double($top) / $dbu}] [expr {double($above) / $dbu}]]
  puts $channel_report [format "%-16s %8.0f %8d %8d %8d %8.0f" $name [expr {double($x) / $dbu}] {*}$counts $tracks $use]
  puts [format "global_route: channel %s at x %.0f: %d nets on Metal3, %d on Metal5, %d tracks (%.0f%%)" \
    $name [expr {double($x) / $dbu}] {*}$counts $tracks $use]
}
close $channel_report

# Time with the global routes
estimate_parasitics -global_routing
report_stage $reports global
report_north $reports global targets
report_checks -path_delay min -group_path_count 5 -scenes fast > $reports/global.hold_fast.rpt
set worst [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global_route: setup %.3f ns, hold %.3f ns" $worst $hold]

# Stop ahead of the detailed route when the die lacks tracks or setup is missed by more
# than the detailed route and extraction usually give back
if {$track_overflow > 0 || $worst < -$route_setup_tolerance} {
  save_stage $build/route global_failed
  error "global_route: not ready for the detailed route (overflow $track_overflow on every track, setup [format %.3f $worst] ns); see $reports"
}
save_stage $build/route global
