# lbuf hand-off parasitics

source flow/settings.tcl
source flow/common.tcl

# Source layout and output folder, the base's unless the ECO's are given
set source $build/final
if {[info exists ::env(HANDOFF_SOURCE)]} {
  set source $::env(HANDOFF_SOURCE)
}
set handoff $build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff $::env(HANDOFF_DIR)
}
file mkdir $handoff

# Read the final layout
read_views
read_db $source/lbuf.odb

# Extract the nominal parasitics, with signoff_rc at the technology LEF's via resistance
if {$signoff_rc} {
  restore_via_resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/lbuf_typ.spef
puts "handoff: wrote $handoff/lbuf_typ.spef"

# Derive the slow and fast parasitics from the nominal ones at each corner's capacitance
# factor, which a scaled capacitance unit in the header gives without touching the values
set channel [open $handoff/lbuf_typ.spef]
set nominal [read $channel]
close $channel
set header_end [string first *NAME_MAP $nominal]
set header [string range $nominal 0 $header_end-1]
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
  error "handoff: the nominal SPEF has no capacitance unit of 1 PF"
}
foreach {corner factor} $rc_corner_scale {
  regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $factor PF" scaled
  set channel [open $handoff/lbuf_$corner.spef w]
  puts -nonewline $channel $scaled
  puts -nonewline $channel [string range $nominal $header_end end]
  close $channel
  puts "handoff: wrote $handoff/lbuf_$corner.spef, capacitance times $factor"
}
unset nominal

# Write the functional constraints that the settings name, with each port delay's
# reference register resolved, so that the file needs no helper procedures
read_spef $handoff/lbuf_slow.spef
set constraints $func_sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set constraints $::env(HANDOFF_SDC)
}
set ::clock_tree_built 1
source $clock_description
read_sdc $constraints
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff/lbuf.sdc
puts "handoff: wrote $handoff/lbuf.sdc from $constraints"
