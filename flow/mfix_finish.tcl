# lbuf metal fix: final database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the base with the changed nets spliced in
read_views
read_def $build/mfix/spliced.def
read_constraints 0
set mfix $build/mfix
check_supplies

# Check the antenna rules and the router's rules on the spliced nets, which no repair
# may touch now
set reports $mfix/final/reports
file mkdir $reports
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set violating {}
set net ""
set channel [open $reports/antenna.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set net $name
  } elseif {[string match "*(VIOLATED)*" $line] && $net ne "" && $net ni $violating} {
    lappend violating $net
  }
}
close $channel
set spacing 0
set channel [open $reports/drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr spacing
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $violating} {
      lappend violating $name
    }
  }
}
close $channel
puts "mfix: $antennas antenna violations and $spacing router rule violations on the spliced layout"
if {$antennas || $spacing} {
  # List the nets for the edit's second pass, which takes their branches from their drivers
  set channel [open $mfix/violating_nets.txt w]
  puts $channel [join $violating "\n"]
  close $channel
  error "mfix: $antennas antenna and $spacing router rule violations on the nets that the fix routed ([join $violating]), see $reports/antenna.rpt and $reports/drc.rpt"
}

# Time the extracted layout, with the fix's paths on their own
stage_parasitics $reports
report_stage $reports final
report_checks -path_delay max -through [get_nets mfix_*] -group_path_count 5 > $reports/fix.setup.rpt
report_checks -path_delay min -through [get_nets mfix_*] -group_path_count 5 > $reports/fix.hold.rpt
save_stage $mfix/final lbuf
