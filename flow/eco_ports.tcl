# lbuf ECO port budgets

source flow/settings.tcl
set folder $build/eco/final
set reports $folder/reports
set corner slow
if {[info exists ::env(ECO_CORNER)]} {
  set corner $::env(ECO_CORNER)
}
set spef_file $reports/lbuf.spef
if {$signoff_rc} {
  set spef_file $reports/lbuf_$corner.spef
}
foreach file [list $folder/lbuf.def $spef_file] {
  if {![file exists $file]} {
    error "eco_ports: $file is missing"
  }
}

# Read the ECO layout with its extracted wires at one corner alone, as sign-off times it,
# at that corner's capacitance with signoff_rc
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $folder/lbuf.def
read_spef $spef_file

# Read the ECO constraints after the wires, so that the port delays count from the
# extracted tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/eco_func.sdc
set_propagated_clock [all_clocks]

# Report setup and hold of each port group against its budget
set groups [list \
  "load inputs, 50%" [get_ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start}] from \
  "load outputs, 50%" [get_ports ld_cmd_ready] to \
  "window inputs, 55%" [get_ports win_ready] from \
  "window outputs, 55%" [get_ports {win_valid win_data[*]}] to \
  "fill inputs, 45%" [get_ports {fill_valid fill_data[*] fill_eol}] from \
  "fill outputs, 45%" [get_ports fill_ready] to \
  "register inputs, 40%" [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] from \
  "register outputs, 40%" [get_ports {reg_ack reg_rdata[*]}] to]
set misses 0
set channel [open $reports/ports_$corner.rpt w]
puts $channel [format "%-22s %10s %10s" ports setup_ns hold_ns]
foreach {name ports side} $groups {
  set figures {}
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
      get_property $path slack
    }]
    if {![llength $slacks]} {
      lappend figures none
      incr misses
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    lappend figures [format %.3f $slack]
    if {$slack < 0} {
      incr misses
    }
  }
  puts $channel [format "%-22s %10s %10s" $name {*}$figures]
  puts [format "eco_ports: %s, %s, setup %s ns, hold %s ns" $corner $name {*}$figures]
}
close $channel
if {$misses} {
  error "eco_ports: $misses port groups miss their budgets or have no timed path at the $corner corner"
}
puts "eco_ports: every port group meets its budget at the $corner corner"
