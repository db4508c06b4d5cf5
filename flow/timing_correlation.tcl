# lbuf timing against sign-off's

source flow/settings.tcl
source flow/common.tcl

# Layout, mode and output folder
set layout $build/final
if {[info exists ::env(CORRELATION_LAYOUT)]} {
  set layout $::env(CORRELATION_LAYOUT)
}
set mode $::env(CORRELATION_MODE)
if {$mode ni {func shift}} {
  error "correlation: unknown mode $mode, expected func or shift"
}
set folder $::env(CORRELATION_DIR)/$mode
file mkdir $folder
if {![file exists $layout/lbuf.odb]} {
  error "correlation: $layout/lbuf.odb is missing"
}

# SIGNOFF_RC, which the target always passes, holds over a derivative's own settings
if {[info exists ::env(SIGNOFF_RC)] && $::env(SIGNOFF_RC) ne ""} {
  set signoff_rc $::env(SIGNOFF_RC)
}

# A scale given here replaces the settings' corner factors, for the run that must fail
if {[info exists ::env(CORRELATION_RC_SCALE)] && $::env(CORRELATION_RC_SCALE) ne ""} {
  set rc_corner_scale $::env(CORRELATION_RC_SCALE)
  puts "correlation: capacitance factors replaced by $rc_corner_scale"
}

# Read the layout at both corners and extract it as the final stage does with signoff_rc
puts "correlation: signoff_rc $signoff_rc"
read_corner_views
read_db $layout/lbuf.odb
set ::clock_tree_built 1
if {$signoff_rc} {
  puts "correlation: $layout/lbuf.odb, parasitics [stage_parasitics $folder]"
}

# Read the mode's constraints as the final stage does, after the extracted wires or
# before the estimate from the global routes. The functional mode is read as the flow
# reads it, with scan enable free.
if {$mode eq "func"} {
  read_constraints 0
} else {
  source $clock_description
  read_sdc constraints/shift.sdc
  read_rc
}
set_propagated_clock [all_clocks]
if {!$signoff_rc} {
  estimate_parasitics -global_routing
  puts "correlation: $layout/lbuf.odb, parasitics estimated from the global routes"
}

# Write the worst slack of every endpoint at each corner, then a closing line with the
# count, so that a cut file is seen
foreach corner {slow fast} {
  set channel [open $folder/$corner.tsv.new w]
  puts $channel "# $mode $corner, signoff_rc $signoff_rc: side, endpoint, slack in ns, capture clock, startpoint"
  set count 0
  foreach side {max min} {
    set worst none
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
      puts $channel [join [list $side [get_full_name [get_property $path endpoint]] [format %.6f $slack] $clock \
        [get_full_name [get_property $path startpoint]]] "\t"]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      incr count
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    puts "correlation: $mode $corner, worst [expr {$side eq "max" ? "setup" : "hold"}] slack $worst ns"
  }
  puts $channel "# end $count"
  close $channel
  file rename -force $folder/$corner.tsv.new $folder/$corner.tsv
  puts "correlation: wrote $folder/$corner.tsv, $count path ends"
}
