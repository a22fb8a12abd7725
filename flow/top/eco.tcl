# ============================================================================
# eco.tcl
# Top grid via and threshold voltage ECO at SS
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl

top_read_corner $out/patch.odb SS $::env(TOP_SDC) sdc_first $::env(TOP_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [dict create]
set footprints [eco_footprints]
dict set summary setup_ss_before_ps [format %.1f [sta::worst_slack -max]]

# ----------------------------------------------------------------------------
# Grid vias at the router's markers
# ----------------------------------------------------------------------------

# The router's last markers in runs 11 and 12b lay between a signal and a
# via pad of the grid's M2 to M7 stacks, which -repair_pdn_vias did not
# remove. This stage removes the whole stack there, so that no pad is left
# without its via. Each rail meets a strap of its net every 5.4 um, so the
# rail stays fed from the stacks beside it. A marker between two signals,
# or one with no grid via within 50 nm, is kept and stops the final stage.
proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc sbox_rect {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

proc sbox_layers {sbox} {
  if {![$sbox isVia]} {
    return [list [[$sbox getTechLayer] getName]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# A stack's own shapes: its vias and the filled pads between them, never
# a rail or a strap
proc stack_shape {sbox dbu} {
  set rect [sbox_rect $sbox]
  lassign $rect x0 y0 x1 y1
  if {$x1 - $x0 > 1.2 * $dbu || $y1 - $y0 > 1.2 * $dbu} {
    return 0
  }
  return [expr {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"}]
}

set drc_file [open $reports/route_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all -inline -line \
  {^violation type: .*\n\s*srcs: .*\n\s*bbox = .*$} $drc_text]
if {[llength $markers] != [regexp -all -line {^violation type:} $drc_text]} {
  error "eco: unparsed marker in $reports/route_drc.rpt"
}

set kept {}
set cleared 0
set vias_report [open $reports/eco_vias.rpt w]
set removed_total 0
foreach marker $markers {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $marker -> mx0 my0 mx1 my1 layer]} {
    error "eco: marker without a box: $marker"
  }
  set bloat 0.05
  set area [list [expr {round(($mx0 - $bloat) * $dbu)}] [expr {round(($my0 - $bloat) * $dbu)}] \
                 [expr {round(($mx1 + $bloat) * $dbu)}] [expr {round(($my1 + $bloat) * $dbu)}]]
  set supply {}
  set signal 0
  foreach src [regexp -all -inline {net:\S+} $marker] {
    set net [$block findNet [string range $src 4 end]]
    if {$net eq "NULL"} {
      error "eco: marker net [string range $src 4 end] is not in the database"
    }
    if {[$net isSpecial]} {
      lappend supply $net
    } else {
      incr signal
    }
  }
  set removed 0
  foreach net $supply {
    if {$signal == 0} {
      break
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[stack_shape $sbox $dbu]} {
          lappend shapes $sbox
        }
      }
    }

    # Seed with the vias that have a shape on the marker's layer, then take
    # in every shape of the stack that touches what is taken
    set region {}
    foreach sbox $shapes {
      if {[$sbox isVia] && $layer in [sbox_layers $sbox] && [box_overlaps [sbox_rect $sbox] $area]} {
        lappend region [sbox_rect $sbox]
      }
    }
    if {[llength $region] == 0} {
      continue
    }
    set stack {}
    set grown 1
    while {$grown} {
      set grown 0
      foreach sbox $shapes {
        if {$sbox in $stack} {
          continue
        }
        foreach rect $region {
          if {[box_overlaps [sbox_rect $sbox] $rect]} {
            lappend stack $sbox
            lappend region [sbox_rect $sbox]
            set grown 1
            break
          }
        }
      }
    }
    foreach sbox $stack {
      puts $vias_report "[$net getName] [join [sbox_layers $sbox] -] [format {%.3f %.3f %.3f %.3f} \
        {*}[lmap value [sbox_rect $sbox] {expr {double($value) / $dbu}}]]"
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  # A short with a supply whose shapes the router's own via repair
  # (-repair_pdn_vias) removed after it wrote its report is gone: the supply
  # has no shape on the marker's layer there any more
  if {$removed == 0 && [llength $supply] > 0 && $signal > 0} {
    set present 0
    foreach net $supply {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {$layer in [sbox_layers $sbox] && [box_overlaps [sbox_rect $sbox] $area]} {
            set present 1
          }
        }
      }
    }
    if {!$present} {
      puts $vias_report "cleared: no [join [lmap net $supply {$net getName}] ,] shape left on $layer at $mx0 $my0 $mx1 $my1"
      incr cleared
      continue
    }
  }
  if {$removed == 0} {
    lappend kept $marker
  }
  incr removed_total $removed
}
close $vias_report
dict set summary route_markers [llength $markers]
dict set summary grid_shapes_removed $removed_total
dict set summary markers_cleared $cleared
dict set summary markers_kept [llength $kept]

# The markers left for the final stage, in the router's format
set kept_file [open $reports/eco_drc.rpt w]
foreach marker $kept {
  puts $kept_file $marker
}
close $kept_file

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# Paths from input ports keep a wider margin. In run 12b sign-off chose a
# reference register for the port budgets whose clock came 17 ps later at SS
# than the one this session chooses (438.0 ps against 420.8 ps), so its
# input paths read 17 ps less slack here than there.
set setup_margin 10e-12
set port_margin  25e-12

proc endpoint_slack {pin} {
  set path_ends [find_timing_paths -path_delay max -to [get_pins $pin]]
  if {[llength $path_ends] == 0} {
    error "eco: no setup path to $pin"
  }
  return [[lindex $path_ends 0] slack]
}

# Order of the cells tried on a path: the capture register, the logic on
# the path, the buffer that alone clocks a launching slice, and last the
# hold cells, since these carry the path's hold margin at FF
proc setup_candidates {data_pins clock_pins} {
  set register {}
  set logic {}
  set branch {}
  set hold {}
  set first [get_cells -quiet -of_objects [get_pins -quiet [lindex $data_pins 0]]]
  if {$first ne ""} {
    lappend register $first
  }
  foreach name [lrange $data_pins 1 end-1] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match HB* [get_property $cell ref_name]]} {
      lappend hold $cell
    } else {
      lappend logic $cell
    }
  }
  set launch [get_cells -quiet -of_objects [get_pins -quiet [lindex $data_pins end]]]
  if {$launch ne "" && [get_property $launch ref_name] eq "qar_slice" && [llength $clock_pins] > 1} {
    set driver_pin [get_pins [lindex $clock_pins 1]]
    set net [sta::sta_to_db_net [get_nets -of_objects $driver_pin]]
    if {[llength [$net getITerms]] == 2} {
      lappend branch [get_cells -of_objects $driver_pin]
    }
  }
  return [concat $register $logic $branch $hold]
}

set swaps [dict create]
proc record_swap {cell target} {
  global swaps
  set name [get_full_name $cell]
  if {![dict exists $swaps $name]} {
    dict set swaps $name [list [get_property $cell ref_name] $target]
  } else {
    dict set swaps $name [list [lindex [dict get $swaps $name] 0] $target]
  }
  eco_swap $cell $target
}

set unmet {}
set path_ends [find_timing_paths -path_delay max -slack_max [expr {$port_margin * 1e12}] \
  -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
dict set summary setup_endpoints_seen [llength $path_ends]

# Path objects do not outlive a swap, so the paths are read first
set paths [lmap path_end $path_ends {eco_path_pins $path_end}]
foreach path $paths {
  lassign $path data_pins clock_pins
  set endpoint [lindex $data_pins 0]
  set margin $setup_margin
  if {[get_cells -quiet -of_objects [get_pins -quiet [lindex $data_pins end]]] eq ""} {
    set margin $port_margin
  }
  if {[endpoint_slack $endpoint] >= $margin} {
    continue
  }
  set candidates [setup_candidates $data_pins $clock_pins]
  foreach round {1 2} {
    foreach cell $candidates {
      if {[endpoint_slack $endpoint] >= $margin} {
        break
      }
      set target [eco_flavor_step $cell $::eco_faster]
      if {$target ne ""} {
        record_swap $cell $target
      }
    }
  }
  set slack [endpoint_slack $endpoint]
  if {$slack < $margin} {
    lappend unmet "$endpoint [format %.1f [expr {$slack * 1e12}]]"
  }
}
dict set summary setup_unmet [llength $unmet]

# ----------------------------------------------------------------------------
# Slew at SS
# ----------------------------------------------------------------------------

# A pin over its slew limit gets a faster flavor of its net's driver. The
# swap stays only where it brings the pin within the limit.
tee -variable slew_text {report_check_types -max_slew -violators -digits 4}
set slew_unmet {}
set slew_seen {}
foreach {line name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_text] {
  if {$name in $slew_seen} {
    continue
  }
  lappend slew_seen $name
  set pin [get_pins $name]
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver_pin]
  set original [get_property $cell ref_name]
  set slew [get_property $pin slew_max]
  while {$slew > $limit} {
    set target [eco_flavor_step $cell $::eco_faster]
    if {$target eq ""} {
      break
    }
    eco_swap $cell $target
    set slew [get_property $pin slew_max]
  }
  if {$slew > $limit} {
    eco_swap $cell $original
    lappend slew_unmet "$name [format %.1f $slew]"
  } elseif {[get_property $cell ref_name] ne $original} {
    set target [get_property $cell ref_name]
    eco_swap $cell $original
    record_swap $cell $target
  }
}
if {[llength $slew_seen] == 0 && [string match *VIOLATED* $slew_text]} {
  error "eco: unparsed slew report"
}
dict set summary slew_pins [llength $slew_seen]
dict set summary slew_unmet [llength $slew_unmet]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

if {[dict size [eco_footprints]] != [dict size $footprints]} {
  error "eco: the number of instances changed"
}
dict for {name footprint} [eco_footprints] {
  if {$footprint ne [dict get $footprints $name]} {
    error "eco: $name changed its footprint or place"
  }
}

dict set summary swaps [dict size $swaps]
dict set summary setup_ss_after_ps [format %.1f [sta::worst_slack -max]]
eco_write_swaps $reports/eco_swaps.txt $swaps
write_db $out/eco_speed.odb

set report [open $reports/eco_speed.rpt w]
dict for {key value} $summary {
  puts $report [format "%-22s %s" $key $value]
}
foreach item $unmet {
  puts $report "setup unmet          $item"
}
foreach item $slew_unmet {
  puts $report "slew unmet           $item"
}
close $report
puts [join [lmap {key value} $summary {format "%-22s %s" $key $value}] \n]
