# lbuf hand-off timing view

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

# Libraries and parasitics of the corner
set corner $::env(HANDOFF_CORNER)
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $corner_libs]"
}

# Load this corner alone. With several corners in one session the model takes the slow
# corner's clock-to-output for every view, which would hide hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $source/lbuf.odb
read_spef $handoff/lbuf_$corner.spef

# Time the routed tree under the constraints without driving cells
set constraints constraints/handoff.sdc
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
  set constraints $::env(HANDOFF_MODEL_SDC)
}
set ::clock_tree_built 1
source $clock_description
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "handoff: $corner corner, worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Write the model
write_timing_model -library_name lbuf_$corner -cell_name lbuf $handoff/lbuf_$corner.lib
puts "handoff: wrote $handoff/lbuf_$corner.lib"
