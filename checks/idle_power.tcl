# Workload window power

source flow/settings.tcl
set activity $::env(POWER_ACTIVITY)
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the routed layout at the typical corner with its extracted wires
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_lib/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
source $clock_description
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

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
