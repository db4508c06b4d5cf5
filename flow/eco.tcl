# lbuf ECO revision

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the routed base at both corners
read_corner_views
read_db $build/final/lbuf.odb
read_rc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set folder $build/eco/final
set reports $folder/reports
file mkdir $reports

# Note the master, place and orientation of every cell of the base, to count the changes
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: base has [dict size $base_cells] cells besides fill"

# Find the fill port's data and handshake pins, in bus order with end-of-line and the
# handshake after the data. The fill clock and reset stay on the west edge.
set fill_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^fill_data\[(\d+)\]$} $name -> bit]} {
    lappend fill_ports [list $bit $bterm]
  } elseif {$name in {fill_eol fill_valid fill_ready}} {
    lappend fill_ports [list [expr {64 + [lsearch {fill_eol fill_valid fill_ready} $name]}] $bterm]
  }
}
if {[llength $fill_ports] != 67} {
  error "eco: found [llength $fill_ports] fill port pins, expected 67"
}
set fill_ports [lmap pair [lsort -integer -index 0 $fill_ports] { lindex $pair 1 }]

# Time the base on its own wires against the ECO budgets. The constraints are read after
# the wires, so that the port delays count from the extracted tree's mean arrival.
puts "eco: parasitics of the base [stage_parasitics $build/eco/base]"
set ::clock_tree_built 1
read_sdc constraints/eco_func.sdc
set_propagated_clock [all_clocks]
set fill_inputs [get_ports {fill_valid fill_data[*] fill_eol}]
set fill_outputs [get_ports fill_ready]

# Give the worst slack at one corner, of every path or of those that the options select
proc corner_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# Write both corners' worst slacks, overall and at the fill port
proc report_corners {label} {
  set channel [open $::reports/$label.corners.rpt w]
  foreach corner {slow fast} {
    set figures [list setup [corner_slack max $corner] hold [corner_slack min $corner] \
      fill_in_setup [corner_slack max $corner -from $::fill_inputs] \
      fill_in_hold [corner_slack min $corner -from $::fill_inputs] \
      fill_out_setup [corner_slack max $corner -to $::fill_outputs] \
      fill_out_hold [corner_slack min $corner -to $::fill_outputs]]
    puts $channel "$corner $figures"
    puts "eco: $label, $corner corner, $figures"
  }
  close $channel
}
report_corners base
report_north $reports base eco

# Take the fill out, so that moved cells find free sites
remove_fillers

# Open an incremental route on the base's guides, with the base's layers and reserves.
# The base lies above the Metal2 and Metal3 reserves in places, so the route accepts that
# congestion as the base's route did.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Spread the pins below the west strip, from the core's west edge to the west SRAM
# column, centred, on the track grid
set core [$block getCoreArea]
set strip_left [expr {double([$core xMin]) / $dbu}]
set strip_right [tcl::mathfunc::min {*}[lmap inst [sram_instances] { expr {double([[$inst getBBox] xMin]) / $dbu} }]]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
# Seven Metal4 tracks between pins spread the 67 pins over 222 um of the 250 um strip
set fill_pitch 3.36
set first [expr {($strip_left + $strip_right) / 2 - ([llength $fill_ports] - 1) * $fill_pitch / 2}]
set index 0
foreach bterm $fill_ports {
  set along [expr {$first + $index * $fill_pitch - $die_left}]
  set x [expr {$die_left + 0.48 * round($along / 0.48)}]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_south -location [list $x $die_bottom] -force_to_die_boundary
  incr index
}
set box [[lindex [[lindex $fill_ports 0] getBPins] 0] getBBox]
set west_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set box [[lindex [[lindex $fill_ports end] getBPins] 0] getBBox]
set east_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
puts [format "eco: %d fill pins on the south edge from x %.2f to %.2f um, below the west strip (x %.2f to %.2f)" \
  [llength $fill_ports] $west_x $east_x $strip_left $strip_right]

# Bring the cell on each fill port net beside its new pin: the input buffer or hold cell
# that the port drives, or the output buffer that drives fill_ready. Left in place, they
# would hang up to 550 um of wire on the pins, which added antenna diodes and up to 78 fF
# of pin capacitance.
# An antenna diode that the base put on a port net goes with the buffer, so that it still
# sits on the short wire beside the pin.
set moved {}
foreach bterm $fill_ports {
  set cells {}
  set diodes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *antenna* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1} {
    error "eco: port [$bterm getName] reaches [llength $cells] cells, expected its own buffer"
  }
  set inst [lindex $cells 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [$core yMin]
  lappend moved $inst
  foreach diode $diodes {
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    $diode setLocation $x [$core yMin]
    lappend moved $diode
  }
}

# Legalize the moved cells with every other cell locked in its place
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clear the wires of every net whose pins moved, then route them again
set touched {}
foreach bterm $fill_ports {
  dict set touched [[$bterm getNet] getName] [$bterm getNet]
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations after [expr {[clock seconds] - $start}] s"

# Fill the rows again and join every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Count the cells added, removed, resized and moved, and those of the clock tree
set counts {added 0 removed 0 resized 0 moved 0 clock 0}
set changed {}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  incr placed
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    lappend changed $inst
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  set change 0
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
    set change 1
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict incr counts moved
    set change 1
  }
  if {$change} {
    lappend changed $inst
  }
}
dict set counts removed [expr {[dict size $base_cells] - ($placed - [dict get $counts added])}]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict incr counts clock
      break
    }
  }
}
set share [expr {100.0 * ([dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]) / $placed}]
set channel [open $reports/eco.cells.rpt w]
dict for {kind count} $counts {
  puts $channel "$kind $count"
}
puts $channel "placed $placed"
puts $channel [format "changed_pct %.2f" $share]
close $channel
puts [format "eco: cells added %d, removed %d, resized %d, moved %d of %d (%.2f%%), %d on clock nets" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  $placed $share [dict get $counts clock]]
if {[dict get $counts clock] || [dict get $counts removed]} {
  error "eco: the clock tree or a cell of the base changed"
}
set channel [open $reports/route.rpt w]
puts $channel "violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel "nets_routed [dict size $touched]"
close $channel

# Save the database, the DEF and the netlist without the fill cells, before extraction
save_stage $folder lbuf
write_verilog -remove_cells $fill_cells $folder/lbuf.v
puts "saved: $folder/lbuf.v"

# Time the ECO on its extracted wires at both corners, against the ECO budgets
puts "eco: parasitics [stage_parasitics $reports]"
report_corners eco
report_north $reports eco eco
report_checks -path_delay max -from $fill_inputs -group_path_count 5 -scenes slow > $reports/eco.fill_in_slow.rpt
report_checks -path_delay min -from $fill_inputs -group_path_count 5 -scenes fast > $reports/eco.fill_in_fast.rpt
report_checks -path_delay max -to $fill_outputs -scenes slow > $reports/eco.fill_out_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.electrical.rpt
report_stage $reports eco

# Stop on a miss at either corner or a router violation. The database is renamed, so
# that make runs the stage again.
set misses {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [corner_slack $delay $corner]
    if {$slack ne "none" && $slack < 0} {
      lappend misses "$corner $delay $slack ns"
    }
  }
}
if {$violations} {
  lappend misses "$violations router violations"
}
if {[llength $misses]} {
  file rename -force $folder/lbuf.odb $folder/lbuf_failed.odb
  error "eco: [join $misses {, }]; see $reports"
}
puts "eco: every corner meets the ECO budgets"
