# lbuf abstract view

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
file mkdir $handoff

# Read the final layout
read_views
read_db $source/lbuf.odb

# Block every layer that the block uses over the whole die, which leaves TopMetal2 free
# for the chip, and keep the signal and supply pins
write_abstract_lef -bloat_occupied_layers $handoff/lbuf_die.lef

# Move the origin to the die's lower-left corner. The row grid puts the die off the
# origin, and the abstract would then count a strip west and south of the die into its
# size, with the pins of those edges inside the outline. The hand-off GDS is moved by the
# same offset.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set offset [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]]
set size "SIZE [format %.3f [expr {double([$die dx]) / $dbu}]] BY [format %.3f [expr {double([$die dy]) / $dbu}]] ;"
set channel [open $handoff/lbuf_die.lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set moved 0
set shifted [lmap line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
    set corners [lmap value [list $x1 $y1 $x2 $y2] shift $offset {
      format %.3f [expr {double(round($value * $dbu) - $shift) / $dbu}]
    }]
    incr moved
    string cat $indent "RECT " [join $corners] " ;"
  } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
    string cat $indent $size
  } elseif {[regexp {\m(POLYGON|ORIGIN|RECT)\M} $line]} {
    error "handoff: no rule to move this abstract line: $line"
  } else {
    set line
  }
}]
set channel [open $handoff/lbuf.lef w]
puts $channel [join $shifted \n]
close $channel
file delete $handoff/lbuf_die.lef
puts "handoff: wrote $handoff/lbuf.lef, $moved rectangles moved by ([expr {-[$die xMin]}], [expr {-[$die yMin]}]) database units, $size"
