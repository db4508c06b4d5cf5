# lbuf spare cell islands

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set least [expr {round($spare_island_width * $dbu)}]

# Group the SRAMs into columns
set columns {}
set bank 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] $bank]
  incr bank
}
set core [$block getCoreArea]
set bottom [tcl::mathfunc::min {*}[lmap {x boxes} $columns { tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }] }]]
set top [tcl::mathfunc::max {*}[lmap {x boxes} $columns { tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }] }]]

# Find the regions: the strips beside and between the columns, the bands above and below
# them, and the pin channels between two SRAMs of a column
set regions {}
set left [$core xMin]
set edges {}
foreach x [lsort -integer [dict keys $columns]] {
  set boxes [lsort -integer -index 0 [dict get $columns $x]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  lappend edges $left $x
  set left $right
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] >= $least} {
      lappend regions "channel_[lindex $lower 3]_[lindex $upper 3]" [list $x [lindex $lower 1] $right [lindex $upper 0]]
    }
  }
}
lappend edges $left [$core xMax]
foreach {x0 x1} $edges {
  if {$x1 - $x0 < $least} continue
  if {$x0 == [$core xMin]} {
    set name west
  } elseif {$x1 == [$core xMax]} {
    set name east
  } else {
    set name spine
  }
  lappend regions $name [list $x0 $bottom $x1 $top]
}
if {[$core yMax] - $top >= $least} {
  lappend regions north [list [$core xMin] $top [$core xMax] [$core yMax]]
}
if {$bottom - [$core yMin] >= $least} {
  lappend regions south [list [$core xMin] [$core yMin] [$core xMax] $bottom]
}

# Cut each region into equal tiles of at most the pitch
set pitch [expr {$spare_pitch * $dbu}]
set tiles {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns_across [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set rows_across [expr {int(ceil(($y1 - $y0) / $pitch))}]
  for {set row 0} {$row < $rows_across} {incr row} {
    for {set column 0} {$column < $columns_across} {incr column} {
      lappend tiles [list $name \
        [expr {$x0 + ($x1 - $x0) * $column / $columns_across}] [expr {$y0 + ($y1 - $y0) * $row / $rows_across}] \
        [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns_across}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows_across}]]
    }
  }
}

# Keep the tiles that hold standard cells
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_tie* [$master getName]]} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sites {}
foreach tile $tiles {
  lassign $tile name x0 y0 x1 y1
  set count 0
  foreach {x y} $centres {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
    }
  }
  if {$count} {
    lappend sites [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $count]
  }
}
puts "spares: [expr {[llength $regions] / 2}] regions, [llength $tiles] tiles, [llength $sites] with standard cells"
if {![llength $sites]} {
  error "spares: no tile holds standard cells"
}

# Build the islands. Each spare is named for its island and its cell without the drive
# strength, and every input but the diode's goes to a tie cell of the island.
set db [ord::get_db]
set row_height_dbu [expr {round($row_height * $dbu)}]
set ::spare_sites {}
set gates {}
set tie_nets {}
set island 0
foreach site $sites {
  lassign $site name centre_x centre_y
  set members {}
  set pins {low {} high {}}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: the kit has no $master_name"
    }
    regsub {_\d+$} [regsub {^sg13g2_} $master_name {}] {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master $spare_prefix${island}_${kind}_$index]
      lappend members $inst
      if {![regexp {^sg13g2_s?df} $master_name]} {
        lappend gates [$inst getName]
      }
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        dict lappend pins [expr {[$mterm getName] in $spare_tie_high ? "high" : "low"}] $iterm
      }
    }
  }

  # Tie the inputs through the island's own tie cells
  foreach {level tie_name tie_master tie_pin} {low lo sg13g2_tielo L_LO high hi sg13g2_tiehi L_HI} {
    set group [dict get $pins $level]
    for {set first 0} {$first < [llength $group]} {incr first $spare_tie_fanout} {
      set index [expr {$first / $spare_tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] $spare_prefix${island}_tie_${tie_name}_$index]
      set net [odb::dbNet_create $block $spare_prefix${island}_${level}_$index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $group $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
      lappend gates [$tie getName]
      lappend tie_nets [$net getName]
    }
  }

  # Set the cells down in rows around the centre for detailed placement to legalize
  set rows {}
  set used 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {![llength $rows] || $used + $width > $least} {
      lappend rows {}
      set used 0
    }
    lset rows end [concat [lindex $rows end] [list [list $inst $used]]]
    incr used $width
  }
  set y [expr {$centre_y - [llength $rows] * $row_height_dbu / 2}]
  foreach row $rows {
    foreach member $row {
      lassign $member inst offset
      $inst setOrient R0
      $inst setLocation [expr {$centre_x - $least / 2 + $offset}] $y
      $inst setPlacementStatus PLACED
    }
    incr y $row_height_dbu
  }
  dict set ::spare_sites $island [list $name $centre_x $centre_y]
  incr island
}

# Keep the resizer off the gates, ties and tie nets. The flops stay free, because a
# flop under dont_touch stops the clock tree builder. Their tied clock keeps them out of
# the tree.
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]
foreach name $gates {
  if {![[$block findInst $name] isDoNotTouch]} {
    error "spares: $name is not marked dont_touch"
  }
}

# Join the supplies of the new cells
global_connect
check_supplies
puts "spares: $island islands, [llength $gates] gates and ties under dont_touch, [llength $tie_nets] tie nets"

# Report the islands after legalization: their count by master, and how far the farthest
# standard cell (not fill, tap, tie or spare) lies from the centre of its nearest island
proc report_spares {folder} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Collect the islands' cells and their centres
  set members {}
  set masters {}
  set spares 0
  set ties 0
  set area 0.0
  set others {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr placed
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [$inst getName]
    if {[string match $::spare_prefix* $name] && \
        [regexp {^(\d+)_} [string range $name [string length $::spare_prefix] end] -> island]} {
      dict lappend members $island [list $x $y]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match sg13g2_tie* [$master getName]]} {
        incr ties
      } else {
        dict incr masters [$master getName]
        incr spares
      }
      continue
    }
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]] || \
        [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    lappend others [list [$inst getName] $x $y]
  }
  if {[dict size $members] != [dict size $::spare_sites]} {
    error "spares: [dict size $members] islands placed, [dict size $::spare_sites] built"
  }

  # Give each island the mean of its cells' centres and the spread around it
  set centres {}
  set lines {}
  dict for {island points} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set spread [tcl::mathfunc::max {*}[lmap point $points { expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)} }]]
    lappend centres $island $x $y
    dict set lines $island [list [lindex [dict get $::spare_sites $island] 0] $x $y [llength $points] $spread]
  }

  # Find the nearest island of every other standard cell
  set worst 0.0
  set worst_cell ""
  set served {}
  foreach other $others {
    lassign $other name x y
    set best 1e12
    foreach {island island_x island_y} $centres {
      set distance [expr {hypot($x - $island_x, $y - $island_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $island
      }
    }
    dict lappend served $nearest $best
    if {$best > $worst} {
      set worst $best
      set worst_cell [list $name $x $y $nearest]
    }
  }

  # Write the report and a line for each island
  file mkdir $folder
  set channel [open $folder/spares.rpt w]
  puts $channel "islands [dict size $members]"
  puts $channel "spare_cells $spares"
  puts $channel "tie_cells $ties"
  puts $channel [format "spare_share_pct %.2f" [expr {100.0 * $spares / $placed}]]
  puts $channel "placed_cells $placed"
  puts $channel [format "spare_area_um2 %.0f" $area]
  dict for {master count} [lsort -stride 2 -index 0 $masters] {
    puts $channel "master $master $count"
  }
  dict for {island line} [lsort -stride 2 -integer -index 0 $lines] {
    lassign $line region x y count spread
    set distances [expr {[dict exists $served $island] ? [dict get $served $island] : {}}]
    set farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
    set text [format "island %d in %s at (%.1f %.1f): %d cells within %.1f um, nearest to %d standard cells, at most %.1f um away" \
      $island $region $x $y $count $spread [llength $distances] $farthest]
    puts $channel $text
    puts "spares: $text"
  }
  lassign $worst_cell name x y island
  puts $channel [format "max_distance_um %.1f" $worst]
  puts $channel [format "max_distance_cell %s at (%.1f %.1f), island %d" $name $x $y $island]
  close $channel
  puts [format "spares: %d spare cells (%.2f%% of %d placed cells) and %d tie cells in %d islands, %.0f um2" \
    $spares [expr {100.0 * $spares / $placed}] $placed $ties [dict size $members] $area]
  puts [format "spares: every standard cell lies within %.1f um of an island's centre, the farthest %s at (%.1f %.1f)" \
    $worst $name $x $y]
}
