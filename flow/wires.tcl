# lbuf wire shapes

# List the shapes of a net's wire: {via VIA X Y} for a via at its origin, with VIA a tech
# or block via, and {rect LAYER XMIN YMIN XMAX YMAX} for a segment or patch
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via $via $x $y]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Name the top layer of a via, or the layer of a segment
proc shape_layer {shape} {
  if {[lindex $shape 0] eq "via"} {
    return [[[lindex $shape 1] getTopLayer] getName]
  }
  return [[lindex $shape 1] getName]
}
