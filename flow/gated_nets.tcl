# Nets behind the clock gates

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the stage at the typical corner, where sign-off holds clock slew to its limit
set stage $::env(GATED_STAGE)
set reports $build/$stage/reports
file mkdir $reports
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $tech_lef
if {$signoff_rc} {
  keep_via_resistance
}
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_lib/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $build/$stage/lbuf.odb
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
# Extract a routed stage at the nominal capacitance, which is the typical corner's, or
# estimate one that is only placed. The flow's stage parasitics take the slow corner's
# capacitance in a session of one corner when signoff_rc is on.
proc typical_parasitics {folder} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      if {$::signoff_rc} {
        restore_via_resistance
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::rcx_rules
      file mkdir $folder
      write_spef $folder/lbuf.spef
      read_spef $folder/lbuf.spef
      return extracted
    }
  }
  estimate_parasitics -placement
  return estimated
}
set parasitics [typical_parasitics $build/$stage/gated]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Trace a clock pin back through buffers to the port or gate that clocks it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_master} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Worst slew at the loads of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# List each gate's net, and each leaf net below it, with its fanout and slew
set channel [open $reports/gated_nets.rpt w]
puts $channel "# Nets behind the clock gates at $stage, typical corner, $parasitics parasitics"
puts $channel [format "%-48s %-9s %-22s %-30s %6s %8s %9s" gate origin source net fanout slew_ps offset_um]
set worst_fanout 0
set worst_slew 0.0
set gated_nets 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set origin [expr {[info exists rtl_gate_pattern] && ![string match $rtl_gate_pattern [$inst getName]] ? "synthesis" : "rtl"}]
  set source [clock_source [$inst findITerm CLK]]
  set nets [list [[$inst findITerm GCLK] getNet]]
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads [lindex $nets $index]] {
      set load [$iterm getInst]
      if {[regexp $trunk_cells [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }

  # Distance from the gate to the middle of what it clocks
  set offset 0.0
  if {[llength $registers] > 0} {
    set x 0.0
    set y 0.0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set offset [expr {(abs($x / [llength $registers] - $gate_x) + abs($y / [llength $registers] - $gate_y)) / $dbu}]
  }
  foreach net $nets {
    set fanout [llength [loads $net]]
    set slew [expr {[load_slew $net] * 1e3}]
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    incr gated_nets
    puts $channel [format "%-48s %-9s %-22s %-30s %6d %8.1f %9.1f" [$inst getName] $origin $source [$net getName] \
      $fanout $slew $offset]
  }
  if {$origin eq "synthesis"} {
    set farthest [expr {max($farthest, $offset)}]
  }
}
puts $channel [format "# %d gated nets, worst fanout %d, worst slew %.1f ps, inferred gates at most %.1f um from the middle of their registers" \
  $gated_nets $worst_fanout $worst_slew $farthest]
close $channel
puts [format "gated nets: %d nets at %s, worst fanout %d, worst slew %.1f ps at the typical corner, inferred gates at most %.1f um off" \
  $gated_nets $stage $worst_fanout $worst_slew $farthest]
