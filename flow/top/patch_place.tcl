# ============================================================================
# patch_place.tcl
# Clock buffers at far register clock pins, placement of the patch's new
# cells, and the global route of the nets that the patch changes
# ============================================================================
#
# In top run 16 sign-off read a clock slew of 88.8 ps at TT (limit 60 ps) on
# 12 register clock pins of u_exc_select's gated capture clock: the tree
# builder had put the buffers of its last level 70 to 100 um from these
# registers, which hung on the far end of the buffers' wires. Each net with
# a register clock pin over the target slew here gets a buffer at the
# centroid of those pins, which then drives them alone, so that the long
# wire carries one buffer input and the registers hang on short wires.
# The buffer is the net driver's flavor. It makes the moved registers'
# clock later by about its own delay; run 16's hold slack into them at FF
# was 15.4 ps or more, and the patch's check session times hold again.
#
# Then every cell that the patch added (here and in patch_hold.tcl) is
# legalized with every other cell locked; the nets whose pins changed, and
# the nets with wire on M1 to M3 within the halo of a new cell, lose their
# wire; and the incremental global route gives the guides along which
# patch_route.tcl routes them.

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl
source eco/scripts/wire_shapes.tcl

top_read_corner $out/patch_hold.odb TT $::env(TOP_SDC) spef_first $out/route.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [dict create]
set slew_target 50.0
set free_reach [expr {round(1.0 * $dbu)}]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

set register_pattern {^(DFF|SDF|DLL|DHL)}
set far [dict create]
set register_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp $register_pattern [get_property $cell ref_name]]} {
    continue
  }
  incr register_pins
  if {[get_property $pin slew_max] > $slew_target} {
    set net [get_nets -of_objects $pin]
    dict lappend far [get_full_name $net] $pin
    set far_net([get_full_name $net]) $net
  }
}
if {$register_pins == 0} {
  error "patch: no register clock pin found"
}
dict set summary register_clock_pins $register_pins

set changed_nets {}
set channel [open $reports/patch_nets.txt]
set changed_nets [split [string trim [read $channel]] \n]
close $channel

set clock_buffers {}
set index 0
dict for {net_name pins} $far {
  set net $far_net($net_name)
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "patch: clock net $net_name has [llength $driver] drivers"
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_cells -of_objects $driver] ref_name] -> flavor]} {
    error "patch: the driver of $net_name has no flavor"
  }
  set sx 0.0
  set sy 0.0
  set worst 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set x [expr {$sx / [llength $pins] / $dbu}]
  set y [expr {$sy / [llength $pins] / $dbu}]
  set name patch_clk_$index
  incr index
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$flavor -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set buffer [patch_driver_of [lindex $pins 0]]
  if {![string match ${name}* [$buffer getName]]} {
    error "patch: [get_full_name [lindex $pins 0]] is driven by [$buffer getName] after the insertion"
  }
  set new_net [[$buffer findITerm Y] getNet]
  $new_net setSigType CLOCK
  if {[$db_net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$db_net getNonDefaultRule]
  }
  lappend changed_nets [$db_net getName] [$new_net getName]
  lappend clock_buffers [format "%s %s %d pins, worst %.1f ps, at %.2f %.2f" \
    [$buffer getName] $net_name [llength $pins] $worst $x $y]
}
dict set summary clock_buffers_added [llength $clock_buffers]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

set new_insts {}
set status [dict create]
foreach inst [$block getInsts] {
  if {[string match patch_* [$inst getName]]} {
    lappend new_insts $inst
    $inst setPlacementStatus PLACED
  } elseif {[$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "patch: placement: $line"
}
set moves {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lappend moves [format "%s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict set summary cells_added [llength $new_insts]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set touched [dict create]
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: changed net $name is not in the database"
  }
  dict set touched $name $net
}
dict set summary nets_changed [dict size $touched]

set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [expr {[$box xMin] - $free_reach}] [expr {[$box yMin] - $free_reach}] \
    [expr {[$box xMax] + $free_reach}] [expr {[$box yMax] + $free_reach}]]
}
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set near 0
  foreach shape [wire_boxes [$net getWire]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni {M1 V1 M2 V2 M3}} {
      continue
    }
    foreach box $new_boxes {
      lassign $box a1 b1 a2 b2
      if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {$near} {
    dict set touched [$net getName] $net
    incr neighbours
  }
}
dict set summary nets_freed_near_new $neighbours

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set summary nets_to_route [dict size $touched]
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt

global_connect
write_guides $out/patch_place.guide
write_def $out/patch_place.def
write_db $out/patch_place.odb

set report [open $reports/patch_place.rpt w]
dict for {key value} $summary {
  puts $report [format "%-22s %s" $key $value]
}
foreach item $clock_buffers {
  puts $report "clock buffer           $item"
}
foreach item $moves {
  puts $report "placed                 $item"
}
close $report
puts [join [lmap {key value} $summary {format "%-22s %s" $key $value}] \n]
