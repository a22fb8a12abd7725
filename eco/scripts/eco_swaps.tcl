# ============================================================================
# eco_swaps.tcl
# Threshold voltage swaps of the slice ECO
# ============================================================================
#
# Procedures shared by the ECO's placement session (estimated parasitics)
# and its last session on the routed database (extracted parasitics): the
# corners and constraints that both load, and the flavor swaps.
# flow/top/eco_common.tcl gives the flavor steps. The caller sets ::summary,
# ::swaps (a dict of swapped cells and their first masters), ::parasitics
# (extracted, or the estimate_parasitics option that renews them),
# and the environment's ECO_HOLD_FLOOR_PS.

# Threshold voltage steps on every path whose slack at SS is under the
# margin, capture register first, then the path's logic from the endpoint
# back; each swap is kept only while the endpoint is still short.
proc endpoint_slack {pin} {
  # The instance's brackets are escaped, a bus pin's index is not
  set slash [string last / $pin]
  set pattern "[string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]][string range $pin $slash end]"
  set path_ends [find_timing_paths -path_delay max -to [get_pins $pattern]]
  if {[llength $path_ends] == 0} {
    error "eco_swaps: no setup path to $pin"
  }
  return [[lindex $path_ends 0] slack]
}

# A swap drops the estimated parasitics of the cell's nets, which are
# estimated again before any slack is read. Extracted parasitics stay.
proc flavor_swap {cell target} {
  eco_swap $cell $target
  if {$::parasitics ne "extracted"} {
    estimate_parasitics $::parasitics
  }
}
proc flavor_swaps {margin step} {
  global swaps summary
  set path_ends [find_timing_paths -path_delay max -slack_max [expr {$margin * 1e12}] \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  # Path objects do not outlive a swap, so each path's cells are read
  # first, by name: the capture register, then the data path from the end
  set paths {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    set names {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set cell_name [string range $name 0 [expr {$slash - 1}]]
      if {$cell_name ni $names} {
        lappend names $cell_name
      }
    }
    lappend paths [list $endpoint $names]
  }
  set unmet 0
  set held {}
  set hold_floor [expr {min([sta::worst_slack -min -corner FF], $::env(ECO_HOLD_FLOOR_PS) * 1e-12)}]
  foreach path $paths {
    lassign $path endpoint names
    if {[endpoint_slack $endpoint] >= $margin} {
      continue
    }
    set cells [lmap name $names {eco_cell $name}]
    foreach round {1 2} {
      foreach cell $cells {
        if {[endpoint_slack $endpoint] >= $margin} {
          break
        }
        set name [get_full_name $cell]
        if {$name in $held} {
          continue
        }
        set target [eco_flavor_step $cell $::eco_faster]
        if {$target ne ""} {
          set original [get_property $cell ref_name]
          flavor_swap $cell $target
          # A swap that takes hold at FF under the floor goes back
          if {[sta::worst_slack -min -corner FF] < $hold_floor} {
            flavor_swap $cell $original
            lappend held $name
            continue
          }
          if {![dict exists $swaps $name]} {
            dict set swaps $name $original
          }
        }
      }
    }
    if {[endpoint_slack $endpoint] < $margin} {
      incr unmet
    }
  }
  dict set summary ${step}_swap_paths [llength $paths]
  dict set summary ${step}_swap_unmet $unmet
  dict set summary ${step}_swaps_held [llength $held]
  dict set summary swapped_cells [dict size $swaps]
}

# SS and FF with the kit's cells and the macro's typical view at both, as
# the slice's route and ECO stages load them
proc eco_read_corners {} {
  global asap7_dir asap7_flavors
  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavor $asap7_flavors {
      foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                      OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavor}_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $asap7_dir/lib/NLDM/asap7sc7p5t_$file
      }
    }
    read_liberty -corner $corner $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
  }
  asap7_setup_design
  set_wire_rc -clock -layer M5
}

# The functional constraints with the clock tree built; any warning stops
proc eco_read_sdc {sdc} {
  set ::clock_tree_built 1
  tee -variable sdc_log [list read_sdc $sdc]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
    error "eco: SDC: $line"
  }
}
