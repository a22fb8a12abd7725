# ============================================================================
# floorplan.tcl
# Slice outline, macro row, pins, taps and scan flops
# ============================================================================

source flow/common/read_asap7.tcl
source flow/common/scan_swap.tcl
source flow/slice/grid.tcl

set build $::env(SLICE_BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

asap7_read_lefs $asap7_dir/lef/fakeregfile_128x64.lef
asap7_read_liberty SS $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
read_verilog $build/synth.v
link_design qar_slice
asap7_setup_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Macros by master and name, u_bank<b>_lane<k>
set macros [dict create]
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getName] ne "fakeregfile_128x64"
      || ![regexp {u_bank([01])_lane([0-3])\.} [$inst getName] -> bank lane]} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  }
  dict set macros $lane $bank $inst
  set macro_area [expr {$macro_area + $area}]
}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bank {0 1} {
    if {![dict exists $macros $lane $bank]} {
      error "floorplan: no macro u_bank${bank}_lane$lane"
    }
  }
}

# Outline, frozen at RTL freeze
# The rule that sized it (the macros and 1.25 times the synthesized cells at
# 53%, 2:1) gave 125.28 x 62.64 um for the netlist of the freeze, and the
# outline stays there whatever the netlist now gives, since the top's
# database and the partition's pins rest on it. The rule's figure for this
# netlist is still reported. The height steps by 2.16 um (eight rows, 45 M4
# tracks), so that a mirrored slice stays on the row and track grid. The
# core is set in by four rows, because rails on the outline lose their vias
# (PDN-0195).
set utilization 0.53
set cell_growth 1.25
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]
set height_step 2.16
set margin 1.08
set rule_height $height_step
while {(2 * $rule_height - 2 * $margin) * ($rule_height - 2 * $margin) < $core_area} {
  set rule_height [expr {$rule_height + $height_step}]
}
set height 62.64
set width [expr {2.0 * $height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $asap7_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Each lane is a pair with bank 0 in R180 and bank 1 in MX, both pin edges
# facing a shared channel and the read data at the north end. The four pairs
# abut back to back, lane 0 to the west, flush with the south and west core
# edges. Row segments beside a macro that are shorter than 14 um get no tap,
# so the row left at the east end must be at least that long.
set macro_width  8.36
set channel      10.0
set pair_width   [expr {2 * $macro_width + $channel}]
set row_width    [expr {4 * $pair_width}]
set row_start    $margin
set row_bottom   $margin
set east_rows    [expr {$width - 2 * $margin - $row_width}]
if {$east_rows < 14.0} {
  error "floorplan: [format %.2f $east_rows] um of rows east of the macros, below 14 um"
}

for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {$row_start + $lane * $pair_width}]
  set bank0 [dict get $macros $lane 0]
  set bank1 [dict get $macros $lane 1]
  place_macro -macro_name [$bank0 getName] -orientation R180 \
    -location [list $left $row_bottom]
  place_macro -macro_name [$bank1 getName] -orientation MX \
    -location [list [expr {$left + $macro_width + $channel}] $row_bottom]
  $bank0 setPlacementStatus FIRM
  $bank1 setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# West to east: scan_in, results, rst_n, clk, scan_en, operations, scan_out
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_pins [concat [bus_bits scan_in 8] res_valid [bus_bits res_data 160] rst_n]
set east_pins [concat scan_en op_ev_valid [bus_bits op_ev_data 114] \
  op_leg_valid [bus_bits op_leg_data 80] [bus_bits scan_out 8]]

# Free M5 tracks, none along a core strap nor within 2 um of a corner. The
# straps end at the core edge, but a pin on their track would have to jog
# to enter the core.
set track_offset 0.012
set track_pitch  0.048
set clearance    0.048
set corner_keep  2.0
set strap_edge   [expr {$margin + $m5_offset - $m5_width / 2}]
set strap_span   [expr {2 * $m5_width + $m5_spacing}]
set free_tracks {}
set track_count [expr {int(($width - $track_offset) / $track_pitch)}]
for {set track 0} {$track <= $track_count} {incr track} {
  set x [expr {$track_offset + $track * $track_pitch}]
  if {$x < $corner_keep || $x > $width - $corner_keep} {
    continue
  }
  set phase [expr {fmod($x - $strap_edge + 10 * $m5_pitch, $m5_pitch)}]
  if {$phase > $m5_pitch - $clearance - $track_pitch / 2
      || $phase < $strap_span + $clearance + $track_pitch / 2} {
    continue
  }
  lappend free_tracks $x
}

# clk on the middle track, both halves at one pitch outwards from it
set middle [expr {$width / 2.0}]
set west_tracks {}
set east_tracks {}
set clk_x {}
foreach x $free_tracks {
  if {$clk_x eq "" && $x >= $middle - $track_pitch / 2} {
    set clk_x $x
  } elseif {$clk_x eq ""} {
    set west_tracks [linsert $west_tracks 0 $x]
  } else {
    lappend east_tracks $x
  }
}
set pin_count [expr {max([llength $west_pins], [llength $east_pins])}]
set step [expr {min([llength $west_tracks], [llength $east_tracks]) / $pin_count}]
if {$step < 2} {
  error "floorplan: $pin_count pins a side do not fit the north edge"
}

set pin_length 0.192
set pin_y [expr {$height - $pin_length / 2}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $pin_y] \
  -pin_size [list 0.024 $pin_length] -placed_status
set index 1
foreach pin [lreverse $west_pins] {
  place_pin -pin_name $pin -layer M5 -pin_size [list 0.024 $pin_length] \
    -location [list [lindex $west_tracks [expr {$index * $step - 1}]] $pin_y] -placed_status
  incr index
}
set index 1
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M5 -pin_size [list 0.024 $pin_length] \
    -location [list [lindex $east_tracks [expr {$index * $step - 1}]] $pin_y] -placed_status
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "floorplan: no scan_en net"
}
set swapped [scan_swap_flops $enable]
puts "Scan flops: $swapped"

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $build/reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "core area, sizing rule" $core_area]
puts $report [format "%-28s %10.3f x %.3f um" "outline, sizing rule" [expr {2.0 * $rule_height}] $rule_height]
puts $report [format "%-28s %10.3f x %.3f um" "outline" $width $height]
puts $report [format "%-28s %10.3f x %.3f um" "core" [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}]]
puts $report [format "%-28s %10d" "scan flops" $swapped]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-28s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report

write_db $build/floorplan.odb
