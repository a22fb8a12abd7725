# ============================================================================
# place.tcl
# Slice placement with port buffers and design repair
# ============================================================================

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
asap7_read_liberty SS $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
asap7_setup_design
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read, such as a name that matches nothing,
# and every finding of check_setup stops the stage.
tee -variable sdc_log [list read_sdc $::env(SLICE_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  lappend failures "SDC: $line"
}
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup: [string trim $setup_log]"
}
if {[llength $failures] > 0} {
  error "place: [join $failures \n]"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.62

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Eight chains of equal length, each ending in a lockup latch on its last
# flop's clock, so that chain k of the next slice takes the bit half a
# cycle later
source flow/common/scan_stitch.tcl
set scan_total [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set scan_flops [scan_flops_of $block clk]
if {$scan_total == 0 || [llength $scan_flops] != $scan_total} {
  error "place: [llength $scan_flops] of $scan_total scan flops are clocked from clk"
}

set listing {}
set index 0
foreach chain [scan_split $scan_flops 8] {
  set chain  [scan_keep_sync_off_end $chain]
  set input  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set output [scan_free_output $block "scan_out\[$index\]"]
  set last_qn [scan_thread $block $chain $input]

  set last [lindex $chain end]
  lassign [$last getLocation] x y
  scan_add_cell $block DLLx1_ASAP7_75t_L scan_lockup_$index $x $y \
    [dict create CLK [[$last findITerm CLK] getNet] D $last_qn Q $output]
  lappend listing [list $index [llength $chain] lockup [[lindex $chain 0] getName] [$last getName]]
  incr index
}
scan_write_chains $build/reports/scan_chains.rpt $listing

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------

# The functional mode holds scan_en by case analysis, and both commands
# leave a constant net alone. The case is lifted while they run, so that the
# scan enable reaches its 1,400 loads through a buffered net in shift mode,
# and is then set again.
set enable_port [get_ports scan_en]
set enable_case [sta::pin_case_logic_value [sta::find_pin scan_en]]
if {$enable_case in {0 1}} {
  unset_case_analysis $enable_port
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -match_cell_footprint

if {$enable_case in {0 1}} {
  set_case_analysis $enable_case $enable_port
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  lappend failures "placement: $line"
}

# Macros stay inside the core, apart from each other, in their planned
# orientation and fixed against later moves
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {u_bank([01])_lane} $name -> bank
  set planned [expr {$bank == 0 ? "R180" : "MX"}]
  if {[$inst getOrient] ne $planned} {
    lappend failures "macro $name is [$inst getOrient], planned $planned"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 16} {
  lappend failures "found [expr {[llength $boxes] / 2}] macros, expected 8"
}

# Every cell lies within 30 um of a tap cell in its own row
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set tap_reach [expr {30 * $dbu}]
set untapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_taps [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  set nearest [expr {$tap_reach + 1}]
  foreach tap $row_taps {
    set nearest [expr {min($nearest, abs($tap - $centre))}]
  }
  if {$nearest > $tap_reach} {
    incr untapped
  }
}
if {$untapped > 0} {
  lappend failures "$untapped cells lie more than 30 um from a tap in their row"
}

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  set grid_log ""
  if {[catch {tee -variable grid_log [list check_power_grid -net $net]} grid_error]} {
    append grid_log $grid_error
  }
  if {![regexp {All shapes on net \S+ are connected} $grid_log]
      || [regexp -line {^\[(WARNING|ERROR) PSM-[0-9]+\].*$} $grid_log line]} {
    lappend failures "power grid $net: [string trim $grid_log]"
  }
}
if {[llength $failures] > 0} {
  error "place: [join $failures \n]"
}

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary [report_timing_summary $build/reports/place_timing.rpt]

# Record update loop, from the macros' read data to their write data
set macros     [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set write_data [get_pins -of_objects $macros -filter "name =~ wdata_in*"]
dict set summary record_loop_ps [format %.1f [path_slack $read_data $write_data]]
report_checks -path_delay max -through $read_data -to $write_data \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/place_loop.rpt

write_sdc -no_timestamp $build/place.sdc
write_def $build/place.def
write_db $build/place.odb

# Global routing only estimates the overflow here, after the database is
# written, so that no guides are kept.
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/place_congestion.rpt -verbose]
if {![regexp -line {^Total\s.*$} $route_log total]} {
  error "place: no overflow total in the global route log"
}
dict set summary overflow [lindex $total end]

set report [open $build/reports/place_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-18s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-18s %s" $key $value}] \n]
