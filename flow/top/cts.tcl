# ============================================================================
# cts.tcl
# Top clock trees, slice branches and two-corner repair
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
source [file dirname [info script]]/hold_cells.tcl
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
  if {![regexp {^pos_(out_)?(valid|data\\?\[[0-9]+\\?\])\$} [$inst getName]]} {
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
# Slices off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the slices on one tree with the clock gates and
# balances it coarsely against the registers. Gated registers then came out
# 600 ps after the position flops. The slices leave the tree here and are
# hung on it afterwards, each from the branch whose arrival puts its
# internal registers at the top registers' mean.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qar_slice"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock} {
    error "cts: [$inst getName] is not clocked from the clk port"
  }
  $pin disconnect
  lappend slice_pins $pin
}
if {[llength $slice_pins] != 8} {
  error "cts: found [llength $slice_pins] slices, expected 8"
}

# Internal insertion of the slice, the mean of its view's early and late
# clock tree paths at SS
set slice_lib [lsearch -inline -glob $::env(TOP_SS_LIBS) *qar_slice_ss.lib]
set lib_text [read [open $slice_lib]]
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $lib_text -> value]} {
    error "cts: no ${kind}_clock_tree_path in $slice_lib"
  }
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
puts [format "slice insertion %.1f ps (%.1f to %.1f)" $slice_insertion {*}$insertion]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------

# Mean arrival at the top's own registers, position flops aside
sta::worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {![string match */CLK $name] || [regexp {^pos_(out_)?(valid|data\\?\[[0-9]+\\?\])\$} $name]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]
set slice_target [expr {$register_mean - $slice_insertion}]
puts [format "top registers: %d, mean arrival %.1f ps; slice pin target %.1f ps" $count $register_mean $slice_target]

# Each slice takes a BUFx12f beside its clock pin, fed from the tree net
# within 300 um whose driver arrival, plus about 30 ps for the buffer and
# 0.1 ps a micron of wire, comes nearest the target. Within 100 um the west
# column found no net early enough.
set slice_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
  lappend candidates [list [$output getNet] $arrival {*}[$inst getLocation]]
}

# A feed longer than 150 um takes a second BUFx12f at its middle. Run 12b's
# sign-off read 332 to 344 ps of slew at SS, against the 320 ps limit, at
# the end of 280 um of unbuffered feed to the branch buffers of slices 4
# and 0.
set feed_limit 150.0

proc slice_distance {candidate pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign $candidate net arrival x y
  return [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
}

# The nearest candidate to the target, with correction added to the
# estimate of every feed that takes a repeater
proc slice_choose {pin correction} {
  set best ""
  set best_error ""
  foreach candidate $::candidates {
    set distance [slice_distance $candidate $pin]
    if {$distance > 300} {
      continue
    }
    set estimate [expr {[lindex $candidate 1] + 30.0 + 0.1 * $distance}]
    if {$distance > $::feed_limit} {
      set estimate [expr {$estimate + $correction}]
    }
    set error [expr {abs($estimate - $::slice_target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within 300 um of [[$pin getInst] getName]"
  }
  return $best
}

proc slice_suffix {pin} {
  regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _ suffix
  return $suffix
}

proc slice_place {inst x y} {
  set core [$::block getCoreArea]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 10 * $::dbu))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - 10 * $::dbu))}]
  $inst setPlacementStatus PLACED
}

proc slice_hook {pin candidate} {
  set suffix [slice_suffix $pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign $candidate net arrival x y
  set buffer [odb::dbInst_create $::block $::slice_master clkbuf_slice_$suffix]
  set branch [odb::dbNet_create $::block clknet_slice_$suffix]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  slice_place $buffer $pin_x $pin_y
  if {[slice_distance $candidate $pin] <= $::feed_limit} {
    [$buffer findITerm A] connect $net
    return
  }
  set repeater [odb::dbInst_create $::block $::slice_master clkbuf_slice_${suffix}_feed]
  set feed [odb::dbNet_create $::block clknet_slice_${suffix}_feed]
  $feed setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  slice_place $repeater [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
}

proc slice_unhook {pin} {
  set suffix [slice_suffix $pin]
  foreach name [list clkbuf_slice_${suffix}_feed clkbuf_slice_$suffix] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set chosen [dict create]
foreach pin $slice_pins {
  set candidate [slice_choose $pin 0.0]
  slice_hook $pin $candidate
  dict set chosen $pin $candidate
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max

# The estimate above takes no account of the repeater. Each repeated feed
# is chosen again once, with the estimate corrected by what its first
# choice measured.
set rehooked 0
foreach pin $slice_pins {
  set candidate [dict get $chosen $pin]
  set distance [slice_distance $candidate $pin]
  if {$distance <= $feed_limit} {
    continue
  }
  set measured [get_property [sta::find_pin "[[$pin getInst] getName]/clk"] arrival_max_rise]
  set correction [expr {$measured - ([lindex $candidate 1] + 30.0 + 0.1 * $distance)}]
  set better [slice_choose $pin $correction]
  puts [format "%-22s feed %.0f um, arrival %.1f ps, correction %.1f ps" \
    [[$pin getInst] getName] $distance $measured $correction]
  if {[lindex $better 0] eq [lindex $candidate 0]} {
    continue
  }
  slice_unhook $pin
  slice_hook $pin $better
  incr rehooked
}
if {$rehooked > 0} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
}

foreach pin $slice_pins {
  set name [[$pin getInst] getName]
  puts [format "%-22s clk arrival %.1f ps, target %.1f ps" $name \
    [get_property [sta::find_pin "$name/clk"] arrival_max_rise] $slice_target]
}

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
repair_timing -setup -setup_margin 20 -repair_tns 100
hold_cells_begin
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
hold_cells_end
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
set_case_analysis 0 $enable_port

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
