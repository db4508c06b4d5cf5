# lbuf flow procedures

# Read the technology, cell and SRAM views and the slow corner
proc read_views {} {
  read_lef $::tech_lef
  if {$::signoff_rc} {
    keep_via_resistance
  }
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Read the views with a slow and a fast corner, for hold repair at both
proc read_corner_views {} {
  define_corners slow fast
  read_lef $::tech_lef
  if {$::signoff_rc} {
    keep_via_resistance
  }
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Keep the technology LEF's resistance of each cut layer. The platform's RC script gives
# the estimates a tenth of it, and set_layer_rc -via without a corner also writes that
# into the database, where extraction reads it, so every database built with signoff_rc
# at 0 carries it.
proc keep_via_resistance {} {
  set ::via_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      dict set ::via_resistance [$layer getName] [$layer getResistance]
    }
  }
}

# Give every cut layer of the database the technology LEF's resistance again, as sign-off
# extracts with it
proc restore_via_resistance {} {
  if {![info exists ::via_resistance] || ![dict size $::via_resistance]} {
    error "rc: no via resistance was kept from $::tech_lef"
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# RC corner of a timing corner. A session's default corner has the slow views alone.
proc rc_corner {corner} {
  if {$corner eq "default"} {
    set corner slow
  }
  if {![dict exists $::rc_corner_scale $corner]} {
    error "rc: no capacitance factor for corner $corner"
  }
  return $corner
}

# Names of the session's timing corners
proc corner_names {} {
  lmap scene [get_scenes] { get_name $scene }
}

# Set one wire value of the RC script at every corner, with its capacitance scaled
proc corner_rc {command args} {
  foreach corner [corner_names] {
    set factor [dict get $::rc_corner_scale [rc_corner $corner]]
    set values $args
    set at [lsearch -exact $values -capacitance]
    if {$at >= 0} {
      lset values $at+1 [expr {[lindex $values $at+1] * $factor}]
    }
    $command {*}$values -corner $corner
  }
}

# Set the wire values for estimates from the platform's RC script. With signoff_rc each
# corner takes its capacitance factor, and set at a corner the script's via values stay
# out of the database.
proc read_rc {} {
  if {!$::signoff_rc} {
    source $::rc_script
    return
  }
  set reader [interp create -safe]
  $reader alias set_layer_rc corner_rc set_layer_rc
  $reader alias set_wire_rc corner_rc set_wire_rc
  $reader invokehidden source $::rc_script
  interp delete $reader
}

# Write a SPEF of each corner beside the nominal one in a folder, and read each at its
# corner. Only the capacitance unit in the header changes, so the values stay as extracted.
proc read_corner_spefs {folder} {
  set channel [open $folder/lbuf.spef]
  set nominal [read $channel]
  close $channel
  set header_end [string first *NAME_MAP $nominal]
  set header [string range $nominal 0 $header_end-1]
  if {$header_end < 0 || ![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "rc: $folder/lbuf.spef has no capacitance unit of 1 PF"
  }
  foreach corner [corner_names] {
    set kind [rc_corner $corner]
    set factor [dict get $::rc_corner_scale $kind]
    regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $factor PF" scaled
    set channel [open $folder/lbuf_$kind.spef w]
    puts -nonewline $channel $scaled
    puts -nonewline $channel [string range $nominal $header_end end]
    close $channel
    read_spef -corner $corner $folder/lbuf_$kind.spef
    puts "rc: $corner corner reads $folder/lbuf_$kind.spef, capacitance times $factor"
  }
}

# Extract a routed layout into a SPEF in the given folder and read it, at each corner's
# capacitance with signoff_rc, or estimate one that is only placed
proc stage_parasitics {folder} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      if {$::signoff_rc} {
        restore_via_resistance
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::rcx_rules
      file mkdir $folder
      write_spef $folder/lbuf.spef
      if {$::signoff_rc} {
        read_corner_spefs $folder
      } else {
        read_spef $folder/lbuf.spef
      }
      return extracted
    }
  }
  estimate_parasitics -placement
  return estimated
}

# Read the functional constraints as the flow uses them: scan enable stays free so
# that shift paths are timed too, and the north ports carry the flow's own targets
proc read_constraints {{targets 1}} {
  set ::scan_free 1
  source $::clock_description
  read_sdc $::func_sdc
  if {$targets && $::flow_targets ne ""} {
    read_sdc $::flow_targets
  }
  read_rc
}

# Dissolve the placement regions and density bounds of the floorplan once global
# placement has used them. A region keeps every other cell out, so tree buffers, port
# buffers and repairs could otherwise not reach its cells, and the port cells take a
# bounded area for an obstacle.
proc release_placement_guides {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  return $released
}

# Stop the run if any supply pin is left off its net
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$missing < 20} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr missing
      }
    }
  }
  if {$missing} {
    error "supply: $missing supply pins are not connected"
  }
  puts "supply: every supply pin is connected"
}

# Write the stage's database, DEF and netlist
proc save_stage {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
  puts "saved: $folder/$name.odb"
}

# Find the SRAMs by master, ordered by the bank index in their names
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
      error "sram: no bank index in [$inst getName]"
    }
    lappend found [list $bank $inst]
  }
  if {[llength $found] != 10} {
    error "sram: found [llength $found] SRAMs, expected 10"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Report timing and area of a stage into its reports folder
proc report_stage {folder stage} {
  file mkdir $folder
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $folder/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $folder/$stage.hold.rpt
  report_tns > $folder/$stage.tns.rpt
  report_wns > $folder/$stage.wns.rpt
  report_design_area > $folder/$stage.area.rpt
  set count 0
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr count
    set name [$master getName]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_tie* $name]} {
      incr logic
    }
  }
  set text "cells $count\nlogic_cells $logic\n"
  set channel [open $folder/$stage.cells.rpt w]
  puts -nonewline $channel $text
  close $channel
  puts "$stage: cells $count, logic cells $logic"
  puts "$stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative [format %.2f [sta::total_negative_slack -max]] ns"
  puts "$stage: worst hold slack [format %.3f [sta::worst_slack -min]] ns"
}

# Report the north ports' worst slack under the constraints read last
proc report_north {folder stage label} {
  set inputs [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start win_ready}]
  set outputs [get_ports {ld_cmd_ready win_valid win_data[*]}]
  file mkdir $folder
  report_checks -path_delay max -from $inputs -group_path_count 5 > $folder/$stage.north_in.$label.rpt
  report_checks -path_delay max -to $outputs -group_path_count 5 > $folder/$stage.north_out.$label.rpt
  set worst {}
  foreach {side paths} [list in [find_timing_paths -from $inputs -path_delay max -group_path_count 1] \
                             out [find_timing_paths -to $outputs -path_delay max -group_path_count 1]] {
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    lappend worst $side $slack
    puts "$stage: north $side worst slack at the $label budgets $slack"
  }
  return $worst
}

# Name an instance's pin for timing
proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Place of an instance pin in microns, or of its cell where the pin has no shape
proc pin_place {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Centre of a port's pin in database units
proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split placed items {x y ...} into groups of equal size across the longer side
proc split_by_place {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Split placed items into groups within a half perimeter
proc split_by_span {items span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  if {[llength $items] <= 1 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
    return [list $items]
  }
  concat {*}[lmap half [split_by_place $items 2] { split_by_span $half $span }]
}

# Place of the group member nearest the group's centre. A member stands on the rows,
# where the centre itself may fall on an SRAM.
proc group_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count)}]
  set best {}
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set nearest $distance
      set best [lrange $item 0 1]
    }
  }
  return $best
}

# Point a given distance along the way from one point to another, x first
proc towards {from to reach} {
  lassign $from x y
  lassign $to to_x to_y
  set step [expr {min(abs($to_x - $x), $reach)}]
  set x [expr {$to_x < $x ? $x - $step : $x + $step}]
  set step [expr {min(abs($to_y - $y), $reach - $step)}]
  set y [expr {$to_y < $y ? $y - $step : $y + $step}]
  list $x $y
}

# Give the buffer that now drives a pin the given name, and its output net the name with
# _net added, since a net named as a cell is refused by some netlist and layout checkers
proc name_driver {pin name} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  $inst rename $name
  $net rename ${name}_net
  return $inst
}

# Cells of a tree by its name
proc tree_cells {name} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ${name}_tree_* [$inst getName]] ? $inst : [continue]}
  }
}

# Worst slew at the loads of each tree cell, as a dict of cell and slew
proc tree_slews {name} {
  set slews {}
  foreach inst [tree_cells $name] {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set worst [expr {max($worst, [get_property [timing_pin $iterm] slew_max])}]
    }
    dict set slews $inst $worst
  }
  return $slews
}

# Build a buffer tree on a net from its sinks' places, up to a root at the given place
proc build_tree {name net root} {
  set block [ord::get_db_block]
  set cell [lindex $::static_tree_cells 0]

  # Collect the sinks
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [pin_place $iterm] [list [timing_pin $iterm]]]
    }
  }

  # Group the pins level by level. A group that the span leaves with one member passes
  # it up to the next level, and a level of such groups alone is grouped by count.
  set level 0
  set groups {}
  while {[llength $groups] != 1} {
    incr level
    set count [expr {([llength $sinks] + $::static_tree_fanout - 1) / $::static_tree_fanout}]
    set groups [concat {*}[lmap group [split_by_place $sinks $count] { split_by_span $group $::static_tree_span }]]
    if {[llength $groups] == [llength $sinks]} {
      set groups [split_by_place $sinks $count]
    }
    set next {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 1 && [llength $groups] > 1} {
        lappend next [lindex $group 0]
        continue
      }
      set place [expr {[llength $groups] == 1 ? $root : [group_centre $group]}]
      set buffer ${name}_tree_${level}_$index
      insert_buffer -buffer_cell $cell -load_pins [lmap item $group { lindex $item 2 }] \
        -location $place -buffer_name $buffer -net_name $buffer
      name_driver [lindex $group 0 2] $buffer
      lappend next [concat $place [list [get_pins $buffer/A]]]
      incr index
    }
    puts "tree: $name level $level, $index buffers for [llength $sinks] pins"
    set sinks $next
  }

  # Add repeaters towards far loads
  set work [tree_cells $name]
  set repeaters 0
  while {[llength $work]} {
    set work [lassign $work inst]
    set driver [pin_place [$inst findITerm X]]
    set far {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set place [pin_place $iterm]
      if {[manhattan $driver $place] > $::static_tree_reach} {
        lappend far [concat $place [list [timing_pin $iterm]]]
      }
    }
    if {![llength $far]} continue
    foreach group [split_by_span $far $::static_tree_reach] {
      set buffer ${name}_tree_repeater_$repeaters
      insert_buffer -buffer_cell $cell -load_pins [lmap item $group { lindex $item 2 }] \
        -location [towards $driver [group_centre $group] $::static_tree_reach] -buffer_name $buffer -net_name $buffer
      lappend work [name_driver [lindex $group 0 2] $buffer]
      incr repeaters
    }
  }
  puts "tree: $name, $repeaters repeaters on loads farther than $::static_tree_reach um"

  size_tree $name

  # Check the root and keep the tree from the repairs
  set roots [tree_roots $name]
  set input [[[[ord::get_db_block] findInst [lindex $roots 0]] findITerm A] getNet]
  set loads [llength [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
  if {[llength $roots] != 1 || $loads != 1} {
    error "tree: $name has [llength $roots] roots, and its input net reaches $loads cells"
  }
  keep_tree $name 1
  check_tree $name
}

# Grow each buffer of a tree until its loads meet the slew target. A buffer that misses
# it as the largest cell hands the farther half of its loads, or its one load, to a new
# buffer. Returns the number of new buffers.
proc size_tree {name} {
  set cell [lindex $::static_tree_cells 0]
  set splits [llength [lsearch -all -glob [lmap inst [tree_cells $name] { $inst getName }] ${name}_tree_split_*]]
  set added 0
  for {set round 0} {$round < 4 * [llength $::static_tree_cells]} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {inst worst} [tree_slews $name] {
      if {$worst <= $::static_tree_slew} continue
      set size [lsearch $::static_tree_cells [[$inst getMaster] getName]]
      if {$size < [llength $::static_tree_cells] - 1} {
        replace_cell [$inst getName] [lindex $::static_tree_cells [expr {$size + 1}]]
        incr changed
        continue
      }
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [concat [pin_place $iterm] [list [timing_pin $iterm]]]
        }
      }
      if {![llength $loads]} continue
      set driver [pin_place [$inst findITerm X]]
      if {[llength $loads] == 1} {
        set far $loads
      } else {
        set halves [lsort -real -index 0 [lmap half [split_by_place $loads 2] {
          list [manhattan $driver [group_centre $half]] $half
        }]]
        set far [lindex $halves end 1]
      }
      set place [group_centre $far]
      # A far half of one pin, or a buffer's only pin, would put the new buffer on that pin
      # and leave the long wire as it was, so that the next round splits it again. That
      # buffer goes halfway towards the pin instead, which halves the wire.
      if {[llength $far] == 1} {
        set place [towards $driver $place [expr {[manhattan $driver $place] / 2.0}]]
      }
      set buffer ${name}_tree_split_$splits
      insert_buffer -buffer_cell $cell -load_pins [lmap item $far { lindex $item 2 }] \
        -location $place -buffer_name $buffer -net_name $buffer
      name_driver [lindex $far 0 2] $buffer
      incr splits
      incr added
      incr changed
    }
    if {!$changed} break
  }
  puts "tree: $name, $added buffers split off for slew"
  return $added
}

# Mark a tree's cells, their nets and its input net to be left alone by the repairs and
# the port buffering, or lift the mark. The repairs would otherwise split every leaf of 7
# or 8 pins and sharpen the edges at reset pins beyond Liberty's limits.
proc keep_tree {name keep} {
  set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
  foreach inst [tree_cells $name] {
    $command [$inst getName]
    $command [get_nets -of_objects [get_pins [$inst getName]/X]]
  }
  $command [get_nets -of_objects [get_pins [lindex [tree_roots $name] 0]/A]]
}

# Tree cells whose input net comes from outside the tree
proc tree_roots {name} {
  set roots {}
  foreach inst [tree_cells $name] {
    set from [[$inst findITerm A] getNet]
    set inside 0
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal] && [string match ${name}_tree_* [[$iterm getInst] getName]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend roots [$inst getName]
    }
  }
  return $roots
}

# Build the tree of a static port, rooted beside its pin. The case analysis is lifted,
# since the placement estimate leaves a constant net without wires.
proc build_static_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [port_point $bterm] x y
  set inset [expr {round(2 * $::row_height * $dbu)}]
  set root [list [expr {double(min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)) / $dbu}] \
    [expr {double(min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)) / $dbu}]]
  unset_case_analysis [get_ports $port]
  build_tree $port [$bterm getNet] $root
}

# Build a tree on each net that drives more than reset_tree_pins set or reset pins,
# rooted beside its driver, and return the trees' names
proc build_reset_trees {} {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
        dict incr counts [$iterm getNet]
      }
    }
  }
  set names {}
  foreach {net count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    if {$count <= $::reset_tree_pins} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "tree: [$net getName] drives $count reset pins but has no driving cell"
    }
    set name [expr {[llength $names] ? "reset[expr {[llength $names] + 1}]" : "reset"}]
    puts "tree: $name on [$net getName] from [[$driver getInst] getName], $count reset pins"
    build_tree $name $net [pin_place $driver]
    lappend names $name
  }
  return $names
}

# Distance in microns between two points
proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Check a tree's fanout and slew on the current estimate
proc check_tree {name} {
  set cells [tree_cells $name]
  if {![llength $cells]} {
    error "tree: $name has no cells"
  }
  set slews [tree_slews $name]
  set worst [tcl::mathfunc::max {*}[dict values $slews]]
  set sizes {}
  set failed 0
  dict for {inst value} $slews {
    dict incr sizes [[$inst getMaster] getName]
    set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    if {$value > $::static_tree_slew || $loads > $::static_tree_fanout} {
      puts [format "tree: %s (%s) drives %d pins with %.3f ns of slew" [$inst getName] [[$inst getMaster] getName] $loads $value]
      incr failed
    }
  }
  puts [format "tree: %s %d cells (%s), worst slew %.3f ns" $name [llength $cells] $sizes $worst]
  if {$failed} {
    error "tree: $failed cells of $name over the fanout limit of $::static_tree_fanout or the slew target of $::static_tree_slew ns"
  }
  return $worst
}

# Ports that a clock enters
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Pair each port with its first cell, the one cell on its net. Clock ports, whose
# first cell the tree builder places, pair with "clock", and nets of several cells
# with "shared".
proc port_cells {} {
  set block [ord::get_db_block]
  set clocks [clock_ports]
  set pairs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
    if {[$bterm getName] in $clocks} {
      lappend pairs $bterm clock
    } elseif {[llength $cells] == 1} {
      lappend pairs $bterm [$block findInst [lindex $cells 0]]
    } else {
      lappend pairs $bterm shared
    }
  }
  return $pairs
}

# Farthest cell pin on a port's net, and its distance in microns
proc port_reach {bterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [lmap value [port_point $bterm] { expr {double($value) / $dbu} }]
  set far 0.0
  set cell none
  foreach iterm [[$bterm getNet] getITerms] {
    set distance [manhattan $pin [pin_place $iterm]]
    if {$distance >= $far} {
      set far $distance
      set cell [[$iterm getInst] getName]
    }
  }
  list $far $cell
}

# Worst setup slack of the paths through a cell, taken at the driver of every net that
# it touches, so that a move also answers for the other loads of its input net
proc cell_slack {inst} {
  set worst INF
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set drivers [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [timing_pin $pin] : [continue]} }]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [get_ports [$bterm getName]]
      }
    }
    foreach driver $drivers {
      set slack [get_property $driver slack_max]
      if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Note each port's reach, slack and cell place
proc port_states {pairs} {
  set states {}
  foreach {bterm inst} $pairs {
    lassign [port_reach $bterm] distance cell
    if {$inst in {clock shared}} {
      dict set states [$bterm getName] [list $distance $cell INF {}]
    } else {
      dict set states [$bterm getName] [list $distance $cell [cell_slack $inst] [$inst getLocation]]
    }
  }
  return $states
}

# Put each port's first cell on the free row site nearest its pin, at most a reach away,
# and fix it there. Fixed cells and hard blockages are in the way; the movable cells
# give way at the next legalization. Returns the cells that found no place.
proc place_port_cells {pairs reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]

  # Collect rows and obstacles
  set rows {}
  set taken {}
  set obstacles [lmap inst [$block getInsts] { expr {[$inst isFixed] ? [$inst getBBox] : [continue]} }]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [llength $rows]
    lappend rows [list $index [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    foreach obstacle $obstacles {
      if {[$obstacle yMin] <= [$box yMin] && [$obstacle yMax] > [$box yMin]
          && [$obstacle xMax] > [$box xMin] && [$obstacle xMin] < [$box xMax]} {
        dict lappend taken $index [list [$obstacle xMin] [$obstacle xMax]]
      }
    }
  }

  # Search both ways along each row
  set missed {}
  foreach {bterm inst} $pairs {
    if {$inst in {clock shared}} continue
    lassign [port_point $bterm] pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row index left bottom right site
      set rise [expr {abs($bottom - $pin_y)}]
      if {$rise > $reach || $right - $left < $width} continue
      set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
      set start [expr {$left + $site * round(double($pin_x - $width / 2 - $left) / $site)}]
      set start [expr {min(max($start, $left), $left + $site * (($right - $left - $width) / $site))}]
      foreach direction {1 -1} {
        set x $start
        while {$x >= $left && $x + $width <= $right} {
          set clash {}
          foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set clash $span
              break
            }
          }
          if {$clash eq ""} {
            set distance [expr {abs($x + $width / 2 - $pin_x) + $rise}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
              set best [list $row $x $distance]
            }
            break
          }
          if {$direction > 0} {
            set x [expr {$left + $site * (([lindex $clash 1] - $left + $site - 1) / $site)}]
          } else {
            set x [expr {$left + $site * int(floor(double([lindex $clash 0] - $width - $left) / $site))}]
          }
          if {abs($x - $start) > $reach} break
        }
      }
    }
    if {$best eq ""} {
      lappend missed $inst
      continue
    }
    lassign $best row x
    $inst setOrient [lindex $row 5]
    $inst setLocation $x [lindex $row 2]
    fix_port_cell $inst
    dict lappend taken [lindex $row 0] [list $x [expr {$x + $width}]]
  }
  return $missed
}

# Fix a port cell where it stands, and mark it for the release. A hold cell that goes in
# later between the pin and the port cell takes it off the port's net.
proc fix_port_cell {inst} {
  $inst setPlacementStatus FIRM
  if {[odb::dbBoolProperty_find $inst port_cell] eq "NULL"} {
    odb::dbBoolProperty_create $inst port_cell 1
  }
}

# Release the fixed port cells
proc release_port_cells {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [odb::dbBoolProperty_find $inst port_cell] ne "NULL"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  return $released
}

# Write and count the port nets longer than the reach, for one or more states
proc report_port_nets {file stage states} {
  set labels [dict keys $states]
  set first [dict get $states [lindex $labels 0]]
  set channel [open $file w]
  puts $channel "# $stage: distance from each port's pin to the farthest cell pin on its net, in um, and the worst setup slack through its first cell in ns"
  set header [list port kind]
  foreach label $labels {
    lappend header ${label}_um ${label}_slack ${label}_cell
  }
  puts $channel [join $header "  "]
  set clocks [clock_ports]
  set counts {}
  foreach port [lsort -dictionary [dict keys $first]] {
    set kind [expr {$port in $clocks ? "clock" : "signal"}]
    set row [list $port $kind]
    foreach label $labels {
      lassign [dict get $states $label $port] distance cell slack
      lappend row [format %.1f $distance] [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}] $cell
      dict incr counts "$label $kind total"
      if {$distance > $::port_cell_reach} {
        dict incr counts "$label $kind far"
      }
    }
    puts $channel [join $row "  "]
  }
  foreach label $labels {
    foreach kind {signal clock} {
      set far [expr {[dict exists $counts "$label $kind far"] ? [dict get $counts "$label $kind far"] : 0}]
      set total [expr {[dict exists $counts "$label $kind total"] ? [dict get $counts "$label $kind total"] : 0}]
      set line "$stage: $label, $far of $total $kind port nets longer than [format %g $::port_cell_reach] um"
      puts $channel "# $line"
      puts $line
    }
  }
  close $channel
}

# Read every slew, load and fanout violation into a list of {kind pin net limit value},
# through a report that must account for each violation that timing counts
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $file
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kinds {{max slew} slew {max capacitance} load {max fanout} fanout}
  set kind ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*$|^-+$|^Pin\s} $line]} continue
    if {[dict exists $kinds $line]} {
      set kind [dict get $kinds $line]
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> name limit value]} {
      set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      lappend found [list $kind $name [get_full_name [get_nets -of_objects $pin]] $limit $value]
    } else {
      error "limits: no sense in line \"$line\" of $file"
    }
  }
  if {[llength $found] != $expected} {
    error "limits: $file lists [llength $found] violations, timing counts $expected"
  }
  return $found
}
