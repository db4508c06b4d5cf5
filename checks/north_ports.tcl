# North port slack check

source flow/settings.tcl
set def_file $build/final/lbuf.def
set spef_file $build/final/reports/lbuf.spef
if {$signoff_rc} {
  set spef_file $build/final/reports/lbuf_slow.spef
}
set reports $build/checks/north
if {[info exists ::env(NORTH_PORTS_REPORTS)]} {
  set reports $::env(NORTH_PORTS_REPORTS)
}
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "FAIL north ports: $file is missing"
    puts "check-north-ports: FAIL, the check could not run"
    exit 2
  }
}
file mkdir $reports

# Read the routed layout at the slow corner with its extracted wires, at that corner's
# capacitance with signoff_rc
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# Read the functional constraints after the wires, so that the port delays count from
# the mean clock arrival of the extracted tree
set ::clock_tree_built 1
source $clock_description
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set groups [list \
  "ld inputs" [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}] from \
  "ld outputs" [get_ports ld_cmd_ready] to \
  "win inputs" [get_ports win_ready] from \
  "win outputs" [get_ports {win_valid win_data[*]}] to]

# Report the worst setup slack of each port group under the constraints read so far
proc group_slacks {label} {
  global groups reports
  set found {}
  foreach {name ports side} $groups {
    # Read the slacks before the report, which frees the paths found
    set slacks [lmap path [find_timing_paths -$side $ports -path_delay max -group_path_count 1] {
      get_property $path slack
    }]
    set file $reports/[string map {" " _} $name].$label.rpt
    report_checks -$side $ports -path_delay max -group_path_count 3 -format full_clock_expanded > $file
    lappend found $name [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  }
  return $found
}

set base [group_slacks base]
read_sdc constraints/flow_targets.sdc

# Read further budgets on top of the ECO ones when a run names them
if {[info exists ::env(NORTH_PORTS_SDC)]} {
  puts "north ports: budgets of $::env(NORTH_PORTS_SDC) added to the ECO budgets"
  read_sdc $::env(NORTH_PORTS_SDC)
}
set targets [group_slacks eco]

# Judge the ECO budgets, and show the base budgets beside them
puts [format "%-12s %12s %12s" "ports" "base (ns)" "ECO (ns)"]
foreach {name slack} $targets {
  puts [format "%-12s %12s %12s" $name [dict get $base $name] $slack]
}
set failures 0
foreach {name slack} $targets {
  if {$slack eq "none"} {
    puts "FAIL $name: no timed path at the ECO budgets"
    incr failures
  } elseif {$slack < 0} {
    puts "FAIL $name: worst slack [format %.3f $slack] ns at the ECO budgets"
    incr failures
  } else {
    puts "PASS $name: worst slack [format %.3f $slack] ns at the ECO budgets"
  }
}
foreach {name slack} $base {
  if {$slack ne "none"} {
    set slack [format %.3f $slack]
  }
  puts "north ports: $name worst slack $slack ns at the base budgets, not judged"
}
if {$failures} {
  puts "check-north-ports: FAIL, $failures of 4 port groups miss the ECO budgets"
  exit 1
}
puts "check-north-ports: PASS, every north port group meets the ECO budgets at the slow corner"
exit 0
