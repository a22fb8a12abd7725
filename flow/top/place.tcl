# ============================================================================
# place.tcl
# Placement, repair and first timing of qar_top
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/pdn.odb
foreach lib $::env(TOP_SS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

global_placement -density 0.55 -timing_driven -routability_driven

# The regions of the floorplan have served their purpose here. Buffers from
# repair join no group, and a fence would force legalization to move them far,
# so every region goes before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/common/scan_stitch.tcl
set scan_total [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set core_flops [scan_flops_of $block clk]
set cfg_flops  [scan_flops_of $block cfg_clk]
if {[llength $core_flops] + [llength $cfg_flops] != $scan_total} {
  error "place: [llength $core_flops] clk and [llength $cfg_flops] cfg_clk scan flops of $scan_total"
}

# The position flops hang on a short clock branch from the pin, about
# 500 ps ahead of the other clk flops, so they end chain 8, where every
# shift path into them is late enough for hold.
set position_flops {}
set other_flops {}
foreach inst $core_flops {
  if {[regexp {^pos_(out_)?(valid|data\\?\[[0-9]+\\?\])\$} [$inst getName]]} {
    lappend position_flops $inst
  } else {
    lappend other_flops $inst
  }
}
if {[llength $position_flops] != 161} {
  error "place: found [llength $position_flops] position flops, expected 161"
}
lassign [scan_split $other_flops 3] chain_8 chain_9 chain_10
set chain_8 [concat [scan_keep_sync_off_end $chain_8] [lindex [scan_split $position_flops 1] 0]]

# Chains 8 to 10 hold the clk flops and chain 11 the cfg_clk flops alone
set listing {}
set index 8
foreach chain [list $chain_8 $chain_9 $chain_10 [lindex [scan_split $cfg_flops 1] 0]] {
  set chain  [scan_keep_sync_off_end $chain]
  set input  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set output [scan_free_output $block "scan_out\[$index\]"]
  set last_qn [scan_thread $block $chain $input]

  # The port takes the last flop's output net directly
  set port [$block findBTerm "scan_out\[$index\]"]
  $port connect $last_qn
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  lappend listing [list $index [llength $chain] port [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# Chains 0 to 7 leave the last slice through its lockup latch, which changes
# half a cycle late, so a rising-edge flop near the scan pins retimes them
# before scan_out
set clock [[$block findBTerm clk] getNet]
set last_slice [$block findInst {g_slice\[7\].u_slice}]
if {$last_slice eq "NULL"} {
  error {place: no instance g_slice\[7\].u_slice}
}
for {set index 0} {$index < 8} {incr index} {
  set from_slice [[$last_slice findITerm "scan_out\[$index\]"] getNet]
  if {$from_slice eq "NULL"} {
    set from_slice [odb::dbNet_create $block "scan_slice_out_$index"]
    [$last_slice findITerm "scan_out\[$index\]"] connect $from_slice
  }
  set output [scan_free_output $block "scan_out\[$index\]"]
  set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
  set box [$pin getBBox]
  scan_add_cell $block DFFHQNx1_ASAP7_75t_L scan_end_$index [$box xMin] [expr {[$box yMax] + 2000}] \
    [dict create CLK $clock D $from_slice QN $output]
  lappend listing [list $index "8 slices + 1" end_flop "g_slice\[0\].u_slice" scan_end_$index]
}
scan_write_chains $reports/scan_chains.rpt [lsort -integer -index 0 $listing]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, so buffer_ports and repair_design
# would leave its net, which reaches every scan flop, unbuffered. It is freed
# for the repair and held again for the reports.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Legalization moves a few drivers far enough to break a slew limit again, so
# repair and legalization run a second time.
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose

write_db $out/place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set summary [open $reports/place_summary.rpt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}

# own logic and Vt mix
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# spine from the slice rows
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qar_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set spine_area 0.0
set die_w [[$block getDieArea] dx]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $spine_y0 && $y < $spine_y1} {
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spine_use [expr {$spine_area / (double($die_w) * ($spine_y1 - $spine_y0))}]

note $summary [format "%-28s %10d" "top cells (no taps)" $cells]
note $summary [format "%-28s %10.1f um2" "top cell area" $area]
note $summary [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
note $summary [format "%-28s %10.1f %% (%.2f um high)" "spine utilization" \
  [expr {100.0 * $spine_use}] [expr {double($spine_y1 - $spine_y0) / $dbu}]]
note $summary [format "%-28s %10.1f ps" "WNS setup, SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
note $summary [format "%-28s %10.1f ps" "TNS setup, SS" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

report_checks -path_delay max -group_path_count 3 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_drv.rpt

# Endpoints within 100 ps of failing, grouped by the units at either end.
# Each row gives the worst path of its group with its logic levels.
proc unit_of {name} {
  regexp {^([A-Za-z0-9_]+)} $name -> unit
  return $unit
}
proc levels_of {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  if {![[get_property $path_end startpoint] is_top_level_port]} {
    incr levels -1
  }
  return $levels
}

set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 100 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set key "[unit_of $start] [unit_of $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [levels_of $path_end] $start $end]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 \
    [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

set paths [open $reports/place_paths.rpt w]
puts $paths [format "%-14s %-14s %9s %9s %6s  %s" from to endpoints slack levels "worst path"]
dict for {key row} $groups {
  lassign $row count slack levels start end
  puts $paths [format "%-14s %-14s %9d %9.1f %6d  %s -> %s" \
    {*}$key $count $slack $levels $start $end]
}
close $paths
