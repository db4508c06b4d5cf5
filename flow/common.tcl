# lbuf flow procedures

# Read the technology, cell and SRAM views and the slow corner
proc read_views {} {
  read_lef $::tech_lef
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
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Extract a routed layout into a SPEF in the given folder, estimate one that is only placed
proc stage_parasitics {folder} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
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

# Read the functional constraints as the flow uses them: scan enable stays free so
# that shift paths are timed too, and the north ports carry the flow's own targets
proc read_constraints {{targets 1}} {
  set ::scan_free 1
  source $::clock_description
  read_sdc constraints/func.sdc
  if {$targets && $::flow_targets ne ""} {
    read_sdc $::flow_targets
  }
  source $::rc_script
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
