# ============================================================================
# wire_shapes.tcl
# Shapes of a routed net's wire, and the wire held as fixed special wiring
# ============================================================================
#
# The database's Tcl interface has no shape iterator over a net's wire, so
# the wire is decoded here: each segment between two points of a path is a
# rectangle of the path's width, extended past each end by the point's own
# extension or by half the width; a via stands at the path's current point
# and moves the path to its other metal; a patch rectangle is given relative
# to the path's current point.

# Opcodes of the wire decoder
array set ::wire_op {
  path 0 junction 1 short 2 vwire 3 point 4 point_ext 5 via 6 tech_via 7
  rect 8 iterm 9 bterm 10 rule 11 end 12
}

# One entry a shape: {wire LAYER x1 y1 x2 y2}, {via VIA x y} (a dbVia or
# dbTechVia at its origin) or {rect LAYER x1 y1 x2 y2}
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set have_point 0
  array set points {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 2 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set have_point 0
      }
      1 {
        # A branch starts at an earlier point of the wire
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set at [$decoder getJunctionValue]
        if {![info exists points($at)]} {
          error "wire_shapes: branch from an unknown point on net [[$wire getNet] getName]"
        }
        lassign $points($at) px py
        set pext [expr {$width / 2}]
        set have_point 1
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$have_point && ($x != $px || $y != $py)} {
          if {$y == $py} {
            if {$x > $px} {
              set box [list [expr {$px - $pext}] [expr {$y - $width / 2}] [expr {$x + $ext}] [expr {$y + $width - $width / 2}]]
            } else {
              set box [list [expr {$x - $ext}] [expr {$y - $width / 2}] [expr {$px + $pext}] [expr {$y + $width - $width / 2}]]
            }
          } elseif {$x == $px} {
            if {$y > $py} {
              set box [list [expr {$x - $width / 2}] [expr {$py - $pext}] [expr {$x + $width - $width / 2}] [expr {$y + $ext}]]
            } else {
              set box [list [expr {$x - $width / 2}] [expr {$y - $ext}] [expr {$x + $width - $width / 2}] [expr {$py + $pext}]]
            }
          } else {
            error "wire_shapes: diagonal segment on net [[$wire getNet] getName]"
          }
          lappend shapes [list wire $layer {*}$box]
        }
        set px $x
        set py $y
        set pext $ext
        set have_point 1
        set points([$decoder getJunctionId]) [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {!$have_point} {
          error "wire_shapes: via without a point on net [[$wire getNet] getName]"
        }
        lappend shapes [list via $via $px $py]
        # The path goes on on the via's other metal
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set pext [expr {$width / 2}]
      }
      8 {
        # The four offsets are the wire's data at the opcode and the three
        # entries after it
        set at [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} {$wire getData [expr {$at + $k}]}] dx1 dy1 dx2 dy2
        lappend shapes [list rect $layer [expr {$px + $dx1}] [expr {$py + $dy1}] \
                          [expr {$px + $dx2}] [expr {$py + $dy2}]]
      }
      9 - 10 {}
      11 {
        set width [[$decoder getRule] getWidth]
      }
      12 { break }
      default {
        error "wire_shapes: opcode $op on net [[$wire getNet] getName] is not read"
      }
    }
  }
  return $shapes
}

# Boxes of each layer that a wire's shapes cover: {LAYER_NAME x1 y1 x2 y2}
proc wire_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend boxes [list [[lindex $shape 1] getName] {*}[lrange $shape 2 5]]
    }
  }
  return $boxes
}

# The net's wire becomes fixed special wiring of the same shapes, and the
# wire itself is detached and returned, to be put back by wire_release.
proc wire_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc wire_release {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
