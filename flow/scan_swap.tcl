# lbuf scan flip-flops

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Read the floorplan
read_views
read_db $build/floorplan/lbuf.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flip-flop for its scan twin by odb, because the tool's own scan
# replacement crashes on this kit once the power grid is built. The new cell keeps
# the name and nets of the old one, and its scan input stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_master]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $old_master]] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Put scan flops that synthesis chose itself on the scan enable too
set kept 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr kept
  }
}
puts "scan: $swapped flip-flops swapped, $kept scan flops from synthesis joined to scan_en"

# Open the clock gates that synthesis inferred during shift. Synthesis ties their test
# enable off, and only the RTL's own gates take test_mode.
set test_mode [[$block findBTerm test_mode] getNet]
set inferred 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old eq $test_mode || $old eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr inferred
  if {$old ne "NULL" && [lsearch -exact $tie_nets $old] < 0} {
    lappend tie_nets $old
  }
}

# Remove a tie cell that now drives nothing
foreach net $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
if {$inferred > 0} {
  puts "scan: $inferred clock gates from synthesis joined to scan_en"
}

# Stop if any flip-flop is left without scan
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}

# Join the new cells' supplies and check them
global_connect
check_supplies

save_stage $build/scan swap
