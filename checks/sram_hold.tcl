# SRAM input hold check

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the stage named by CHECK_STAGE, the final layout by default
set stage final
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set database $build/$stage/lbuf.odb
set report $build/$stage/reports/sram_hold.rpt
if {![file exists $database]} {
  puts "FAIL  database: $database is missing"
  puts "sram_hold: FAIL"
  exit 1
}
puts "sram_hold: reading $database"
read_corner_views
read_db $database

# Time with the built tree, at both corners
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
puts "sram_hold: parasitics [stage_parasitics $build/$stage/reports]"

# List the SRAM inputs that carry a signal; tied pins have no timing
set inputs {}
set tied 0
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {A_CLK A_BIST_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} {
      incr tied
      continue
    }
    lappend inputs [get_pins [$inst getName]/$pin_name]
  }
}
puts "sram_hold: [llength $inputs] SRAM inputs with signals, $tied tied"

# Find the worst hold path into each pin at each corner
set failures {}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [format "%-48s %10s %10s" pin slow_ns fast_ns]
set slacks {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -to $inputs -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
  }
}
set summary {}
set unmeasured 0
foreach pin $inputs {
  set name [get_full_name $pin]
  set values {}
  foreach corner {slow fast} {
    if {[dict exists $slacks $name $corner]} {
      lappend values [dict get $slacks $name $corner]
    } else {
      lappend values none
      incr unmeasured
    }
  }
  puts $channel [format "%-48s %10s %10s" $name {*}$values]

  # Group by bank and pin class
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
  regexp {/([A-Z_]+)} $name -> class
  foreach corner {slow fast} value $values {
    if {$value eq "none"} continue
    set key [list $class $corner]
    if {![dict exists $summary $key] || $value < [lindex [dict get $summary $key] 0]} {
      dict set summary $key [list $value $name]
    }
  }
}
close $channel

# Report the worst slack of each pin class at each corner
foreach key [lsort [dict keys $summary]] {
  lassign $key class corner
  lassign [dict get $summary $key] value name
  set ok [expr {$value >= 0}]
  puts [format "%-4s  %s %s: worst hold slack %.3f ns at %s" [expr {$ok ? "PASS" : "FAIL"}] $class $corner $value $name]
  if {!$ok} {
    lappend failures "$class $corner"
  }
}
if {$unmeasured} {
  puts "FAIL  measured: $unmeasured pin and corner pairs have no hold path"
  lappend failures unmeasured
}
puts "sram_hold: every pin in $report"
if {[llength $failures]} {
  puts "sram_hold: FAIL ([join $failures {, }])"
  exit 1
}
puts "sram_hold: PASS"
