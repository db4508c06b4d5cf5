# lbuf metal fix: netlist edit

source flow/settings.tcl
source flow/common.tcl
source flow/wires.tcl
set_thread_count $threads

# Read the routed base, which holds the spare islands
read_views
read_db $build/final/lbuf.odb
read_constraints 0
set block [ord::get_db_block]
set mfix $build/mfix
file mkdir $mfix

# Find a cell by name, and the net on one of its pins
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "mfix: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "mfix: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers that the interlock reads, and the flip-flop whose clear it gates
set pending [cell {u_regs.cut_pending$_DFF_PP0_}]
set sources [dict create \
  request [cell {u_regs.u_request_sync.second_stage$_DFF_P_}] \
  done [cell {u_regs.done$_DFF_P_}] \
  write [cell {u_regs.held_write$_DFFE_PP_}] \
  select [cell {u_regs.held_select[6]$_DFFE_PP_}] \
  pending $pending]

# The pending bit's next state is an AND-OR of the bit, the clear's NAND and the report.
# Stop unless the routed base still has that structure. The AND's two inputs are alike,
# so the bit may be on either.
set next_driver ""
foreach iterm [[pin_net $pending D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_driver [$iterm getInst]
  }
}
if {$next_driver eq "" || ![string match sg13g2_a21o_* [[$next_driver getMaster] getName]]} {
  error "mfix: the next state of cut_pending does not come from an a21o cell"
}
set clear_pin ""
foreach {pin other} {A1 A2 A2 A1} {
  if {[pin_net $next_driver $pin] eq [pin_net $pending Q]} {
    set clear_pin $other
  }
}
if {$clear_pin eq ""} {
  error "mfix: neither A1 nor A2 of [$next_driver getName] is the pending bit"
}
set clear_n [pin_net $next_driver $clear_pin]
set report [pin_net $next_driver B1]
puts "mfix: next state by [$next_driver getName], clear [$clear_n getName], report [$report getName]"

# Count a net's wire shapes on Metal4 and above
proc upper_wires {net} {
  set count 0
  foreach shape [wire_shapes $net] {
    if {[shape_layer $shape] in {Metal4 Metal5 TopMetal1}} {
      incr count
    }
  }
  return $count
}

# Pin boxes of cells, signal pins alone
proc pin_boxes {insts} {
  set boxes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a net's Metal2 wires or first vias cover one of the boxes
proc covers {net boxes} {
  foreach shape [wire_shapes $net] {
    if {[shape_layer $shape] ni {Metal2}} continue
    if {[lindex $shape 0] eq "via"} {
      set box [[lindex $shape 1] getBBox]
      set xmin [expr {[lindex $shape 2] + [$box xMin]}]
      set ymin [expr {[lindex $shape 3] + [$box yMin]}]
      set xmax [expr {[lindex $shape 2] + [$box xMax]}]
      set ymax [expr {[lindex $shape 3] + [$box yMax]}]
    } else {
      lassign [lrange $shape 2 end] xmin ymin xmax ymax
    }
    foreach pin $boxes {
      lassign $pin px1 py1 px2 py2
      if {$xmin < $px2 && $xmax > $px1 && $ymin < $py2 && $ymax > $py1} {
        return 1
      }
    }
  }
  return 0
}

# The spares that the fix takes, by master and count, in the order in which it takes them
set needs {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_nor2_1 2 sg13g2_nand2_1 2 sg13g2_inv_1 3
  sg13g2_o21ai_1 1 sg13g2_a21oi_1 1}

# Take the island nearest to the cells that the fix connects whose cells for the fix lie
# under no net with wires above Metal3. Such a net would have to be routed again whole
# to free the pins, which the fix must not do, since it keeps Metal4 and above.
set anchor_x 0
set anchor_y 0
set anchors [concat [dict values $sources] [list $next_driver]]
foreach inst $anchors {
  lassign [centre $inst] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor [list [expr {$anchor_x / [llength $anchors]}] [expr {$anchor_y / [llength $anchors]}]]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
set reaches {}
foreach island [dict keys $islands] {
  set members [dict get $islands $island]
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  lappend reaches [list [distance $anchor [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]] $island]
}
if {![llength $reaches]} {
  error "mfix: the layout holds no spare island"
}
set upper_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [upper_wires $net]} {
    lappend upper_nets $net
  }
}
set chosen ""
foreach entry [lsort -integer -index 0 $reaches] {
  lassign $entry reach island
  set picked {}
  foreach {master count} $needs {
    set of [lsearch -all -inline -exact -index 1 [lmap inst [dict get $islands $island] {
      list $inst [[$inst getMaster] getName] }] $master]
    if {[llength $of] < $count} {
      set picked {}
      break
    }
    foreach pair [lrange $of 0 $count-1] {
      lappend picked [lindex $pair 0]
    }
  }
  if {![llength $picked]} {
    puts "mfix: island $island passed over: it lacks a cell of the fix"
    continue
  }
  set boxes [pin_boxes $picked]
  set blocking [lmap net $upper_nets { expr {[covers $net $boxes] ? [$net getName] : [continue]} }]
  if {[llength $blocking]} {
    puts "mfix: island $island passed over, [format %.1f [expr {$reach / 1000.0}]] um away: its cells for the fix lie under $blocking, with wires above Metal3"
    continue
  }
  set chosen $island
  set best $reach
  break
}
if {$chosen eq ""} {
  error "mfix: no spare island has the fix's cells clear of wires above Metal3"
}
puts "mfix: island $chosen, [format %.1f [expr {$best / 1000.0}]] um from the cells it joins"

# Hand out the island's cells by master. A spare gate is released from dont_touch while it
# is rewired, and kept from the resizer again after.
set used {}
set free [dict create]
foreach inst [dict get $islands $chosen] {
  dict lappend free [[$inst getMaster] getName] $inst
}
proc take {master} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "mfix: the island has no free $master"
  }
  set list [dict get $free $master]
  dict set free $master [lrange $list 1 end]
  set inst [lindex $list 0]
  lappend ::used $inst
  $inst setDoNotTouch 0
  return $inst
}

# A net that loses a pin, and a new net, is routed again as a whole, and so is a net that
# only gains pins and has no wire above Metal3. A net with wires above Metal3 that only
# gains pins keeps its wires, and gets a branch from its pin nearest to the new ones. A
# branch from a load pin has no diffusion on its own layers until the upper metals join
# it, and its splice beside the old via at that pin can leave a notch, so a branch net
# that broke the antenna rule or a rule of the router's checker in the stage's first
# pass, listed in driver_nets.txt, takes its branch from its driver's pin in the second.
set driver_nets {}
if {[file exists $mfix/driver_nets.txt]} {
  set channel [open $mfix/driver_nets.txt]
  set driver_nets [split [string trim [read $channel]]]
  close $channel
}
set touched [dict create]
set gained [dict create]
set branch_pins [dict create]
proc join_pin {inst pin net} {
  global touched gained branch_pins
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    dict set touched [$old getName] whole
  }
  set name [$net getName]
  if {![dict exists $touched $name] && [upper_wires $net]} {
    set nearest ""
    foreach other [$net getITerms] {
      set reach [distance [centre $inst] [centre [$other getInst]]]
      if {$nearest eq "" || $reach < $nearest} {
        set nearest $reach
        dict set branch_pins $name "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {$name in $::driver_nets} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict set branch_pins $name "[[$other getInst] getName]/[[$other getMTerm] getName]"
          puts "mfix: $name takes its branch from its driver's pin [dict get $branch_pins $name]"
        }
      }
    }
    dict set touched $name branch
  } elseif {![dict exists $touched $name]} {
    dict set touched $name whole
  }
  dict lappend gained $name "[$inst getName]/$pin"
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] mfix_$name]
  $net setSigType SIGNAL
  return $net
}

# Build the interlock from the island's gates. read is request, the core's synchronized
# reset released, not done, not write, the select of FRAME_CUT and the pending bit, as
# the register port serves an access only out of the core reset; the flag's next state is
# (flag or read) and not report; the clear acts only while the flag is set. The
# multiplexer, with A0 left on its tie-low, gives request and reset.
set flag [take sg13g2_sdfrbpq_1]
set request_live [take sg13g2_mux2_1]
set idle_read [take sg13g2_nor2_1]
set select_request [take sg13g2_nand2_1]
set read_pending [take sg13g2_nand2_1]
set flag_n [take sg13g2_inv_1]
set flag_or_read [take sg13g2_o21ai_1]
set hold_n [take sg13g2_inv_1]
set flag_next [take sg13g2_nor2_1]
set clear [take sg13g2_inv_1]
set clear_gated_n [take sg13g2_a21oi_1]

set net_request_live [new_net request_live]
set net_idle_read [new_net idle_read]
set net_select_request [new_net select_request]
set net_read_n [new_net read_n]
set net_flag [new_net cut_seen]
set net_flag_n [new_net cut_seen_n]
set net_flag_or_read [new_net flag_or_read]
set net_hold_n [new_net hold_n]
set net_flag_next [new_net flag_next]
set net_clear [new_net clear]
set net_clear_gated_n [new_net clear_gated_n]

join_pin $idle_read A [pin_net [dict get $sources done] Q]
join_pin $idle_read B [pin_net [dict get $sources write] Q]
join_pin $idle_read Y $net_idle_read
join_pin $request_live A1 [pin_net [dict get $sources request] Q]
join_pin $request_live X $net_request_live
join_pin $select_request A $net_request_live
join_pin $select_request B [pin_net [dict get $sources select] Q]
join_pin $select_request Y $net_select_request
join_pin $read_pending A $net_idle_read
join_pin $read_pending B [pin_net $pending Q]
join_pin $read_pending Y $net_read_n
join_pin $flag_n A $net_flag
join_pin $flag_n Y $net_flag_n
join_pin $flag_or_read A1 $net_select_request
join_pin $flag_or_read A2 $net_read_n
join_pin $flag_or_read B1 $net_flag_n
join_pin $flag_or_read Y $net_flag_or_read
join_pin $hold_n A $net_flag_or_read
join_pin $hold_n Y $net_hold_n
join_pin $flag_next A $net_hold_n
join_pin $flag_next B $report
join_pin $flag_next Y $net_flag_next

# The clear's NAND now feeds an inverter, and the pending bit sees the clear only while
# the flag is set. B1 of the AOI stays on its tie cell, so it acts as a NAND.
join_pin $clear A $clear_n
join_pin $clear Y $net_clear
join_pin $clear_gated_n A1 $net_clear
join_pin $clear_gated_n A2 $net_flag
join_pin $clear_gated_n Y $net_clear_gated_n
join_pin $next_driver $clear_pin $net_clear_gated_n

# Follow a net back through buffers to the net that its tree starts from
proc tree_root {net} {
  for {set depth 0} {$depth < 512} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "mfix: no root above [$net getName]"
}

# Pick the net of the same tree as the template's with fewer than limit pins, nearest to
# a cell, preferring nets without wires above Metal3. With leaf set, only a net that
# clocks a flip-flop is taken, so that a clock joins a leaf and not a net of the tree
# above the leaves.
proc tree_net {template near limit {leaf 0}} {
  set root [tree_root $template]
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getITerms]] - 1 >= $limit} continue
    if {$leaf && ![llength [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]]} continue
    if {[tree_root $net] ne $root} continue
    set reach ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set length [distance $near [centre [$iterm getInst]]]
      if {$reach eq "" || $length < $reach} {
        set reach $length
      }
    }
    if {$reach eq ""} continue
    if {[upper_wires $net]} {
      set reach [expr {$reach + 1000000}]
    }
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "mfix: no net of the tree of [$template getName] has room"
  }
  return $chosen
}

# The flag: data, clock and reset as the pending bit's, on leaf and reset nets of the
# same trees with room for one more pin. The clock leaf stays within the tree's leaf size
# with the flag, so that it keeps the room for one more flop that every leaf keeps.
set flag_place [centre $flag]
join_pin $flag D $net_flag_next
join_pin $flag Q $net_flag
join_pin $flag CLK [tree_net [pin_net $pending CLK] $flag_place $cts_leaf_size 1]
join_pin $flag RESET_B [tree_net [pin_net $pending RESET_B] $flag_place $clock_fanout_limit]

# The request's multiplexer selects on a net of the same reset tree, nearest to it
join_pin $request_live S [tree_net [pin_net $pending RESET_B] [centre $request_live] $clock_fanout_limit]

# Scan: the flag goes into a chain of its clock domain, ahead of a nearby scan flop. The
# scan input net of that flop loses its pin and is routed again whole, so it should be
# short, have no other pin and no wire above Metal3, which the fix must not change.
set pending_root [tree_root [pin_net $pending CLK]]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [tree_root $clock] ne $pending_root} continue
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL"} continue
  set cost [expr {[distance $flag_place [centre $inst]] + 50000 * ([llength [$scan_in getITerms]] - 2)}]
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isOutputSignal]} {
      set cost [expr {$cost + [distance $flag_place [centre [$iterm getInst]]]}]
    }
  }
  lappend candidates [list $cost $inst $scan_in]
}
set successor ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate cost inst scan_in
  if {[upper_wires $scan_in] == 0} {
    set successor $inst
    break
  }
}
if {$successor eq ""} {
  error "mfix: no scan flop of the pending bit's clock whose scan input stays below Metal4"
}
puts "mfix: the flag joins the chain ahead of [$successor getName]"
join_pin $flag SCE [tree_net [pin_net $successor SCE] $flag_place $clock_fanout_limit]
join_pin $flag SCD [pin_net $successor SCD]
join_pin $successor SCD $net_flag

# Route again the nets whose Metal2 wires or first vias cover a pin that the fix joins,
# since the router finds no access to such a pin while they are held
set covered {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $touched [$net getName]] && [dict get $touched [$net getName]] eq "whole")} continue
  if {[covers $net $covered]} {
    dict set touched [$net getName] whole
    puts "mfix: [$net getName] covers a pin of the fix and is routed again, [upper_wires $net] shapes above Metal3"
  }
}

# Stop if a net routed whole has wires above Metal3, which the fix must keep
set upper {}
dict for {name kind} $touched {
  if {$kind eq "whole" && [upper_wires [$block findNet $name]]} {
    lappend upper $name
  }
}
if {[llength $upper]} {
  error "mfix: [llength $upper] nets to route whole have wires above Metal3: $upper"
}

# Keep the used gates from the resizer again
foreach inst $used {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Write the edited database and the nets to route
set channel [open $mfix/routes.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict get $touched $name] eq "branch"} {
    puts $channel "branch $name [dict get $branch_pins $name] [join [dict get $gained $name]]"
  } else {
    puts $channel "whole $name"
  }
}
close $channel
set channel [open $mfix/used_spares.txt w]
foreach inst $used {
  puts $channel [$inst getName]
}
close $channel
puts "mfix: [dict size $touched] nets to route, listed in $mfix/routes.txt"
puts "mfix: [llength $used] spare cells used, listed in $mfix/used_spares.txt"
puts "mfix: flag [$flag getName], successor in the chain [$successor getName]"
write_db $mfix/edit.odb
write_def $mfix/edit.def
write_verilog $mfix/edit.v
