# lbuf floorplan figures

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the detailed placement, or the stage that FIGURES_STAGE names
set stage place
if {[info exists ::env(FIGURES_STAGE)]} {
  set stage $::env(FIGURES_STAGE)
}
read_views
read_db $build/$stage/lbuf.odb
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $build/$stage/reports
file mkdir $reports
puts "figures: $stage"

# Find the north band: the core above the SRAM columns
set core [$block getCoreArea]
set field_top [tcl::mathfunc::max {*}[lmap inst [sram_instances] { [$inst getBBox] yMax }]]
set band_height [expr {double([$core yMax] - $field_top) / $dbu}]
puts [format "figures: north band from y %.2f to %.2f um, %.2f um high" \
  [expr {double($field_top) / $dbu}] [expr {double([$core yMax]) / $dbu}] $band_height]

# Measure each capture flop's distance from the read data pin that drives it
set distances {}
set far {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set flops 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} continue
      set distance [manhattan [pin_place $iterm] [pin_place $load]]
      lappend distances $distance
      if {$distance > $capture_reach} {
        lappend far [format "%s %s %.1f" [$inst getName] [[$iterm getMTerm] getName] $distance]
      }
      incr flops
    }
    if {$flops != 1} {
      error "figures: [$inst getName]/[[$iterm getMTerm] getName] drives $flops scan flops on its D pins, expected 1"
    }
  }
}
if {[llength $distances] != 640} {
  error "figures: found [llength $distances] capture flops, expected 640"
}
set channel [open $reports/capture.rpt w]
puts $channel [format "capture flops %d, distance from the read data pin in um: mean %.1f, largest %.1f, %d farther than %g" \
  [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
  [tcl::mathfunc::max {*}$distances] [llength $far] $capture_reach]
foreach line $far {
  puts $channel $line
}
close $channel
puts "figures: [exec head -n 1 $reports/capture.rpt]"

# Route on every track, as the route stage does first to see whether the die has room
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
file delete -force $reports/estimate_tracks.rpt $reports/estimate.rpt
global_route -allow_congestion -congestion_report_file $reports/estimate_tracks.rpt -verbose

# Read the tracks that wires and blockages take in each gcell, by direction, and write
# the map
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
}
set map [open $reports/congestion_map.txt w]
puts $map "# gcells of the global route on every track: corners in um, then the tracks taken and the tracks of the horizontal and the vertical layers"
puts $map "x0 y0 x1 y1 h_used h_tracks v_used v_tracks"
set full_share 0.9
set totals {}
set columns {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cell {h_used 0 h_tracks 0 v_used 0 v_tracks 0}
    foreach {layer side} $layers {
      dict incr cell ${side}_used [expr {int([$grid getUsage $layer $i $j])}]
      dict incr cell ${side}_tracks [expr {int([$grid getCapacity $layer $i $j])}]
    }
    set y0 [lindex $ys $j]
    puts $map [format "%.2f %.2f %.2f %.2f %d %d %d %d" \
      [expr {double([lindex $xs $i]) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}] \
      {*}[dict values $cell]]
    if {$y0 < $field_top || $y0 >= [$core yMax]} continue
    dict incr totals gcells
    foreach side {h v} {
      dict incr totals ${side}_used [dict get $cell ${side}_used]
      dict incr totals ${side}_tracks [dict get $cell ${side}_tracks]
      if {[dict get $cell ${side}_used] >= $full_share * [dict get $cell ${side}_tracks]} {
        dict incr totals ${side}_full
      }
    }
    dict incr columns $i,used [dict get $cell h_used]
    dict incr columns $i,tracks [dict get $cell h_tracks]
  }
}
close $map

# Find the vertical cut through the band that the most horizontal wires cross
set worst {}
set shares {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  if {![dict exists $columns $i,tracks]} continue
  set share [expr {100.0 * [dict get $columns $i,used] / [dict get $columns $i,tracks]}]
  lappend shares $share
  if {$worst eq "" || $share > [lindex $worst 0]} {
    set worst [list $share [expr {double([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2 / $dbu}] \
      [dict get $columns $i,used] [dict get $columns $i,tracks]]
  }
}
if {![dict exists $totals gcells]} {
  error "figures: the north band holds no gcell"
}

# Route again with the reserves of the route stage
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/estimate.rpt -verbose

# Name the region of a point in database units: the north band, the west strip, the
# corridor east of the columns, a pin channel, the spine, or beside an SRAM
set columns_x {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  dict lappend columns_x [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set spans [lsort -integer -index 0 [dict keys $columns_x]]
proc region_of {x y} {
  global field_top columns_x spans
  if {$y >= $field_top} {
    return north_band
  }
  if {$x < [lindex $spans 0 0]} {
    return west_strip
  }
  if {$x >= [lindex $spans end 1]} {
    return east_corridor
  }
  foreach span $spans {
    lassign $span left right
    if {$x < $left || $x >= $right} continue
    set boxes [lsort -integer -index 0 [dict get $columns_x $span]]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      if {$y >= [lindex $lower 1] && $y < [lindex $upper 0]} {
        return channels
      }
    }
    return sram_edges
  }
  return spine
}

# Sum the overflow that the router reports in each region, by direction, at the
# lower-left corner of each place. The overflow of a place is the congestion that the
# report gives it, since its capacity and usage are not always those of the reserves.
set regions {north_band west_strip spine channels sram_edges east_corridor}
proc read_overflow {file} {
  global regions dbu
  set overflow {}
  foreach region $regions {
    dict set overflow $region {Horizontal 0 Vertical 0}
  }
  # The router writes no report without overflow. The make target compares the totals
  # with the router's own table, so a report that is missing for another reason fails there.
  if {![file exists $file]} {
    puts "figures: no $file, so no overflow"
    return $overflow
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {congestion:(-?\d+)} $line -> over]} continue
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      set region [region_of [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      dict set overflow $region $direction [expr {[dict get $overflow $region $direction] + $over}]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*srcs:} $line]} {
      error "figures: no sense in line \"$line\" of $file"
    }
  }
  close $channel
  return $overflow
}
proc total_overflow {overflow} {
  tcl::mathop::+ {*}[lmap {region sides} $overflow { tcl::mathop::+ {*}[dict values $sides] }]
}
set region_overflow [read_overflow $reports/estimate.rpt]
set overflow [total_overflow $region_overflow]
set track_overflow [total_overflow [read_overflow $reports/estimate_tracks.rpt]]
puts "figures: overflow $overflow above the reserves, on every track $track_overflow"

# Report the band
set channel [open $reports/north_band.rpt w]
puts $channel [format "north band %.2f um high, %d gcells" $band_height [dict get $totals gcells]]
puts $channel "overflow above the reserves: whole die $overflow, on every track $track_overflow"
foreach region $regions {
  puts $channel [format "overflow above the reserves, %-13s horizontal %5d, vertical %5d" $region \
    [dict get $region_overflow $region Horizontal] [dict get $region_overflow $region Vertical]]
}
foreach side {h v} name {horizontal vertical} {
  set full [expr {[dict exists $totals ${side}_full] ? [dict get $totals ${side}_full] : 0}]
  puts $channel [format "%s tracks taken in the band, route on every track: %.1f%%, gcells at %.0f%% or more %d (%.2f%%)" \
    $name [expr {100.0 * [dict get $totals ${side}_used] / [dict get $totals ${side}_tracks]}] \
    [expr {100 * $full_share}] $full [expr {100.0 * $full / [dict get $totals gcells]}]]
}
puts $channel [format "horizontal tracks taken across the band, route on every track: mean %.1f%%, worst %.1f%% at x %.0f um (%d of %d)" \
  [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}] {*}$worst]
close $channel
puts -nonewline [exec cat $reports/north_band.rpt]
puts ""
