# ============================================================================
# slice_eco.tcl
# Replace rule ECO on the frozen routed slice database
# ============================================================================
#
# Reads the frozen slice's final database and the cones that eco_cone.py
# took from the resynthesized slice, and:
#   1. builds each cone as new cells, joined at its edge to the frozen nets
#      that the same register and macro pins, or equal logic, drive there;
#   2. moves the loads of each changed endpoint's net onto the new cone's
#      output, and removes the frozen cells that then drive nothing;
#   3. places the new cells with every frozen cell locked, repairs timing on
#      the new cells alone, and routes the touched nets globally;
#   4. writes the database, its DEF and the route guides of the nets to
#      route again, for the detailed route (slice_eco_route.tcl).
# Extraction, the last flavor steps (slice_eco_swaps.tcl), fill, GDS and
# timing views follow.

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl
source flow/top/eco_common.tcl
source eco/scripts/eco_swaps.tcl
source eco/scripts/wire_shapes.tcl
package require json

set frozen_db $::env(ECO_FROZEN_DB)
set build     $::env(ECO_BUILD)
set cone_file $::env(ECO_CONE)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $frozen_db

eco_read_corners
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

eco_read_sdc $::env(SLICE_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary [dict create]

set channel [open $cone_file]
set cone [json::json2dict [read $channel]]
close $channel

proc stop {message} {
  error "slice_eco: $message"
}

# The database keeps a netlist name's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

# A database name as the netlists write it
proc netlist_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

# Filler cells come back in the fill stage
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
dict set summary fillers_removed $fillers

# The incremental global route starts from the frozen routing
global_route -start_incremental

set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
dict set summary frozen_cells [dict size $frozen_cells]

# ----------------------------------------------------------------------------
# Edge nets
# ----------------------------------------------------------------------------

# An edge net is the net that a register or macro pin drives in the frozen
# database, or a frozen net that drives the same logic (eco_cone.py's
# signature match on the frozen routed netlist), whose driving cell must
# still be the one named there.
set edge_nets [dict create]
dict for {name edge} [dict get $cone edges] {
  switch -- [dict get $edge kind] {
    pin {
      set inst [find_inst [dict get $edge instance]]
      if {$inst eq "NULL"} {
        stop "edge $name: no instance [dict get $edge instance] in the frozen database"
      }
      set iterm [$inst findITerm [dict get $edge pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "edge $name: no net on [dict get $edge instance]/[dict get $edge pin]"
      }
      dict set edge_nets $name [$iterm getNet]
    }
    net {
      set found NULL
      foreach candidate [dict get $edge frozen] {
        set net [find_net [dict get $candidate net]]
        if {$net eq "NULL"} {
          continue
        }
        set driver [output_iterm $net]
        if {$driver ne "NULL" && [netlist_name [[$driver getInst] getName]] eq [dict get $candidate instance]
            && [[$driver getMTerm] getName] eq [dict get $candidate pin]} {
          set found $net
          break
        }
      }
      if {$found eq "NULL"} {
        stop "edge $name: none of its frozen nets is in the database with its driver"
      }
      dict set edge_nets $name $found
    }
    default {
      stop "edge $name: edges of kind [dict get $edge kind] are not handled"
    }
  }
}
dict set summary edge_nets [dict size $edge_nets]

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

# Each target's endpoints are the register and macro input pins that its net
# reaches in the resynthesized netlist. In the frozen database the same pins
# hang on one buffer tree from one root net. The tree's loads move to the
# new output, so that every buffer and hold cell stays in place, and the
# root keeps its frozen driver for any new logic that reads it.
proc tree_endpoints {net} {
  set endpoints {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend endpoints {*}[tree_endpoints [$out getNet]]
        }
      }
    } else {
      lappend endpoints "[netlist_name [$inst getName]]:[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend endpoints "port:[netlist_name [$net getName]]"
  }
  return $endpoints
}

proc root_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return $net
    }
    foreach in [[$driver getInst] getITerms] {
      if {[$in isInputSignal]} {
        set net [$in getNet]
        break
      }
    }
  }
}

set targets [dict create]
dict for {target loads} [dict get $cone target_loads] {
  set roots {}
  foreach load $loads {
    lassign [split $load :] inst_name pin_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      stop "target $target: no endpoint instance $inst_name in the frozen database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "target $target: no net on $load"
    }
    set root [root_net $iterm]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  if {[llength $roots] != 1} {
    stop "target $target: its endpoints hang on [llength $roots] root nets"
  }
  set root [lindex $roots 0]
  set frozen_endpoints [lsort [tree_endpoints $root]]
  if {$frozen_endpoints ne [lsort $loads]} {
    stop "target $target: root [$root getName] reaches $frozen_endpoints, not [lsort $loads]"
  }
  dict set targets $target $root
}
dict set summary targets [dict size $targets]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

proc eco_name {name} {
  return "eco_[string map {\\ "" / _ . _ $ _ \[ _ \] _} $name]"
}

set new_nets [dict create]
proc cone_net {name} {
  global block edge_nets new_nets
  if {[dict exists $edge_nets $name]} {
    return [dict get $edge_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block [eco_name $name]]
    if {$net eq "NULL"} {
      stop "cannot create net [eco_name $name]"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

set new_cells {}
foreach cell [dict get $cone cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    stop "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [eco_name [dict get $cell name]]]
  if {$inst eq "NULL"} {
    stop "cannot create instance [eco_name [dict get $cell name]]"
  }
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [cone_net $net_name]
  }
  lappend new_cells $inst
}
dict set summary cells_added_cone [llength $new_cells]

# The targets' loads move from the frozen roots to the new outputs. A new
# cell that reads a root as an edge net keeps it: moved too, it closed the
# cone on itself (trial 10: record_new, the frozen root of s2_report[127],
# is also the edge of the new cone's OR4, and the loop ran through
# eco_new_or_carried)
set new_cell_names [dict create]
foreach inst $new_cells {
  dict set new_cell_names [$inst getName] 1
}
set moved_nets {}
dict for {target root} $targets {
  set net_name [dict get $cone targets $target]
  if {![dict exists $new_nets $net_name]} {
    stop "target $target: the cone does not drive $net_name"
  }
  set new_net [dict get $new_nets $net_name]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $new_cell_names [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  lappend moved_nets $root $new_net
}
global_connect

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A frozen logic cell whose outputs reach nothing is removed, and so on back
# through its fan-in, so that the old cones do not stay as floating logic.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|TIE)} $name]} {
    return 0
  }
  return 1
}

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# The cells and emptied nets are destroyed once the incremental global
# route has ended, which keeps every net it tracks until then; meanwhile the
# cells stay where they are, unconnected and locked.
set removed {}
set dead_insts {}
set empty_nets {}
set candidates {}
foreach root [dict values $targets] {
  set driver [output_iterm $root]
  if {$driver ne "NULL"} {
    lappend candidates [$driver getInst]
  }
}
while {[llength $candidates] > 0} {
  set next {}
  foreach inst $candidates {
    if {[$inst getName] in $removed || ![is_logic $inst] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [output_iterm $net]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {$net ni $empty_nets} {
          lappend empty_nets $net
        }
      } elseif {[$net getWire] ne "NULL"} {
        lappend moved_nets $net
      }
    }
    lappend removed [$inst getName]
    lappend dead_insts $inst
  }
  set candidates $next
}
dict set summary cells_removed_dead [llength $removed]
set channel [open $build/reports/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells it connects to,
# in passes, so that a chain of new cells follows its placed ends; then
# detailed placement legalizes the new cells alone.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set placed [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  set progress 0
  foreach inst $new_cells {
    set name [$inst getName]
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $frozen_cells $other_name] || [dict exists $placed $other_name]} {
          lassign [inst_centre $other_inst] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
    }
    if {$count > 0} {
      set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $xs / $count))}]
      set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $ys / $count))}]
      if {![dict exists $placed $name]} {
        incr progress
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
  if {$progress == 0 && [dict size $placed] == [llength $new_cells]} {
    break
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  stop "[expr {[llength $new_cells] - [dict size $placed]}] new cells found no placed neighbour"
}

proc lock_frozen {} {
  global block frozen_cells
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_frozen {} {
  global block frozen_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $frozen_cells $name] 3]
    }
  }
}

proc legalize {step} {
  lock_frozen
  detailed_placement
  tee -variable legal_log {check_placement -verbose}
  unlock_frozen
  if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
    stop "$step: placement: $line"
  }
}

legalize "first placement"


# The new and changed nets are routed globally, so that the repair reads
# the parasitics of their routes: the placement estimate read the frozen
# slice 12.6 ps better than its extraction, and the new cells' first trial
# 68 ps better.
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_place.rpt
global_route -start_incremental
set parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing repair on the new cells
# ----------------------------------------------------------------------------

# Frozen cells are not touched by the repair: it sizes and swaps the new
# cells alone, without buffers, which would need a frozen load's pin.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
estimate_parasitics $parasitics

# ----------------------------------------------------------------------------
# Frozen drivers that the new loads take near their capacitance limit
# ----------------------------------------------------------------------------

# An edge net keeps its frozen driver, and a flavor step does not make a
# driver's limit any larger. Where the new cells' inputs take a frozen
# driver over ECO_CAP_FRACTION of its Liberty limit at a corner (trial 10:
# _12597_/Y drove 14 frozen and 18 new inputs, 28.4 fF at FF against a
# limit of 23.04 fF), a new buffer at the new loads' mean place takes them
# over, so that the driver keeps its frozen loads and the buffer's input.
# A logic cell that takes ECO_CAP_NEW_LOADS new inputs or more gets one too
# (trial 12: _12596_ took 18 new inputs and _12655_ 31, and a frozen path
# through both to a macro's write data missed setup by 3.5 ps in sign-off).
# The global route's estimate decides; the fraction leaves room for the
# detailed route's wire.
proc driver_capacitance {net_name} {
  tee -quiet -variable text [list report_check_types -max_capacitance -net $net_name]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $text -> pin limit cap]} {
    stop "no capacitance check read on $net_name: $text"
  }
  return [list $pin $limit $cap]
}

set cap_fraction $::env(ECO_CAP_FRACTION)
set buffer_master [$db findMaster $::env(ECO_CAP_BUFFER)]
if {$buffer_master eq "NULL"} {
  stop "no master $::env(ECO_CAP_BUFFER)"
}
set cap_buffers {}
foreach net [$block getNets] {
  set driver [output_iterm $net]
  if {$driver eq "NULL" || ![dict exists $frozen_cells [[$driver getInst] getName]]} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $frozen_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  lassign [driver_capacitance [netlist_name [$net getName]]] pin limit cap
  set many [expr {[llength $new_loads] >= $::env(ECO_CAP_NEW_LOADS) && ![is_buffer [[$driver getInst] getMaster]]}]
  if {$cap <= $cap_fraction * $limit && !$many} {
    continue
  }
  # The resizer's insertion keeps the estimated parasitics consistent; the
  # same edit made in the database stopped the repair (EST-0104)
  set name eco_capbuf_[llength $cap_buffers]
  set xs 0
  set ys 0
  set load_pins {}
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
    lappend load_pins [netlist_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set location [list [expr {double($xs) / [llength $new_loads] / $dbu}] [expr {double($ys) / [llength $new_loads] / $dbu}]]
  insert_buffer -buffer_cell [$buffer_master getName] -net [netlist_name [$net getName]] \
    -load_pins [get_pins $load_pins] -location $location -buffer_name $name -net_name ${name}_out
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[string match ${name}* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    stop "the buffer $name is not on [$net getName]"
  }
  foreach iterm $new_loads {
    if {[[$iterm getNet] getName] eq [$net getName]} {
      stop "[[$iterm getInst] getName] is still on [$net getName] after $name"
    }
  }
  lappend new_cells $buffer
  lappend cap_buffers [format "%s %s %.2f fF of %.2f fF, %d new loads" $name $pin $cap $limit [llength $new_loads]]
}
dict set summary cap_buffers [llength $cap_buffers]
set channel [open $build/reports/eco_cap_buffers.txt w]
puts $channel "# ECO_CAP_FRACTION $cap_fraction, global route estimate, worst corner"
puts $channel [join $cap_buffers \n]
close $channel
if {[llength $cap_buffers] > 0} {
  legalize "capacitance buffers"
  estimate_parasitics $parasitics
}

dict set summary place_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary place_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/eco_place_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/eco_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_place_electrical.rpt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  puts [join [lmap {name value} $summary {format "%-20s %s" $name $value}] \n]
  exit 0
}

repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
legalize "repair placement"
estimate_parasitics $parasitics

# Then frozen and new cells on the paths still short of the margin take a
# faster flavor, which keeps each cell's footprint and place
unset_dont_touch [get_cells *]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
set swaps [dict create]
flavor_swaps $setup_margin place

estimate_parasitics $parasitics
dict set summary repair_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary repair_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/eco_repair_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/eco_repair_hold.rpt

# Frozen cells keep their place and footprint; a master may differ only by
# a flavor swap
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} {
    continue
  }
  lassign [dict get $frozen_cells $name] master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    stop "frozen cell $name moved"
  }
  if {[[$inst getMaster] getName] ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    if {$base ne $now} {
      stop "frozen cell $name changed from $master to [[$inst getMaster] getName]"
    }
    incr resized
  }
}
dict set summary frozen_flavor_swaps $resized
puts [join [lmap {name value} $summary {format "%-20s %s" $name $value}] \n]
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair"} {
  puts [join [lmap {name value} $summary {format "%-20s %s" $name $value}] \n]
  exit 0
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# The new and moved nets, and every net on a cell that is new or changed
# more than by a flavor step (a flavor keeps the footprint, pins and place,
# so its wires stay)
set touched [dict create]
foreach net $moved_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name]} {
    lassign [dict get $frozen_cells $name] master x y
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    if {$base eq $now && [list {*}[$inst getLocation]] eq [list $x $y]} {
      continue
    }
  } else {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict set summary nets_touched [dict size $touched]

# The frozen wires stay fixed in the route, so the new cells' nets can take
# only tracks that no frozen wire holds. Held to the wires over the new cells
# alone, the route of the first trial kept over a thousand markers in the
# update logic, where most of the new cells stand. Frozen nets with wire on
# M1 to M4, or a via between them, within the halo of a new cell are
# therefore routed again too, which frees the tracks around the new cells.
set halo [expr {round($::env(ECO_FREE_HALO_UM) * $dbu)}]
set bin [expr {2 * $dbu}]
array set near {}
foreach box $new_boxes {
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend near($i,$j) $box
    }
  }
}
proc near_new_cell {x1 y1 x2 y2} {
  global near bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists near($i,$j)]} {
        continue
      }
      foreach box $near($i,$j) {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
          return 1
        }
      }
    }
  }
  return 0
}
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach shape [wire_boxes [$net getWire]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in {M1 V1 M2 V2 M3 V3 M4} && [near_new_cell $x1 $y1 $x2 $y2]} {
      dict set touched [$net getName] $net
      incr neighbours
      break
    }
  }
}
dict set summary nets_freed_near_new $neighbours

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set summary nets_rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

foreach inst $dead_insts {
  odb::dbInst_destroy $inst
}
foreach net $empty_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    incr added
  }
}
dict set summary cells_added $added

# The detailed route runs in a session of its own (slice_eco_route.tcl),
# which reads this database as DEF and the global route's guides of the
# nets to route
global_connect
write_guides $build/eco_place.guide
write_def $build/eco_place.def
write_db $build/eco_place.odb

set report [open $build/reports/eco_place_summary.rpt w]
dict for {name value} $summary {
  puts $report [format "%-20s %s" $name $value]
}
close $report
puts [join [lmap {name value} $summary {format "%-20s %s" $name $value}] \n]
