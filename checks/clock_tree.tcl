# Clock tree check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Budgets at the slow corner
set insertion_limits {clk_core 3.0}
set skew_limit 0.6
# Leaves as large as the tree was asked to build
set leaf_limit $cts_leaf_size
set fanout_limit 8
set west_strip_x 250.0
# Largest distance of a bank's capture flops from the declared read capture offset
set capture_offset_tolerance 0.1

# Read the stage named by CHECK_STAGE, the final layout by default
set stage final
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set database $build/$stage/lbuf.odb
set failures {}
proc verdict {name ok detail} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}
if {![file exists $database]} {
  verdict database 0 "$database is missing"
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: reading $database"
read_views
read_db $database

# Time with the built tree: port budgets follow it, and every clock is propagated
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]

# Time the layout's own wires
puts "clock_tree: parasitics [stage_parasitics $build/$stage/reports]"

# Collect the sinks of each clock: register and SRAM clock pins, with their active
# edge. Clock gates are part of the tree, not sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {!$gate} {
        lappend sinks [list $pin $edge]
      }
    }
  }
  return $sinks
}

# Name the floorplan region of a cell: the north band, the west strip or elsewhere
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Start the north band at the top of the SRAM columns
set north_band_y 0.0
foreach inst [sram_instances] {
  set north_band_y [expr {max($north_band_y, double([[$inst getBBox] yMax]) / $dbu - $core_y)}]
}
proc region_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu - $::core_x}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu - $::core_y}]
  if {$y > $::north_band_y} {
    return north
  }
  if {$x < $::west_strip_x} {
    return west
  }
  return other
}

# Measure insertion and skew of each domain. Insertion is the latest late arrival,
# derates included; skew is the spread of the arrivals midway between early and late,
# which cancels the symmetric derates.
foreach clock {clk_core clk_fill clk_reg} {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    verdict "$clock sinks" 0 "no register clock pin found"
    continue
  }
  set latest -1e9
  set latest_pin ""
  set middles {}
  set srams {}
  set read_arrivals {}
  set unmeasured 0
  foreach sink $sinks {
    lassign $sink pin edge
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      incr unmeasured
      continue
    }
    set middle [expr {($early + $late) / 2}]
    lappend middles [list $middle [get_full_name $pin]]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {[get_property [$pin instance] ref_name] eq $::sram_master} {
      lappend srams $middle
    }
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.(capture|u_sram\.u_macro/A_CLK)} [get_full_name $pin] -> bank kind]} {
      dict lappend read_arrivals $bank [list $kind $middle]
    }
  }
  if {$unmeasured} {
    verdict "$clock arrivals" 0 "$unmeasured of [llength $sinks] sinks have no clock arrival"
  }
  if {![llength $middles]} continue
  set middles [lsort -real -index 0 $middles]
  lassign [lindex $middles 0] earliest earliest_pin
  lassign [lindex $middles end] last last_pin
  set skew [expr {$last - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $middles { lindex $entry 0 }]] / [llength $middles]}]
  puts [format "clock_tree: %s %d sinks, arrival %.3f to %.3f ns (mean %.3f), from %s to %s" \
    $clock [llength $middles] $earliest $last $mean $earliest_pin $last_pin]
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    verdict "$clock insertion" [expr {$latest <= $limit}] [format "%.3f ns at %s, limit %.1f" $latest $latest_pin $limit]
  } else {
    puts [format "clock_tree: %s insertion %.3f ns at %s" $clock $latest $latest_pin]
  }
  verdict "$clock skew" [expr {$skew <= $skew_limit}] [format "%.3f ns, limit %.1f" $skew $skew_limit]
  if {$clock eq "clk_core"} {
    if {[llength $srams] != 10} {
      verdict "clk_core SRAM clock pins" 0 "[llength $srams] of 10 measured"
    } else {
      set sram_mean [expr {[tcl::mathop::+ {*}$srams] / 10}]
      verdict "clk_core SRAM clock pins" 1 [format "10 measured, %.3f to %.3f ns, mean %.3f against the registers' %.3f" \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] $sram_mean $mean]
    }
  }

  # Hold each bank's capture flops to the declared read capture offset after its SRAM
  # clock pin. The skew above counts the offset; the spread without it is reported.
  if {$clock eq "clk_core" && [info exists ::read_capture_offset]} {
    set offsets {}
    set flat {}
    foreach entry $middles {
      lassign $entry middle name
      if {[regexp {^g_bank\[\d+\]\.u_bank\.capture} $name]} {
        set middle [expr {$middle - $::read_capture_offset}]
      }
      lappend flat $middle
    }
    for {set bank 0} {$bank < 10} {incr bank} {
      set sram ""
      set captures {}
      if {[dict exists $read_arrivals $bank]} {
        foreach entry [dict get $read_arrivals $bank] {
          lassign $entry kind middle
          if {$kind eq "capture"} {
            lappend captures $middle
          } else {
            set sram $middle
          }
        }
      }
      if {$sram eq "" || [llength $captures] != 64} {
        verdict "clk_core read capture bank $bank" 0 "SRAM clock pin [expr {$sram eq "" ? "missing" : "found"}], [llength $captures] of 64 capture flops measured"
        continue
      }
      lappend offsets [expr {[tcl::mathop::+ {*}$captures] / 64.0 - $sram}]
    }
    if {[llength $offsets] == 10} {
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      verdict "clk_core read capture offset" \
        [expr {$low >= $::read_capture_offset - $capture_offset_tolerance && $high <= $::read_capture_offset + $capture_offset_tolerance}] \
        [format "capture flops %.3f to %.3f ns after their SRAM clock pin by bank, declared %.3f +- %.1f" \
          $low $high $::read_capture_offset $capture_offset_tolerance]
    }
    puts [format "clock_tree: clk_core skew %.3f ns with the read capture offset, %.3f ns without it" \
      $skew [expr {[tcl::mathfunc::max {*}$flat] - [tcl::mathfunc::min {*}$flat]}]]
  }
}

# Count the sinks that each leaf drives: a tree cell or clock gate whose output reaches
# a register or SRAM clock pin. Leaves in the north band and the west strip keep room
# for one more flop.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$driver_pin eq "" || ![sta::is_clock $driver_pin]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set inst [$driver getInst]
  dict lappend leaves [region_of $inst] [list [expr {[llength [$net getITerms]] - 1}] [$inst getName] [[$inst getMaster] getName]]
}
foreach region {north west other} {
  if {![dict exists $leaves $region]} {
    verdict "leaves $region" [expr {$region eq "other"}] "no leaf found"
    continue
  }
  set found [lsort -integer -index 0 [dict get $leaves $region]]
  set histogram {}
  foreach leaf $found {
    dict incr histogram [lindex $leaf 0]
  }
  lassign [lindex $found end] largest name master
  set detail "[llength $found] leaves, largest fanout $largest ($name, $master), fanouts [lsort -integer -stride 2 -index 0 $histogram]"
  if {$region eq "other"} {
    puts "clock_tree: leaves elsewhere: $detail"
  } else {
    verdict "leaves $region" [expr {$largest <= $leaf_limit}] "$detail, limit $leaf_limit"
  }
}

# Hold every clock net to Liberty's fanout limit, which binds the tree as well
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $fanout_limit} {
    lappend crowded "[$net getName] ($loads)"
  }
}
verdict "clock net fanout" [expr {![llength $crowded]}] \
  [expr {[llength $crowded] ? "[llength $crowded] nets over $fanout_limit: [lrange $crowded 0 4]" : "every clock net drives $fanout_limit pins at most"}]

# Verdict
if {[llength $failures]} {
  puts "clock_tree: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock_tree: PASS"
