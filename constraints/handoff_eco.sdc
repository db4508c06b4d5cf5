# lbuf ECO hand-off constraints

# Read the ECO functional constraints without their driving cells, as the base's
# hand-off constraints do for the base
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/eco_func.sdc
} finally {
  rename set_driving_cell {}
  rename ::handoff_set_driving_cell set_driving_cell
}
