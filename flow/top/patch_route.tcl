# ============================================================================
# patch_route.tcl
# Detailed route of the top patch's nets, every other wire held, in rounds
# ============================================================================
#
# The held route follows the slice ECO's (eco/scripts/slice_eco_route.tcl),
# which is an input of the slice ECO's stages and is left as it is.
# The detailed router takes every net that has wire or a guide and moves
# wires that it meets, and a probe in the slice ECO's record saw its first
# pass walk the whole die. As in the slice ECO's route, every net that keeps
# its wire is therefore held as fixed special wiring of the same shapes
# while the router runs (wire_shapes.tcl), and only the nets to route are
# routed, along patch_place.tcl's guides. Each held net then gets its own
# wire back unchanged.
#
# The router does not judge every rule against held wiring: in run 16b's
# first route, with 0 markers of its own, sign-off's routing check found 22
# corner spacings, each between a routed net and a held one. So each round
# (TOP_PATCH_STEP route) is followed by a session (TOP_PATCH_STEP check) in
# which the router's checker (drt::check_drc) reads the whole die from the
# round's DEF, every wire a plain one, and each marker that the starting
# layout (patch_place.tcl's DEF, checked the same way in round 0) did not
# have frees the nets that it names for the next round. Each step runs in a
# session of its own: the router keeps the design that its first call in a
# session read, held nets as special ones, and a check before the route
# left it without access points (DRT-1231). Round 1 routes the nets that
# patch_place.tcl left without wire; a check with no new marker ends the
# stage, and TOP_PATCH_ROUNDS rounds without that stop it.
#
# The session starts from DEF, as the slice ECO's route does. The DEF holds
# no module hierarchy, and the top's database does (85 module instances): a
# database written here, and the parasitics extracted from it, named
# hierarchical nets such as u_csr/_0071_ as flat ones, which a timing
# session did not find (1,001 parasitics warnings in the first trial). So
# the last round writes only the wires of the nets that any round routed,
# as the wire encoder's operations (patch_wires.txt), and patch_merge.tcl
# builds them into patch_place.tcl's database.

source eco/scripts/wire_shapes.tcl
source [file dirname [info script]]/patch_common.tcl

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

set round $::env(TOP_PATCH_ROUND)
set rounds $::env(TOP_PATCH_ROUNDS)
set step $::env(TOP_PATCH_STEP)
if {$step eq "check"} {
  set input [expr {$round == 0 ? "$out/patch_place.def" : "$out/patch_route_$round.def"}]
} elseif {$step eq "route"} {
  set input [expr {$round == 1 ? "$out/patch_place.def" : "$out/patch_route_[expr {$round - 1}].def"}]
} else {
  error "patch_route: unknown step $step"
}

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $input
set block [ord::get_db_block]
set summary [dict create]
dict set summary round $round

# The router's markers as {type layer box nets}, and those of a report
# that are not in a reference list, matched by type, layer and box
proc read_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all type nets box layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)$} $text] {
    set names {}
    foreach src [split [string trim $nets] " "] {
      if {[string match net:* $src]} {
        lappend names [string range $src 4 end]
      }
    }
    lappend markers [list $type $layer $box $names]
  }
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    error "patch_route: unparsed marker in $file"
  }
  return $markers
}
proc new_markers {markers reference} {
  set known [dict create]
  foreach marker $reference {
    dict set known [lrange $marker 0 2] 1
  }
  return [lmap marker $markers {
    if {[dict exists $known [lrange $marker 0 2]]} continue
    set marker
  }]
}

# ----------------------------------------------------------------------------
# Check: markers against the starting layout's, and the nets to route again
# ----------------------------------------------------------------------------

if {$step eq "check"} {
  if {$round == 0} {
    drt::check_drc -output_file $reports/patch_drc_start.rpt
    read_markers $reports/patch_drc_start.rpt
    puts "patch_route: the starting layout has [llength [read_markers $reports/patch_drc_start.rpt]] markers"
    exit 0
  }
  drt::check_drc -output_file $reports/patch_drc_check_$round.rpt
  set added [new_markers [read_markers $reports/patch_drc_check_$round.rpt] \
    [read_markers $reports/patch_drc_start.rpt]]
  set free [dict create]
  foreach marker $added {
    foreach name [lindex $marker 3] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "patch_route: marker net $name is not in the layout"
      }
      if {![$net isSpecial]} {
        dict set free [$net getName] 1
      }
    }
  }
  set report [open $reports/patch_route_check_$round.rpt w]
  puts $report [format "%-20s %s" round $round]
  puts $report [format "%-20s %s" new_markers [llength $added]]
  puts $report [format "%-20s %s" nets_freed [dict size $free]]
  foreach marker $added {
    puts $report "new marker           $marker"
  }
  close $report
  if {[llength $added] > 0} {
    if {[dict size $free] == 0} {
      error "patch_route: round $round left [llength $added] new markers on no signal net"
    }
    if {$round >= $rounds} {
      error "patch_route: [llength $added] new markers after round $round of $rounds"
    }
    set channel [open $out/patch_free_[expr {$round + 1}].txt w]
    puts $channel [join [dict keys $free] \n]
    close $channel
    puts "patch_route: round $round leaves [llength $added] new markers, [dict size $free] nets to route again"
    exit 0
  }

  # No new marker: the wires of every net that a round routed
  set channel [open $out/patch_routed_$round.txt]
  set routed [split [string trim [read $channel]] \n]
  close $channel
  set channel [open $out/patch_wires.txt w]
  foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "patch_route: net $name has no wire after the route"
    }
    puts $channel [list net $name]
    foreach line [patch_wire_operations [$net getWire]] {
      puts $channel $line
    }
  }
  close $channel
  puts "patch_route: round $round leaves no new marker; [llength $routed] nets routed"
  exit 0
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set to_route [dict create]
if {$round == 1} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set to_route [$net getName] 1
    }
  }
} else {
  set channel [open $out/patch_free_$round.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "patch_route: net $name to free is not in the layout"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set to_route $name 1
  }
  close $channel
}

set held_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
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
set guides [open $out/patch_route_$round.guide w]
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
read_guides $out/patch_route_$round.guide

set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_log [list detailed_route -output_drc $reports/patch_drc_$round.rpt \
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
if {$violations > 0} {
  error "patch_route: $violations violations left after detailed routing in round $round"
}

# Nets that any round routed
set routed [dict create]
if {$round > 1} {
  set channel [open $out/patch_routed_[expr {$round - 1}].txt]
  foreach name [split [string trim [read $channel]] \n] {
    dict set routed $name 1
  }
  close $channel
}
dict for {name value} $to_route {
  dict set routed $name 1
}
set channel [open $out/patch_routed_$round.txt w]
puts $channel [join [dict keys $routed] \n]
close $channel

set report [open $reports/patch_route_$round.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]
write_def $out/patch_route_$round.def
