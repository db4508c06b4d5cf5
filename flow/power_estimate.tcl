# Per-instance power estimate of a stage

source flow/settings.tcl
set out $::env(POWER_ESTIMATE_OUT)
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the stage at the typical corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_lib/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
if {$::env(POWER_ESTIMATE_DEF) ne ""} {
  read_def $::env(POWER_ESTIMATE_DEF)
} else {
  read_verilog $::env(POWER_ESTIMATE_NETLIST)
  link_design lbuf
}
source $clock_description
read_sdc $func_sdc

# Estimate the wires from the placement, or leave them out before placement
if {$::env(POWER_ESTIMATE_DEF) ne ""} {
  source $rc_script
  estimate_parasitics -placement
  puts "estimate: placement parasitics"
} else {
  puts "estimate: no wire parasitics"
}

# Annotate the workload's activity
read_saif -scope dut $::env(POWER_ESTIMATE_SAIF)
report_activity_annotation

# Write the power of every instance
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
set groups [sta::design_power [sta::cmd_scene]]
puts [format "estimate: %d instances, total %.6e W" $count [lindex $groups 3]]
