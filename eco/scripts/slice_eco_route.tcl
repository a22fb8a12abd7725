# ============================================================================
# slice_eco_route.tcl
# Detailed route of the slice ECO's new and freed nets, frozen wires held
# ============================================================================
#
# The detailed router takes every net that has wire or a guide, and moves
# frozen wires that it meets, so that a route of a few hundred nets walked
# the whole slice. Here every net that keeps its frozen wire is held as
# fixed special wiring of the same shapes while the router runs, so that it
# routes only the nets that slice_eco.tcl left without wire, around the
# frozen wires. The session starts from the DEF of slice_eco.tcl's database
# and the guides of its global route; afterwards each held net gets its own
# wire back unchanged, and the database is written.

source flow/common/read_asap7.tcl
source eco/scripts/wire_shapes.tcl

set build $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

proc stop {message} {
  error "slice_eco_route: $message"
}

asap7_read_lefs $asap7_dir/lef/fakeregfile_128x64.lef
read_def $build/eco_place.def
set block [ord::get_db_block]
set summary [dict create]

# Nets without wire are the ones to route; every other routed net is held,
# or, with ECO_FREE_ALL set, loses its wire and is routed again along it
set free_all [expr {[info exists ::env(ECO_FREE_ALL)] && $::env(ECO_FREE_ALL) eq "1"}]
set gcell_x [[$block getGCellGrid] getGridX]
set gcell_step [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set die_x [[$block getDieArea] xMax]
set die_y [[$block getDieArea] yMax]
if {$gcell_step <= 0 || [lindex $gcell_x 0] != 0} {
  stop "unexpected global routing grid: [lrange $gcell_x 0 2]"
}

# A net routed again without a guide of the placement step's global route
# is guided along its frozen wire: the global routing cells that the wire
# crosses, one more on each side, and each pin's box, since the router may
# take another access point of a pin than the frozen wire's
proc guide_of_wire {net wire} {
  global gcell_step die_x die_y
  set step $gcell_step
  set lines {}
  foreach box [wire_boxes $wire] {
    lassign $box layer x1 y1 x2 y2
    if {![string match M* $layer]} {
      continue
    }
    # One global routing cell more on each side, so that the router's own
    # access point of each pin lies in the guide too
    set line [format "%d %d %d %d %s" [expr {max(0, ($x1 / $step - 1) * $step)}] \
      [expr {max(0, ($y1 / $step - 1) * $step)}] [expr {min($die_x, (($x2 + $step - 1) / $step + 1) * $step)}] \
      [expr {min($die_y, (($y2 + $step - 1) / $step + 1) * $step)}] $layer]
    if {$line ni $lines} {
      lappend lines $line
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach layer {M1 M2 M3 M4} {
      set line [format "%d %d %d %d %s" [expr {max(0, ([$box xMin] / $step - 1) * $step)}] \
        [expr {max(0, ([$box yMin] / $step - 1) * $step)}] \
        [expr {min($die_x, (([$box xMax] + $step - 1) / $step + 1) * $step)}] \
        [expr {min($die_y, (([$box yMax] + $step - 1) / $step + 1) * $step)}] $layer]
      if {$line ni $lines} {
        lappend lines $line
      }
    }
  }
  return $lines
}


set to_route [dict create]
set wire_guides [dict create]
set held_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set to_route [$net getName] 1
    }
  } elseif {$free_all} {
    dict set wire_guides [$net getName] [guide_of_wire $net $wire]
    dict set to_route [$net getName] 1
    odb::dbWire_destroy $wire
  } else {
    dict set held_wires [$net getName] [wire_hold $net]
  }
}
dict set summary nets_held [dict size $held_wires]
dict set summary nets_to_route [dict size $to_route]
dict set summary nets_guided_by_wire [dict size $wire_guides]

# The guides of the nets to route
set source [open $build/eco_place.guide]
set guides [open $build/eco_route.guide w]
set kept 0
set name ""
set keep 0
while {[gets $source line] >= 0} {
  if {$name eq "" && $line ne "(" && $line ne ")"} {
    set name $line
    set keep [expr {[dict exists $to_route $name] && ![dict exists $wire_guides $name]}]
    incr kept $keep
  }
  if {$keep} {
    puts $guides $line
  }
  if {$line eq ")"} {
    set name ""
  }
}
close $source
dict for {name lines} $wire_guides {
  puts $guides $name
  puts $guides "("
  puts $guides [join $lines \n]
  puts $guides ")"
  incr kept
}
close $guides
if {$kept != [dict size $to_route]} {
  stop "$kept of [dict size $to_route] nets to route have guides"
}
read_guides $build/eco_route.guide

set_routing_layers -signal M2-M6 -clock M5-M6
tee -variable route_log [list detailed_route -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log]
if {[llength $counts] == 0} {
  stop "no violation count in the detailed route log"
}
set violations [lindex $counts end]
dict set summary drc_violations $violations

# Each held net gets its frozen wire back
dict for {name wire} $held_wires {
  wire_release [$block findNet $name] $wire
}
if {![design_is_routed]} {
  stop "the design has unrouted nets"
}
write_db $build/eco_route.odb

set report [open $build/reports/eco_route_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]
if {$violations > 0} {
  stop "$violations violations left after detailed routing"
}
