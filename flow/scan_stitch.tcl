# lbuf scan chains

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the scan netlist and give it a first placement, by wire length alone, for the chain order
read_views
read_db $build/scan/swap.odb
read_constraints
global_placement -density $place_density
set block [ord::get_db_block]

# Follow a clock pin back to its port through buffers, inverters and clock gates.
# Returns the port and whether the edge is inverted.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_1 $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Sort the scan flops by clock domain and edge
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan: the clock of [$inst getName] comes from no clock port"
  }
  lassign $source clock inverted
  if {![dict exists $scan_chains $clock]} {
    error "scan: [$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend flops $clock [list $inst $inverted]
}

# A flop whose only reader is the data pin of another flop, or whose data comes from
# another domain, may be a synchronizer's first stage and must not end a chain
proc first_stage {inst clock domains} {
  set readers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {[llength $readers] == 1 && [llength [$net getBTerms]] == 0} {
    set reader [lindex $readers 0]
    if {[[$reader getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$reader getInst] getMaster] getName]]} {
      return 1
    }
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $domains [$driver getName]] && [dict get $domains [$driver getName]] ne $clock} {
      return 1
    }
  }
  return 0
}
set domains {}
dict for {clock members} $flops {
  foreach member $members {
    dict set domains [[lindex $member 0] getName] $clock
  }
}

# Order the flops of a domain along bands that run west to east and back again from
# the south edge, with falling-edge flops first so that no chain passes from a rising
# edge to a falling one, and cut the order into the domain's chains
set band 40.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lengths {}
dict for {clock chains} $scan_chains {
  set keyed {}
  foreach member [dict get $flops $clock] {
    lassign $member inst inverted
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {!$inverted}] $row $along [$inst getName] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]]] { lindex $entry 4 }]
  set falling [llength [lsearch -all -index 0 $keyed 0]]
  if {$falling} {
    puts "scan: $falling falling-edge flops of $clock lead their chains"
  }
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # Move the nearest flop that is no first stage to the end of the chain
    for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
      if {![first_stage [lindex $chain $end] $clock $domains]} break
    }
    if {$end < 0} {
      error "scan: chain [lindex $chains $index] holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    # Stitch scan_in through the flops to scan_out
    set number [lindex $chains $index]
    set input [$block findBTerm "scan_in\[$number\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$number\]"]
      $input connect $net
    }
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$number\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    dict set lengths $number [list $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# Report the chains
dict for {number entry} [lsort -stride 2 -integer -index 0 $lengths] {
  puts [format "scan: chain %d on %s, %d flops, from %s to %s" $number {*}$entry]
}
file mkdir $build/scan
set channel [open $build/scan/chains.rpt w]
dict for {number entry} [lsort -stride 2 -integer -index 0 $lengths] {
  puts $channel [format "%d %s %d %s %s" $number {*}$entry]
}
close $channel

save_stage $build/scan stitch
