# ============================================================================
# cts.tcl
# Top clock trees, position branch and timing repair
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/place.odb

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session
define_corners SS FF
foreach lib $::env(TOP_SS_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(TOP_FF_LIBS) {
  read_liberty -corner FF $lib
}
read_sdc $::env(TOP_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The platform estimates clock wires at 51 ohm/um, nearly three times M5's
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Position flops off the trunk
# ----------------------------------------------------------------------------

# pos_valid and pos_data are timed from the clock pin, so their flops leave
# the tree here and hang on a short branch from the pin after it is built
set clock [[$block findBTerm clk] getNet]
set position_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^pos_(valid|data\\?\[[0-9]+\\?\])\$} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock} {
    error "cts: [$inst getName] is not clocked from the clk port"
  }
  $pin disconnect
  lappend position_flops $inst
}
if {[llength $position_flops] != 161} {
  error "cts: found [llength $position_flops] position flops, expected 161"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The slices are sinks with the insertion delay of their timing view, so
# the top's registers meet the slices' internal registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load

# Position branch: one buffer at the pin and four leaves by height
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_master   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]

set branch_buffer [odb::dbInst_create $block $branch_master clkbuf_position_branch]
set branch [odb::dbNet_create $block clknet_position_branch]
$branch setSigType CLOCK
[$branch_buffer findITerm A] connect $clock
[$branch_buffer findITerm Y] connect $branch
$branch_buffer setLocation [expr {[$core xMin] + 2 * $dbu}] [$pin_box yMin]
$branch_buffer setPlacementStatus PLACED

set placed [lsort -integer -index 2 [lmap inst $position_flops {
  concat [list $inst] [$inst getLocation]
}]]
set total [llength $placed]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $placed [expr {$group * $total / 4}] [expr {($group + 1) * $total / 4 - 1}]]
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_position_$group]
  set leaf [odb::dbNet_create $block clknet_position_$group]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $leaf
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

report_clock_skew -setup -scenes SS -digits 1 > $reports/cts_skew.rpt
report_clock_latency -scenes SS -digits 1 >> $reports/cts_skew.rpt

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets move to the registers' mean clock arrival once the tree
# exists, so the SDC is read again
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "cts: SDC: $line"
}
estimate_parasitics -placement

set summary [dict create]
dict set summary tree_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary tree_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Timing repair and legalization
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout at both corners
repair_design -slew_margin 10 -cap_margin 10

# The functional SDC holds scan_en at 0, which hides the shift paths from
# scan input to scan input. The case is lifted during repair, so that they
# get hold buffers too, and set again for the reports.
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
set_case_analysis 0 $enable_port
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "cts: placement: $line"
}

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup -scenes SS -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $reports/cts_hold.rpt

dict set summary setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary tns_ss_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set summary hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $out/cts.sdc
write_db $out/cts.odb

set report [open $reports/cts_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-18s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-18s %s" $key $value}] \n]
