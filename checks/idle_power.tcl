# Workload window power

source flow/settings.tcl
set activity $::env(POWER_ACTIVITY)

# Read the routed layout at the slow corner (1.08 V, 125 C), where the specification sets
# its targets, with the extracted wires at the slow corner's capacitance. The scaled copy
# changes only the capacitance unit in the nominal SPEF's header, as the hand-off's does.
set factor [dict get $rc_corner_scale slow]
set channel [open $::env(POWER_SPEF)]
set nominal [read $channel]
close $channel
set header_end [string first *NAME_MAP $nominal]
if {$header_end < 0 || ![regexp -line {^\*C_UNIT 1 PF$} [string range $nominal 0 $header_end-1]]} {
  error "power: $::env(POWER_SPEF) has no capacitance unit of 1 PF"
}
set slow_spef $activity/lbuf_slow.spef
set channel [open $slow_spef w]
regsub -line {^\*C_UNIT 1 PF$} [string range $nominal 0 $header_end-1] "*C_UNIT $factor PF" header
puts -nonewline $channel $header
puts -nonewline $channel [string range $nominal $header_end end]
close $channel
unset nominal

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
source $clock_description
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $slow_spef
puts "power: corner slow, [llength $slow_libs] libraries, capacitance times $factor"

# Report each window from the activity of every pin
foreach window {full idle} {
  read_saif -scope dut $activity/$window.saif
  report_activity_annotation
  report_power > $activity/$window.power.rpt
  report_power

  # Take the standard cells as the total without the macro and pad groups
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  puts [format "power: %s total %.6e macro %.6e pad %.6e standard_cells %.6e W" \
    $window $total $macro $pad [expr {$total - $macro - $pad}]]
}
