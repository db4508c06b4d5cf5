# lbuf hand-off constraints

# Read the functional constraints that the settings name, the base's or a derivative's,
# without their driving cells. The timing model would count the clock port's driver into
# every arc, so the views are written for ideal input edges and the chip adds its own
# drivers.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}
try {
  source $::func_sdc
} finally {
  rename set_driving_cell {}
  rename ::handoff_set_driving_cell set_driving_cell
}
