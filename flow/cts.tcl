# lbuf clock tree

source flow/settings.tcl
source flow/common.tcl
source $tool_options
set_thread_count $threads

# Read the placement at both corners, with the north port targets
read_corner_views
read_db $build/place/lbuf.odb
read_constraints
set_dont_use $dont_use_place
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the root clock gates by name. Clock gates that synthesis infers for registers on
# the free-running branch hang on the port's net as well.
set root_gates {}
foreach name $root_gate_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_gate_master} {
    error "cts: no root clock gate $name"
  }
  if {[[$inst findITerm CLK] getNet] ne [[$block findBTerm clk_core] getNet]} {
    error "cts: root clock gate $name is not on clk_core's port"
  }
  lappend root_gates $inst
}
puts "cts: root clock gates [lmap inst $root_gates { $inst getName }]"

# Move the root gates beside the clock pin, so that the tree reaches them through few
# cells and each gate shuts off its whole branch
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set spacing [expr {round(12.0 * $dbu)}]
set depth [expr {round($root_gate_depth * $dbu)}]
foreach inst $root_gates offset {-1 0 1} {
  $inst setLocation [expr {$pin_x + $offset * $spacing}] [expr {$pin_y - $depth}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $root_gates {
  lassign [$inst getLocation] x y
  puts [format "cts: root gate %s at (%.1f %.1f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Build the three trees. Clock gates below the roots are balanced as part of them,
# and the SRAM clock pins are sinks like the flops.
file mkdir $build/cts/reports
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_leaf_size -apply_ndr $cts_ndr {*}$cts_tool_options
report_cts -out_file $build/cts/reports/cts.rpt

# Count the tree cells between the port and each root gate
proc tree_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0 && $depth < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return $depth
}
foreach inst $root_gates {
  puts "cts: root gate [$inst getName] behind [tree_depth $inst] tree cells"
}

# Give the clock gates a buffer of their own where the tree left more pins on a clock net
# than Liberty's fanout limit allows; the tree builder can leave the gates of a small
# domain on its port
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
      lappend gates [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$loads <= $clock_fanout_limit || [llength $gates] < 2} continue
  insert_buffer -buffer_cell $gate_buffer_cell -load_pins $gates -buffer_name clkbuf_gates -net_name clk_gates
  puts "cts: [$net getName] drove $loads pins; its [llength $gates] clock gates now hang on a buffer of their own"
}

# Give each bank behind a clock gate from synthesis leaves of its own. The kit's only
# gate drives like a buf_1, so past a few flip-flops its net misses the clock slew limit.
if {[info exists gated_leaf_size]} {
  set gated_leaves 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master || [string match $rtl_gate_pattern [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if {[llength $sinks] <= $gated_direct_limit} continue
    set count [expr {([llength $sinks] + $gated_leaf_size - 1) / $gated_leaf_size}]
    set size [expr {([llength $sinks] + $count - 1) / $count}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set leaf [lrange $sinks $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $leaf { lindex $sink 0 }]] / [llength $leaf] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $leaf { lindex $sink 1 }]] / [llength $leaf] / double($dbu)}]
      insert_buffer -buffer_cell $gated_leaf_cell -load_pins [lmap sink $leaf { lindex $sink 2 }] \
        -location [list $x $y] -buffer_name gated_clock -net_name gated_clock
      incr gated_leaves
    }
  }
  foreach net [$block getNets] {
    if {[string match gated_clock* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "cts: $gated_leaves leaf buffers below the clock gates from synthesis"
}

# Hang each SRAM clock pin behind enough clock buffers to meet the registers' mean
# arrival. The tree builder clocks the SRAMs up to 0.35 ns early in gate_bank's branch,
# where the capture flops sit one leaf gate deeper.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The arrival is taken midway between the early edge at the fast corner and the late
# edge at the slow corner, which both corners rank alike
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in [list $sram_master $clock_gate_master]} continue
  lappend arrivals [clock_arrival $pin]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_clock_cells 0
foreach inst [sram_instances] {
  set pin [get_pins [$inst getName]/A_CLK]
  set before [clock_arrival $pin]
  set step $sram_clock_step
  for {set count 0} {$count < $sram_clock_limit} {incr count} {
    set arrival [clock_arrival $pin]
    if {$arrival + $step / 2 >= $target} break
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $sram_clock_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 6.0}]] \
      -buffer_name sram_clock -net_name sram_clock
    estimate_parasitics -placement
    set step [expr {[clock_arrival $pin] - $arrival}]
    incr sram_clock_cells
  }
  puts [format "cts: %s clock %.3f to %.3f ns with %d buffers, registers' mean %.3f" \
    [$inst getName] $before [clock_arrival $pin] $count $target]
}
puts "cts: $sram_clock_cells clock buffers at the SRAM clock pins"
detailed_placement

# Clock each bank's capture flops later than its SRAM clock pin, on buffers between the
# bank's capture gate and the leaves below it. The leaves keep Liberty's fanout limit,
# which the 65 pins of a bank could not share with the SRAM's own leaf.
if {[info exists read_capture_offset]} {
  # Take the late arrival at the slow corner, where the read is timed
  proc late_arrival {pin} {
    get_property $pin arrival_max_rise
  }
  proc capture_clock_pins {bank} {
    set pins {}
    foreach inst [$::block getInsts] {
      if {[string first "$bank.capture" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
    return $pins
  }
  proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / [llength $pins]}
  }
  estimate_parasitics -placement
  set capture_clock_cells 0
  set chain {}
  foreach inst [sram_instances] {
    set bank [string range [$inst getName] 0 end-[string length .u_sram.u_macro]]
    set gate [$block findInst $bank.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
      error "cts: no capture gate $bank.u_capture_gate.u_cell"
    }
    set pins [capture_clock_pins $bank]
    if {[llength $pins] != 64} {
      error "cts: found [llength $pins] capture flops in $bank, expected 64"
    }
    set sram_pin [get_pins [$inst getName]/A_CLK]
    set before [expr {[mean_arrival $pins] - [late_arrival $sram_pin]}]
    set step $read_capture_step
    for {set count 0} {$count < $read_capture_limit} {incr count} {
      set offset [expr {[mean_arrival $pins] - [late_arrival $sram_pin]}]
      if {$offset + $step / 2 >= $read_capture_offset} break
      set output ""
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell $read_capture_cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name capture_clock -net_name capture_clock
      estimate_parasitics -placement
      set step [expr {[mean_arrival $pins] - [late_arrival $sram_pin] - $offset}]
      incr capture_clock_cells
      # The new buffer is now the gate's only load
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
          lappend chain [$iterm getInst]
        }
      }
    }
    set whole [expr {[mean_arrival $pins] - [late_arrival $sram_pin]}]
    set trim ""
    if {[info exists read_capture_trim_cells] && $count > 0} {
      # Try each drive strength on each buffer of the chain, one buffer at a time, and keep
      # the one change that brings the bank closest to the offset
      set best [list [expr {abs($whole - $read_capture_offset)}] "" ""]
      foreach buffer $chain {
        set master [$buffer getMaster]
        foreach name $read_capture_trim_cells {
          if {$name eq [$master getName]} continue
          $buffer swapMaster [[ord::get_db] findMaster $name]
          estimate_parasitics -placement
          set error [expr {abs([mean_arrival $pins] - [late_arrival $sram_pin] - $read_capture_offset)}]
          if {$error < [lindex $best 0]} {
            set best [list $error $buffer $name]
          }
        }
        $buffer swapMaster $master
      }
      if {[lindex $best 1] ne ""} {
        lassign $best error buffer name
        $buffer swapMaster [[ord::get_db] findMaster $name]
        set trim ", [$buffer getName] as $name"
      }
      estimate_parasitics -placement
    }
    set chain {}
    puts [format "cts: %s capture flops %+.3f to %+.3f ns after the SRAM clock pin with %d buffers%s (%+.3f ns before), %.3f ns declared" \
      $bank $before [expr {[mean_arrival $pins] - [late_arrival $sram_pin]}] $count $trim $whole $read_capture_offset]
  }
  puts "cts: $capture_clock_cells clock buffers below the capture gates"
  detailed_placement
}

# Time with the tree. The port budgets count from the registers' mean clock arrival,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/cts/reports
report_stage $reports tree
report_clock_skew > $reports/tree.skew.rpt
report_clock_latency > $reports/tree.latency.rpt

# Trace a pin back through buffers and inverters to the net of the cell that drives it
proc trunk_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp $::trunk_cells [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Worst hold slack over both corners at a list of pins
proc worst_hold {pins} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count [llength $pins] -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Delay the write data on its trunk, before it splits to the ten banks, so that one
# delay cell serves all ten SRAM data pins of a bit. The delay drives the buffers toward
# the SRAMs, not the register's own feedback or the next scan flop.
set srams [sram_instances]
set trunk_delays 0
for {set bit 0} {$bit < 64} {incr bit} {
  set pins [lmap inst $srams { get_pins "[$inst getName]/A_DIN\[$bit\]" }]
  set net [trunk_net [[lindex $srams 0] findITerm "A_DIN\[$bit\]"]]
  for {set step 0} {$step < $trunk_delay_limit} {incr step} {
    set slack [worst_hold $pins]
    if {$slack >= $sram_hold_margin} break
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp $::trunk_cells [[[$iterm getInst] getMaster] getName]] || [[$iterm getInst] isBlock]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $trunk_delay_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name write_data_hold_$bit -net_name write_data_hold_$bit
    set net [trunk_net [[lindex $srams 0] findITerm "A_DIN\[$bit\]"]]
    incr trunk_delays
  }
  puts [format "cts: write data bit %d, %d trunk delay cells, hold slack %.3f ns" $bit $step [worst_hold $pins]]
}
puts "cts: $trunk_delays delay cells on the write data trunk"

# Delay each bank's address and enables after its multiplexer, right at the SRAM pin
set pin_delays 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp $sram_control_pins $name] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$name]
    for {set step 0} {$step < $pin_delay_limit} {incr step} {
      if {[worst_hold [list $pin]] >= $sram_hold_margin} break
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $pin_delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_hold -net_name sram_hold
      incr pin_delays
    }
  }
}
puts "cts: $pin_delays delay cells at SRAM address and enable pins"

# Repair setup at the slow corner, then hold at both corners with a margin. Setup
# repair keeps the buffers that are there: taking one out has left its driver with more
# pins than Liberty's fanout limit.
repair_timing -setup -skip_buffer_removal

# Give setup slack beyond a margin back as smaller cells, where a revision asks for it
if {[info exists power_recovery_margin]} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Legalize the new cells
detailed_placement
check_placement -verbose

# Sort the hold cells by where they stand: on the write data trunk, at the SRAM pins
# after the multiplexers, or wherever hold repair put them, by what they drive
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match write_data_hold* $name]} {
    dict incr places write_data_trunk
    continue
  }
  if {[string match sram_hold* $name]} {
    dict incr places sram_pin
    continue
  }
  if {![string match hold* $name]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set place register
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] isBlock]} {
      set place sram_pin
    } elseif {[[$iterm getMTerm] getName] eq "SCD" && $place eq "register"} {
      set place scan
    }
  }
  dict incr places $place
}
set channel [open $reports/cts.hold_cells.rpt w]
dict for {place count} $places {
  puts $channel "$place $count"
  puts "cts: $count hold cells on $place paths"
}
close $channel

# Report against the targets, then against the sign-off budgets
estimate_parasitics -placement
report_stage $reports cts
report_north $reports cts targets
report_checks -path_delay min -group_path_count 5 -scenes fast > $reports/cts.hold_fast.rpt
read_constraints 0
estimate_parasitics -placement
report_north $reports cts base
save_stage $build/cts lbuf
