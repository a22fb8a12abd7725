# ============================================================================
# eco_hold.tcl
# Top ECO swaps taken back where FF hold needs them
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set mode $::env(TOP_ECO_MODE)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl

top_read_corner $::env(TOP_ECO_IN) FF $::env(TOP_ECO_SDC) spef_first $::env(TOP_SPEF)

set block [ord::get_db_block]
set swaps [eco_read_swaps $reports/eco_swaps.txt]
set hold_margin 2e-12
set hold_before [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Hold misses through swapped cells
# ----------------------------------------------------------------------------

# A swapped cell on a path under the margin steps back toward its routed
# flavor, hold cells first, until the path meets the margin. No cell goes
# past the flavor that it had in the routed database (endpoint_hold is in
# patch_common.tcl).

proc flavor_rank {master} {
  regexp {_(L|R|SL)$} $master -> flavor
  return [dict get {L 0 R 1 SL 2} $flavor]
}

set reverted 0
set unmet {}
set path_ends [find_timing_paths -path_delay min -slack_max [expr {$hold_margin * 1e12}] \
  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set paths [lmap path_end $path_ends {eco_path_pins $path_end}]
foreach path $paths {
  lassign $path data_pins clock_pins
  set endpoint [lindex $data_pins 0]
  set swapped {}
  foreach name [concat $data_pins $clock_pins] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {$cell eq ""} {
      continue
    }
    set inst_name [get_full_name $cell]
    if {[dict exists $swaps $inst_name] && $inst_name ni $swapped} {
      lappend swapped $inst_name
    }
  }
  if {[llength $swapped] == 0} {
    continue
  }
  set ordered [concat [lsearch -all -inline -glob $swapped hold*] \
                      [lsearch -all -inline -not -glob $swapped hold*]]
  foreach round {1 2} {
    foreach name $ordered {
      if {[endpoint_hold $endpoint] >= $hold_margin} {
        break
      }
      set cell [eco_cell $name]
      lassign [dict get $swaps $name] original current
      if {[flavor_rank [get_property $cell ref_name]] <= [flavor_rank $original]} {
        continue
      }
      set target [eco_flavor_step $cell $::eco_slower]
      eco_swap $cell $target
      dict set swaps $name [list $original $target]
      incr reverted
    }
  }
  set slack [endpoint_hold $endpoint]
  if {$slack < $hold_margin} {
    lappend unmet "$endpoint [format %.1f [expr {$slack * 1e12}]]"
  }
}

# ----------------------------------------------------------------------------
# Hold at output ports
# ----------------------------------------------------------------------------

# A scan chain that ends on a register of an early clock branch can miss its
# output port's hold budget with every cell of the path already at the
# slowest flavor: in top run 15, chain 8 ends on pos_out_data[76], whose
# clock comes 52 ps at FF before the budget's reference, and sign-off read
# -4.4 ps at scan_out[8]. The port's own buffer then becomes the hold buffer
# of the same size (patch_port_hold_swap), which keeps the input wire and,
# where the output via is off the bar that both masters' outputs share,
# moves it along its track, so that no other wire changes.
set port_swaps {}
set port_ends [find_timing_paths -path_delay min -to [all_outputs] \
  -slack_max [expr {$hold_margin * 1e12}] -group_path_count 100 -endpoint_path_count 1]
set port_pins [lmap path_end $port_ends {lindex [[$path_end path] pins] 0}]
foreach port_pin $port_pins {
  set endpoint [get_full_name $port_pin]
  set unmet [lmap item $unmet {
    if {[lindex $item 0] eq $endpoint} continue
    set item
  }]
  set net [[ord::get_db_block] findNet $endpoint]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: no driver on $endpoint"
  }
  set before [[$driver getMaster] getName]
  patch_port_hold_swap $driver
  set slack [[lindex [find_timing_paths -path_delay min -to $port_pin] 0] slack]
  lappend port_swaps "[$driver getName] $before [[$driver getMaster] getName] [format %.1f [expr {$slack * 1e12}]]"
  if {$slack < $hold_margin} {
    lappend unmet "$endpoint [format %.1f [expr {$slack * 1e12}]]"
  }
}

# Swaps taken back in full leave the list
dict for {name masters} $swaps {
  if {[lindex $masters 0] eq [lindex $masters 1]} {
    dict unset swaps $name
  }
}
eco_write_swaps $reports/eco_swaps.txt $swaps
write_db $::env(TOP_ECO_OUT)

set report [open $reports/eco_hold_$mode.rpt w]
puts $report [format "%-22s %.1f" hold_ff_before_ps [expr {$hold_before}]]
puts $report [format "%-22s %.1f" hold_ff_after_ps [sta::worst_slack -min]]
puts $report [format "%-22s %d" steps_back $reverted]
puts $report [format "%-22s %d" swaps [dict size $swaps]]
foreach item $port_swaps {
  puts $report "port buffer swapped    $item"
}
foreach item $unmet {
  puts $report "hold unmet             $item"
}
close $report
