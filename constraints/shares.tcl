# lbuf clock shares

# Read the base's clocks unless a grade's clock description was read first
if {![info exists ::clock_periods]} {
  source constraints/clocks.tcl
}

# Share of a clock's period, rounded up to the next picosecond so that it is never looser
# than the share itself
proc period_share {clock share} {
  set period [dict get $::clock_periods $clock]
  return [expr {ceil($share * $period * 1000.0 - 1e-6) / 1000.0}]
}
