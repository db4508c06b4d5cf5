# lbuf metal fix: routing of the changed nets

source flow/settings.tcl
source flow/common.tcl
source flow/wires.tcl
set_thread_count $threads

# Read the edited layout from its DEF, since this session changes every other net
read_views
read_def $build/mfix/edit.def
set block [ord::get_db_block]
set mfix $build/mfix

# Read the nets to route: whole nets, and branches from a kept pin to new pins
set whole {}
set branches [dict create]
set channel [open $mfix/routes.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  set words [split $line " "]
  if {[lindex $words 0] eq "whole"} {
    lappend whole [lindex $words 1]
  } else {
    dict set branches [lindex $words 1] [lrange $words 2 end]
  }
}
close $channel

# Turn a net's wire into special wires of the same net, leaving out the shapes over one
# pin, which the router must reach
proc hold_wire {net {free ""}} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {$free ne "" && [over $shape $free]} continue
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer xmin ymin xmax ymax
      odb::dbSBox_create $special $layer $xmin $ymin $xmax $ymax NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  return $special
}

# Tell whether a wire shape lies over a pin, by its bounding box
proc over {shape iterm} {
  set pin [$iterm getBBox]
  if {[lindex $shape 0] eq "via"} {
    lassign $shape kind via x y
    set box [$via getBBox]
    set xmin [expr {$x + [$box xMin]}]
    set ymin [expr {$y + [$box yMin]}]
    set xmax [expr {$x + [$box xMax]}]
    set ymax [expr {$y + [$box yMax]}]
    if {[[$via getBottomLayer] getName] ne "Metal1"} {
      return 0
    }
  } else {
    lassign $shape kind layer xmin ymin xmax ymax
    if {[$layer getName] ne "Metal1"} {
      return 0
    }
  }
  return [expr {$xmin < [$pin xMax] && $xmax > [$pin xMin] && $ymin < [$pin yMax] && $ymax > [$pin yMin]}]
}

# Hold every net that is not routed whole. Its wires become special wires, which the
# router neither moves nor rips up, so its neighbours and the upper layers stay as they
# were. A branch net keeps its wires the same way, and only its kept pin and its new
# pins stay on it here, so that the router joins just those.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $whole} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
  if {[dict exists $branches $name]} {
    set keep [dict get $branches $name]
    lassign [split [lindex $keep 0] /] anchor_cell anchor_pin
    lappend held [hold_wire $net [[$block findInst $anchor_cell] findITerm $anchor_pin]]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $keep} {
        $iterm disconnect
      }
    }
  } else {
    lappend held [hold_wire $net]
    $net setSpecial
  }
}
puts "mfix: [llength $held] nets held, [llength $whole] routed whole, [dict size $branches] with a branch"

# Route the changed nets on Metal2 and Metal3 only
set_routing_layers -signal Metal2-Metal3
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -output_drc $mfix/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
# Write only the new wires: the held ones are taken from the edited DEF
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $mfix/routed.def
