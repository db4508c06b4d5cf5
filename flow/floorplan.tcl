# lbuf floorplan

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the views, the netlist and the constraints
read_views
read_verilog $build/synth/lbuf.v
link_design lbuf
read_constraints

# Size the outline: the rows set the height, and the die is exactly twice as wide as tall
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {2 * $die_height}]
set core_sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set side_margin [expr {($die_width - $core_sites * $site_width) / 2}]
initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites \
  -core_space [list $core_margin $core_margin $side_margin $side_margin]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f [expr {$core_sites * $site_width}]] x [format %.2f $core_height] um"

# Note the die's corners, which the row grid moves off the origin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Drop the buffers of synthesis, which were chosen before the cells had places
remove_buffers

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal $signal_layers

# Place the SRAMs in two columns of five from the south edge. The pins lie on the
# bottom edge in R0, so MX turns them up. Pairs face each other across a pin channel,
# and the top SRAM of each column faces the north band.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_x [list [expr {$core_x + $sram_west_x}] \
  [expr {$site_width * floor(($core_right - $sram_east_gap - $sram_width) / $site_width)}]]
set slot_y [list 0.0 \
  [expr {$sram_height + $sram_channel}] \
  [expr {2 * $sram_height + $sram_channel}] \
  [expr {3 * $sram_height + 2 * $sram_channel}] \
  [expr {4 * $sram_height + 2 * $sram_channel}]]
set slot_orient {MX R0 MX R0 MX}
foreach inst [sram_instances] bank {0 1 2 3 4 5 6 7 8 9} {
  set x [lindex $column_x [expr {$bank / 5}]]
  set y [expr {$core_y + [lindex $slot_y [expr {$bank % 5}]]}]
  set x [expr {round($x / 0.005) * 0.005}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $slot_orient [expr {$bank % 5}]] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %d %s at (%.2f %.2f) to (%.2f %.2f) %s" $bank [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}

# Cut the rows under the SRAMs, with a small halo so that each channel keeps rows. The
# kit's cells tie their own wells, so no tap or end cap cells are placed.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep general logic out of the middle of each pin channel, whose tracks the bank's
# wires need. A soft blockage stops the global placer but still takes the buffers of
# repairs; the rows beside each SRAM stay open for the capture flops, tie cells and
# address multiplexers.
set blocked 0
foreach column {{0 1 2 3 4} {5 6 7 8 9}} {
  set boxes [lsort -integer -index 0 [lmap bank $column {
    set box [[lindex [sram_instances] $bank] getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }]]
  for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $boxes $index] bottom top left right
    set above [lindex $boxes [expr {$index + 1}] 0]
    if {$above - $top < $sram_channel * $dbu / 2} continue
    set keep [expr {round(($sram_halo + $channel_open_rows * $row_height) * $dbu)}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left [expr {$top + $keep}] $right [expr {$above - $keep}]]
    $blockage setSoft
    incr blocked
  }
}
puts "floorplan: $blocked pin channels kept clear of general logic"

# Fence the cells of each placement region of the settings by their names, for global
# placement alone. The placer keeps a region's cells inside it and every other cell out,
# so the flow removes the regions after global placement. The scan swap keeps the
# membership. Corners are from the core's lower-left corner.
foreach {name pattern corners} $placement_regions {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign [lmap value $corners origin [list $core_x $core_y $core_x $core_y] {
    expr {round(($origin + $value) * $dbu)}
  }] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: no cell matches $pattern of region $name"
  }
  puts "floorplan: region $name from ($corners) of the core holds $members cells"
}

# Bound the share of the north band that global placement may fill, when the settings
# give one. The flow removes the bound after global placement.
if {$north_band_density ne ""} {
  set field_top [tcl::mathfunc::max {*}[lmap inst [sram_instances] { [$inst getBBox] yMax }]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$core xMin] $field_top [$core xMax] [$core yMax]]
  $blockage setMaxDensity $north_band_density
  puts "floorplan: north band filled to at most $north_band_density% by global placement"
}

# Place each capture flop in the first two rows beside the read data pin that drives it,
# since that pin drives at most 64 fF, about 350 um of wire. The flop is spaced as its scan
# twin, which takes its place after the floorplan.
set block [ord::get_db_block]
set halo [expr {round($sram_halo * $dbu)}]
set captured 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$facing_up && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [$row_box yMin] $row]
    } elseif {!$facing_up && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {-[$row_box yMin]}] $row]
    }
  }
  set rows [lmap pair [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $pair 1 }]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_twins [[$cell getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend flops [list $x $cell]
      }
    }
  }
  set ends {}
  foreach row $rows {
    lappend ends [[$row getBBox] xMin]
  }
  set site [expr {round($site_width * $dbu)}]
  foreach pair [lsort -integer -index 0 $flops] {
    lassign $pair x cell
    set width [[[ord::get_db] findMaster [dict get $scan_twins [[$cell getMaster] getName]]] getWidth]
    set want [expr {$x - $width / 2}]
    set best -1
    foreach end $ends index {0 1} {
      set start [expr {max($want, $end)}]
      if {$best < 0 || $start < $best_start} {
        set best $index
        set best_start $start
      }
    }
    set row [lindex $rows $best]
    set origin [[$row getBBox] xMin]
    set start [expr {$origin + $site * int(ceil(double($best_start - $origin) / $site))}]
    $cell setOrient [$row getOrient]
    $cell setLocation $start [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lset ends $best [expr {$start + $width}]
    incr captured
  }
}
puts "floorplan: $captured capture flops placed beside their SRAM pins"

# Give every constant load a tie cell of its own, then let neighbouring constant pins of
# an SRAM (bit mask, BIST port, delay select) share one. One tie net across the die
# would take a track in every channel.
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set span [expr {round($tie_span * $dbu)}]
set shared 0
set shared_nets {}
foreach inst [sram_instances] {
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      if {[$pin isOutputSignal] && $master in $tie_masters} {
        lassign [$iterm getAvgXY] found x y
        dict lappend tied $master [list $x $iterm [$pin getInst]]
      }
    }
  }
  dict for {master pins} $tied {
    set first {}
    set count 0
    foreach member [lsort -integer -index 0 $pins] {
      lassign $member x iterm tie
      if {$first eq "" || $x - [lindex $first 0] > $span || $count == $tie_group} {
        set first $member
        set count 1
        continue
      }
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [[lindex $first 1] getNet]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      dict set shared_nets [[[lindex $first 1] getNet] getName] 1
      incr count
      incr shared
    }
  }
}
puts "floorplan: $shared SRAM tie cells merged into their neighbours"

# Keep the shared tie nets whole, since repair would otherwise split them again
set_dont_touch [get_nets [dict keys $shared_nets]]

# Order the pins. A bus takes its width from the netlist's ports.
proc bus {name} {
  set bits {}
  while {[[ord::get_db_block] findBTerm "$name\[[llength $bits]\]"] ne "NULL"} {
    lappend bits "$name\[[llength $bits]\]"
  }
  if {![llength $bits]} {
    error "floorplan: the netlist has no port $name\[0\]"
  }
  return $bits
}
set window [bus win_data]
set half [expr {[llength $window] / 2}]
set north [concat [lrange $window 0 [expr {$half - 1}]] \
  [bus ld_cmd_start_px] ld_cmd_run_start ld_cmd_valid ld_cmd_ready rst_core_n \
  clk_core \
  win_valid win_ready [lrange $window $half end]]
if {$fill_pin_edge eq "west"} {
  set west_fill [concat clk_fill rst_fill_n fill_ready fill_valid fill_eol [bus fill_data]]
  set south_fill {}
} else {
  set west_fill {clk_fill rst_fill_n}
  set south_fill [concat [bus fill_data] fill_eol fill_valid fill_ready]
}
set west_register [concat [bus reg_rdata] [bus reg_wdata] [bus reg_addr] \
  reg_write reg_req reg_ack rst_reg_n clk_reg]
set south [concat scan_en test_mode [bus scan_in] [bus scan_out]]

# Place a row of pins on one edge, from a start measured along the edge from the die's
# corner, snapped to the layer's tracks
proc place_row {pins layer edge start pitch} {
  set count 0
  foreach pin $pins {
    set along [expr {$start + $count * $pitch}]
    if {$edge eq "north"} {
      set location [list [expr {$::die_left + 0.48 * round($along / 0.48)}] $::die_top]
    } elseif {$edge eq "south"} {
      set location [list [expr {$::die_left + 0.48 * round($along / 0.48)}] $::die_bottom]
    } else {
      set location [list $::die_left [expr {$::die_bottom + 0.42 * round($along / 0.42)}]]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr count
  }
}

# North edge: window bus and load commands, spread over the width with clk_core at the middle
set north_pitch [expr {($die_width - 2 * $pin_corner) / ([llength $north] - 1)}]
set clock_index [lsearch $north clk_core]
place_row $north $pin_layer_north north [expr {$die_width / 2 - $clock_index * $north_pitch}] $north_pitch
puts "floorplan: [llength $north] north pins at [format %.3f $north_pitch] um"

# West edge: fill port low, register port high, clocks and resets at the outer ends
place_row $west_fill $pin_layer_west west $west_fill_start $west_pitch
# The register port's row ends at a fixed height, or, where the settings give a gap above
# the middle instead, starts that far above the middle of the die's queried west edge, so
# that the whole port stands in the edge's upper half. The middle is taken from both edges
# and then measured from the lower one, where place_row counts from, because the die's
# lower edge lies above 0.
if {[info exists west_register_above_middle]} {
  set west_middle [expr {($die_bottom + $die_top) / 2}]
  set register_start [expr {$west_middle - $die_bottom + $west_register_above_middle}]
} else {
  set register_start [expr {$west_register_end - ([llength $west_register] - 1) * $west_pitch}]
}
place_row $west_register $pin_layer_west west $register_start $west_pitch
puts "floorplan: [expr {[llength $west_fill] + [llength $west_register]}] west pins"

# South edge: scan pins centred below the spine
set spine_middle [expr {([lindex $column_x 0] + $sram_width + [lindex $column_x 1]) / 2 - $die_left}]
set south_start [expr {$spine_middle - ([llength $south] - 1) * $south_pitch / 2}]
place_row $south $pin_layer_south south $south_start $south_pitch

# South edge: fill data and handshake pins centred below the west strip, in bit order
# from the west with the handshake at the east end
if {[llength $south_fill]} {
  set strip_middle [expr {($core_x + [lindex $column_x 0]) / 2 - $die_left}]
  set fill_start [expr {$strip_middle - ([llength $south_fill] - 1) * $south_fill_pitch / 2}]
  place_row $south_fill $pin_layer_south south $fill_start $south_fill_pitch
  puts "floorplan: [llength $south_fill] fill pins on the south edge at [format %.2f $south_fill_pitch] um"
}

# Check that every port has a place
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports left unplaced"
}

# Join cell and SRAM supplies to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins. The rails
# join TopMetal1 by stacked vias. Metal5 straps across the core would block those stacks
# for the rails beneath them, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across each SRAM join its upright Metal4 supply pins to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check the grid and every supply pin
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies

save_stage $build/floorplan lbuf
