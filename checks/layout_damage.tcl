# Damaged layout copies

source flow/settings.tcl
source flow/common.tcl
set damage $::env(LAYOUT_DAMAGE)
set output $::env(LAYOUT_DAMAGE_DB)
read_views
read_db $build/final/lbuf.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

switch $damage {
  clock_leaf {
    # Give the clk_core leaf buffer with the most loads the trunk's hold delay cell
    set picked ""
    set most 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} continue
      set loads [llength [[[$inst findITerm X] getNet] getITerms]]
      if {$loads > $most} {
        set picked $inst
        set most $loads
      }
    }
    if {$picked eq ""} {
      puts "layout damage: no clk_core leaf buffer found"
      exit 1
    }
    set old [[$picked getMaster] getName]
    if {![$picked swapMaster [[ord::get_db] findMaster $trunk_delay_cell]]} {
      puts "layout damage: [$picked getName] could not take $trunk_delay_cell"
      exit 1
    }
    set touched [list [[$picked findITerm A] getNet] [[$picked findITerm X] getNet]]
    puts "layout damage: clock leaf [$picked getName] ($old, [expr {$most - 1}] sinks) swapped for $trunk_delay_cell"
  }
  sram_hold {
    # Find the delay cells in front of every SRAM data input, through buffers, nearest to
    # the SRAM first
    set chains {}
    foreach inst [sram_instances] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match A_DIN* [[$iterm getMTerm] getName]]} continue
        set cells {}
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne ""
               && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
          set cell [$driver getInst]
          if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
            lappend cells [$cell getName]
          }
          set net [[$cell findITerm A] getNet]
        }
        if {[llength $cells] > 0} {
          lappend chains $cells
        }
      }
    }
    if {[llength $chains] == 0} {
      puts "layout damage: no SRAM data input has a delay cell in front of it"
      exit 1
    }

    # Take the cells out, and drive their loads from their inputs
    set removed {}
    set touched {}
    foreach chain $chains {
      foreach name $chain {
        if {[dict exists $removed $name]} continue
        set cell [$block findInst $name]
        set input [[$cell findITerm A] getNet]
        set driven [[$cell findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$driven getITerms] [$cell findITerm X]]
        odb::dbInst_destroy $cell
        foreach load $loads {
          $load disconnect
          $load connect $input
        }
        set touched [lsearch -all -inline -not -exact $touched $driven]
        odb::dbNet_destroy $driven
        if {[lsearch -exact $touched $input] < 0} {
          lappend touched $input
        }
        dict set removed $name 1
      }
    }
    puts "layout damage: [dict size $removed] hold delay cells taken off the way to [llength $chains] SRAM data inputs"
  }
  capture_clock {
    # Take the clock buffers of the read capture offset out below bank 0's capture gate
    set gate [$block findInst {g_bank\[0\].u_bank.u_capture_gate.u_cell}]
    if {$gate eq "NULL"} {
      puts "layout damage: no capture gate in bank 0"
      exit 1
    }
    set net [[driver_of_inst $gate] getNet]
    set names {}
    set touched {}
    while {1} {
      set cell ""
      foreach iterm [$net getITerms] {
        if {[string match capture_clock* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq ""} break
      set driven [[$cell findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$driven getITerms] [$cell findITerm X]]
      lappend names [$cell getName]
      odb::dbInst_destroy $cell
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $driven
    }
    if {![llength $names]} {
      puts "layout damage: bank 0's capture gate drives no capture clock buffer"
      exit 1
    }
    lappend touched $net
    puts "layout damage: capture clock buffers $names taken out below bank 0's capture gate"
  }
  default {
    puts "layout damage: unknown damage $damage"
    exit 1
  }
}

# Route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_iterations
puts "layout damage: [llength $touched] nets routed again, [detailed_route_num_drvs] violations"

file mkdir [file dirname $output]
write_db $output
puts "layout damage: written to $output"
