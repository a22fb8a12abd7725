# ============================================================================
# patch_route.tcl
# Detailed route of the top patch's nets, every other wire held
# ============================================================================
#
# The held route follows the slice ECO's (eco/scripts/slice_eco_route.tcl),
# which is an input of the slice ECO's stages and is left as it is.
# The detailed router takes every net that has wire or a guide and moves
# wires that it meets, and a probe in the slice ECO's record saw its first
# pass walk the whole die. As in the slice ECO's route, every net that keeps
# its wire is therefore held as fixed special wiring of the same shapes
# while the router runs (wire_shapes.tcl), and only the nets that
# patch_place.tcl left without wire are routed, along its guides. Each held
# net then gets its own wire back unchanged. The session starts from the
# DEF, as the slice ECO's route does. The DEF holds no module hierarchy,
# and the top's database does (85 module instances): a database written
# here, and the parasitics extracted from it, named hierarchical nets such
# as u_csr/_0071_ as flat ones, which a timing session did not find (1,001
# parasitics warnings in the first trial). So this session writes only the
# routed nets' wires, as the wire encoder's operations (patch_wires.txt),
# and patch_merge.tcl builds them into patch_place.tcl's database.

source eco/scripts/wire_shapes.tcl
source [file dirname [info script]]/patch_common.tcl

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $out/patch_place.def
set block [ord::get_db_block]
set summary [dict create]

set to_route [dict create]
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
  } else {
    dict set held_wires [$net getName] [wire_hold $net]
  }
}
dict set summary nets_held [dict size $held_wires]
dict set summary nets_to_route [dict size $to_route]
if {[dict size $to_route] == 0} {
  error "patch_route: no net to route"
}

# The guides of the nets to route
set source [open $out/patch_place.guide]
set guides [open $out/patch_route.guide w]
set kept 0
set name ""
set keep 0
while {[gets $source line] >= 0} {
  if {$name eq "" && $line ne "(" && $line ne ")"} {
    set name $line
    set keep [dict exists $to_route $name]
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
close $guides
if {$kept != [dict size $to_route]} {
  error "patch_route: $kept of [dict size $to_route] nets to route have guides"
}
read_guides $out/patch_route.guide

set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_log [list detailed_route -output_drc $reports/patch_drc.rpt \
  -droute_end_iter 30 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log]
if {[llength $counts] == 0} {
  error "patch_route: no violation count in the detailed route log"
}
set violations [lindex $counts end]
dict set summary drc_violations $violations

dict for {name wire} $held_wires {
  wire_release [$block findNet $name] $wire
}
if {![design_is_routed]} {
  error "patch_route: the design has unrouted nets"
}

set channel [open $out/patch_wires.txt w]
dict for {name value} $to_route {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "patch_route: net $name has no wire after the route"
  }
  puts $channel [list net $name]
  foreach line [patch_wire_operations [$net getWire]] {
    puts $channel $line
  }
}
close $channel

set report [open $reports/patch_route.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]
if {$violations > 0} {
  file delete $out/patch_wires.txt
  error "patch_route: $violations violations left after detailed routing"
}
