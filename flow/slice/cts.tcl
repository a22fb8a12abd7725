# ============================================================================
# cts.tcl
# Slice clock tree and timing repair
# ============================================================================

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/place.odb

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. The macro has only
# its typical view, which serves both corners under the SDC's derate.
set macro_lib $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
define_corners SS FF
foreach corner {SS FF} {
  foreach flavor $asap7_flavors {
    foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                    OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                    SEQ_${flavor}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $asap7_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $macro_lib
}
asap7_setup_design
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The platform estimates clock wires at 51 ohm/um, nearly three times M5's
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

read_sdc $::env(SLICE_SDC)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off clk here and hung
# on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      lappend failures "[$inst getName]/$pin is not on clk"
      continue
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}
if {[llength $macro_clocks] != 16} {
  lappend failures "found [llength $macro_clocks] macro clock pins, expected 16"
}
if {[llength $failures] > 0} {
  error "cts: [join $failures \n]"
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load

# Nets four levels above the leaves of the ungated register tree.
# Leaves behind a clock gate are skipped, as the macros run every cycle.
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set driver $inst
  set ungated 0
  while {1} {
    set input [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      set ungated [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
      break
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$source getInst] getMaster] getName]]} {
      break
    }
    set driver [$source getInst]
  }
  if {!$ungated} {
    continue
  }
  set branch_driver $inst
  for {set level 0} {$level < 4} {incr level} {
    set branch [[lindex [lmap iterm [$branch_driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    set source [$branch getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set branch_driver [$source getInst]
  }
  if {$source ne "NULL"} {
    lassign [$source getAvgXY] found x y
    dict set branches [$branch getName] [list $x $y $branch]
  }
}
if {[dict size $branches] == 0} {
  error "cts: the register tree has no ungated leaf buffers (clkbuf_leaf_*)"
}

# The macro clock pins lie 35 um or more from the nearest register leaf and
# load it with 25 fF each, which left them 330 ps late when hung on one.
# Each macro gets a strong leaf buffer of its own beside its clock pins, and
# the eight are fed by one trunk buffer in the middle of the macro row, so
# that they match each other for the record update loop. The trunk is fed
# four levels above the register leaves, which puts the macros near the
# registers' mean latency.
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_pins {}
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  dict lappend macro_pins [$iterm getInst] [list $iterm $x $y]
}

set x 0
set y 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  incr x $pin_x
  incr y $pin_y
}
set x [expr {$x / [llength $macro_clocks]}]
set y [expr {$y / [llength $macro_clocks]}]
set nearest ""
set distance ""
dict for {name branch} $branches {
  lassign $branch branch_x branch_y net
  set d [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
  if {$distance eq "" || $d < $distance} {
    set distance $d
    set nearest $net
  }
}
# The macro buffers draw the largest currents of the macro row, and the
# channel rails are 18 nm wide, so each buffer is set under the nearest core
# M5 strap pair, where its rails meet the via stack. A BUFx16f 3.7 um from
# the pair read 7 mV of drop on its rails alone.
# Centres of the core's VDD M5 straps, which run the core's full height.
# Those that would cross a macro's halo are not laid, so only straps that
# exist are taken, and the macros' own straps are left out.
set core_height [[$block getCoreArea] dy]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
        && [$box yMax] - [$box yMin] > 0.8 * $core_height} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
proc under_strap {x y} {
  global straps
  set best ""
  foreach strap $straps {
    lassign $strap centre low high
    if {$y < $low || $y > $high} {
      continue
    }
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  if {$best eq ""} {
    error "cts: no M5 strap reaches ($x, $y)"
  }
  return $best
}
set core [$block getCoreArea]
set x [expr {[under_strap $x $y] - [$leaf_master getWidth] / 2}]

set trunk_buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_trunk]
set trunk [odb::dbNet_create $block clknet_macro_trunk]
$trunk setSigType CLOCK
[$trunk_buffer findITerm A] connect $nearest
[$trunk_buffer findITerm Y] connect $trunk
$trunk_buffer setLocation $x $y
$trunk_buffer setPlacementStatus PLACED
puts [format "macro trunk from %s %.1f um away" [$nearest getName] [expr {double($distance) / $dbu}]]

dict for {inst pins} $macro_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set x [expr {[under_strap $x $y] - [$leaf_master getWidth] / 2}]

  set macro [lindex [split [$inst getName] .] 0]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_$macro]
  set leaf [odb::dbNet_create $block clknet_$macro]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf
  foreach pin $pins {
    [lindex $pin 0] connect $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

report_clock_skew -setup -scenes SS -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -scenes SS -digits 1 >> $build/reports/cts_skew.rpt
report_clock_min_period

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets move to the registers' mean clock arrival once the tree
# exists, so the SDC is read again.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SLICE_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "cts: SDC: $line"
}
estimate_parasitics -placement

set summary [dict create]
dict set summary tree_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary tree_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Timing repair and legalisation
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout are repaired at both corners, since the
# placement's repair saw only SS and left FF slew misses on a long net.
repair_design -slew_margin 10 -cap_margin 10

# The functional SDC holds scan_en at 0, which hides the shift paths from
# scan input to scan input. The case is lifted during repair, so that they
# get hold buffers too, and set again for the reports.
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The record update loop keeps 50 ps of setup for a later ECO, so setup is
# repaired with a wider margin. Hold takes 15 ps, since flat timing reads
# hold inside a partition some picoseconds worse than the partition alone.
# The 1,400 short scan paths need that many buffers again, which passes the
# resizer's default cap of 20% of the cells (RSZ-0060) with plain buffers,
# so the kit's hold cells are freed for this repair alone. The hold buffers
# land partly on the macros' write data, so setup is repaired once more
# without removing them.
repair_timing -setup -setup_margin 60 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_buffer_removal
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
report_clock_skew -setup -scenes SS -digits 1 >> $build/reports/cts_skew.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $build/reports/cts_hold.rpt

set macros     [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set write_data [get_pins -of_objects $macros -filter "name =~ wdata_in*"]
report_checks -path_delay max -scenes SS -through $read_data -to $write_data \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/cts_loop.rpt

dict set summary record_loop_ps [format %.1f [path_slack $read_data $write_data]]
set summary [dict merge $summary [report_timing_summary $build/reports/cts_timing.rpt]]
dict set summary setup_ss_ps    [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary hold_ff_ps     [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $build/cts.sdc
write_db $build/cts.odb

set report [open $build/reports/cts_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-18s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-18s %s" $key $value}] \n]
