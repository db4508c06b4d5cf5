# Hand-off netlist, parasitics and constraints read-back

source flow/settings.tcl
source flow/common.tcl
source checks/readback_common.tcl

set check readback-netlist
set views $::env(READBACK_VIEWS)
set output $::env(READBACK_DIR)
set revision $::env(READBACK_REVISION)
set netlist_file $views/lbuf.v
set spef_file $views/lbuf_slow.spef
set sdc_file $views/lbuf.sdc
set model_file $output/model_slow.txt
puts "$check: slow corner of the $revision revision in $views"
foreach file [list $netlist_file $spef_file $sdc_file $model_file] {
  if {![file exists $file]} {
    puts "FAIL views: $file is missing"
    finish $check 2
  }
}
file mkdir $output

# Link the netlist against the kit's cells and the SRAM at the slow corner
read_step $check "kit views read" "reading the kit's views" {
  read_views
}
read_step $check "netlist linked" "linking $netlist_file" {
  read_verilog $netlist_file
  link_design lbuf
} {STA-9701}

# The spare antenna diodes have their pin on no net, and no other cell may have an input
# on no net
set open_diodes 0
foreach cell [get_cells ${spare_prefix}*] {
  if {[get_property $cell ref_name] ne "sg13g2_antennanp"} continue
  set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
  if {$net eq "" || $net eq "NULL"} {
    incr open_diodes
  }
}
set open_inputs 0
foreach warning $read_step_allowed {
  regexp {(\d+) instance\(s\) have an input on no net} $warning -> open_inputs
}
verdict [expr {$open_inputs == $open_diodes}] "inputs on no net" \
  "$open_inputs cells with an input on no net, $open_diodes of them spare antenna diodes"
set cells 0
set srams 0
set unresolved {}
foreach cell [get_cells *] {
  incr cells
  set reference [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $cell] ($reference)"
  } elseif {$reference eq $sram_master} {
    incr srams
  }
}
set detail "$cells instances, $srams of them $sram_master, [llength $unresolved] without a Liberty cell"
if {[llength $unresolved]} {
  append detail " ([join [lrange $unresolved 0 4] {, }])"
}
verdict [expr {![llength $unresolved] && $srams == 10}] "cells resolved" $detail

# Parasitics of the slow corner
read_step $check "parasitics read" "reading $spef_file" {
  read_spef $spef_file
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [lindex [split $annotation "\n"] 0]

# Leave out outputs on no net, such as those of the spare cells, and on a net with no
# load, such as a spare tie cell whose pins a fix has all taken
set open_outputs 0
set bare_pins {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section bare
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "bare" && [regexp {^\s+(\S+)$} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq "" || $net eq "NULL"
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open_outputs
    } else {
      lappend bare_pins $pin
    }
  }
}
set bare [llength $bare_pins]
if {[regexp {Found (\d+) unannotated drivers} $annotation]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict [expr {$bare == 0 && $partial == 0}] "parasitics annotated" \
    "$bare drivers on a net without parasitics ([join [lrange $bare_pins 0 4] {, }]), $partial with parts of their nets missing, $open_outputs outputs on no net or on a net without loads left out"
} else {
  verdict 0 "parasitics annotated" "the annotation report could not be read"
}

# Read the constraints without their driving cells, as the models were written
rename set_driving_cell ::readback_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped_drivers
}
set dropped_drivers 0
read_step $check "constraints read" "reading $sdc_file" {
  read_sdc $sdc_file
}
rename set_driving_cell {}
rename ::readback_set_driving_cell set_driving_cell
puts "$check: $dropped_drivers driving cells left out of the constraints"
puts [format "%s: worst slack under these constraints, setup %.3f ns, hold %.3f ns, not judged" \
  $check [sta::worst_slack -max] [sta::worst_slack -min]]

# Time the ports as the models were written, with the propagated clocks of the
# constraints and no clock uncertainty. The models' setup and hold arcs carry the 5%
# derates of the constraints and their clock-to-output arcs do not, so the inputs are
# timed with the derates and the outputs without them.
set_clock_uncertainty 0 [all_clocks]
set_port_delays $revision
set values [input_figures]
unset_timing_derate
set values [dict merge $values [output_figures]]
judge_figures slow $revision $values $netlist_tolerance
write_figures $output/netlist_slow.txt $values
puts "$check: wrote $output/netlist_slow.txt"

# Compare every port with the slow model's figures. An output's figures at 15 fF of
# total capacitance are compared only where its own capacitance is below 15 fF; above
# it, the two views extrapolate differently, and its loaded figure stands for it.
set channel [open $model_file]
set model {}
foreach line [split [read -nonewline $channel] \n] {
  if {[string match "#*" $line]} continue
  lassign $line port figure value
  dict set model $port $figure $value
}
close $channel
set compared 0
set skipped 0
set worst 0.0
set worst_at ""
set mismatched {}
set absent [lmap port [dict keys $model] { expr {[dict exists $values $port] ? [continue] : $port} }]
dict for {port figures} $values {
  dict for {figure value} $figures {
    if {![dict exists $model $port $figure]} {
      lappend absent "$port $figure"
      continue
    }
    if {$figure in {early late} && [dict get $figures capacitance] > $figure_load} {
      incr skipped
      continue
    }
    set difference [expr {$value - [dict get $model $port $figure]}]
    set tolerance [expr {$figure eq "capacitance" ? 0.0005 : $figure_tolerance}]

    # A model that asks up to the netlist tolerance more setup or hold than the netlist
    # is on the safe side. The model is written with the other inputs at the largest
    # transition of its tables, whose slews merge into gates that inputs share, and the
    # netlist here is timed with every input at zero transition.
    if {$figure in {setup hold} && $difference < 0} {
      set tolerance $netlist_tolerance
    }
    incr compared
    if {abs($difference) > $tolerance} {
      lappend mismatched [format "%s %s %+.4f" $port $figure $difference]
    }
    if {$figure ne "capacitance" && abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$port $figure"
    }
  }
}
set detail [format "%d figures of %d ports, largest timing difference %+.4f ns at %s, tolerance %.3f ns (%.3f ns where the model asks more setup or hold) and 0.5 fF,\
%d extrapolated figures left out" $compared [dict size $values] $worst $worst_at $figure_tolerance \
  $netlist_tolerance $skipped]
if {[llength $absent]} {
  append detail ", [llength $absent] in one view only ([join [lrange $absent 0 4] {, }])"
}
if {[llength $mismatched]} {
  append detail ", [llength $mismatched] outside ([join [lrange $mismatched 0 4] {, }])"
}
verdict [expr {![llength $absent] && ![llength $mismatched]}] "ports against the slow model" $detail
finish $check
