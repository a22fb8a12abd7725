# ============================================================================
# patch_merge.tcl
# The patch's routed wires built into the placed top database
# ============================================================================
#
# patch_route.tcl routes in a session read from DEF, which has no module
# hierarchy; its wires come here as the encoder's operations and are built
# into patch_place.tcl's database, which keeps the hierarchy. A junction or
# a short refers to an earlier point or via by its position in the wire's
# data; the positions written are mapped to those that the encoder gives
# here.

source [file dirname [info script]]/patch_common.tcl

set out $::env(TOP_OUT)
read_db $out/patch_place.odb
set ::block [ord::get_db_block]
set ::tech [[ord::get_db] getTech]
set block $::block
set tech $::tech

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "patch_merge: no layer $name"
  }
  return $layer
}

proc build_wire {net ops} {
  # A net that a later round of the route freed keeps its wire here
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set ids {}
  set rule ""
  for {set i 0} {$i < [llength $ops]} {incr i} {
    set item [lindex $ops $i]
    set next [lindex $ops [expr {$i + 1}]]
    # A rule follows the path that it applies to
    set rule ""
    if {[lindex $next 0] eq "rule"} {
      set rule [$::block findNonDefaultRule [lindex $next 1]]
      if {$rule eq "NULL"} {
        set rule [$::tech findNonDefaultRule [lindex $next 1]]
      }
      if {$rule eq "NULL"} {
        error "patch_merge: no rule [lindex $next 1]"
      }
    }
    switch -- [lindex $item 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [layer [lindex $item 1]] [lindex $item 2] [$rule getLayerRule [layer [lindex $item 1]]]
        } else {
          $encoder newPath [layer [lindex $item 1]] [lindex $item 2]
        }
      }
      junction {
        set at [lindex $item 1]
        if {![info exists ids($at)]} {
          error "patch_merge: junction to an unknown point on [$net getName]"
        }
        if {$rule ne ""} {
          $encoder newPath $ids($at) [lindex $item 3] [$rule getLayerRule [layer [lindex $item 2]]]
        } else {
          $encoder newPath $ids($at) [lindex $item 3]
        }
      }
      short {
        set at [lindex $item 1]
        if {![info exists ids($at)]} {
          error "patch_merge: short to an unknown point on [$net getName]"
        }
        if {$rule ne ""} {
          $encoder newPathShort $ids($at) [layer [lindex $item 2]] [lindex $item 3] \
            [$rule getLayerRule [layer [lindex $item 2]]]
        } else {
          $encoder newPathShort $ids($at) [layer [lindex $item 2]] [lindex $item 3]
        }
      }
      point {
        set ids([lindex $item 1]) [$encoder addPoint [lindex $item 2] [lindex $item 3]]
      }
      point_ext {
        set ids([lindex $item 1]) [$encoder addPoint [lindex $item 2] [lindex $item 3] [lindex $item 4]]
      }
      tech_via {
        set via [$::tech findVia [lindex $item 2]]
        if {$via eq "NULL"} {
          error "patch_merge: no technology via [lindex $item 2]"
        }
        set ids([lindex $item 1]) [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 4]
      }
      rule {}
      default {
        error "patch_merge: unknown operation [lindex $item 0]"
      }
    }
  }
  $encoder end
}

set channel [open $out/patch_wires.txt]
set nets [dict create]
set name ""
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    dict set nets $name {}
  } elseif {$name eq ""} {
    error "patch_merge: operation before the first net"
  } else {
    dict lappend nets $name $line
  }
}
close $channel
if {[dict size $nets] == 0} {
  error "patch_merge: no wire in patch_wires.txt"
}

dict for {name ops} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch_merge: net $name is not in the database"
  }
  build_wire $net $ops
  # Read back, each wire must give the operations written
  if {[patch_wire_operations [$net getWire]] ne [lsearch -all -inline -not -index 0 $ops rule]
      && [patch_wire_operations [$net getWire]] ne $ops} {
    error "patch_merge: the wire of $name reads back otherwise than written"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "patch_merge: $unrouted nets have no wire"
}
if {![design_is_routed]} {
  error "patch_merge: the design has unrouted nets"
}
puts "patch_merge: [dict size $nets] wires built"
write_db $out/patch.odb
