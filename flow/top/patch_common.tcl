# ============================================================================
# patch_common.tcl
# Timing session on a given set of parasitics, and the port buffer swap
# where the output via already stands on the shared bar
# ============================================================================

source [file dirname [info script]]/eco_common.tcl

# As eco_read_corner, with the parasitics named. The top's ECO stage reads
# the patch stage's extraction; eco_common.tcl itself is left as it is,
# since the slice ECO's stages take it among their inputs.
proc top_read_corner {odb corner sdc order spef} {
  read_db $odb
  define_corners $corner
  foreach lib $::env(TOP_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set ::clock_tree_built 1
  if {$order eq "spef_first"} {
    read_spef -corner $corner $spef
  } elseif {$order ne "sdc_first"} {
    error "top: unknown read order $order"
  }
  tee -variable sdc_log [list read_sdc $sdc]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
    error "top: SDC: $line"
  }
  read_spef -corner $corner $spef
}

# Hold slack of an endpoint's worst path, in seconds
proc endpoint_hold {pin} {
  set path_ends [find_timing_paths -path_delay min -to [get_pins $pin]]
  if {[llength $path_ends] == 0} {
    error "top: no hold path to $pin"
  }
  return [[lindex $path_ends 0] slack]
}

# The instance that drives a pin's net, after insert_buffer, which may append
# a number to the names that it is given
proc patch_driver_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "patch: no driver on [$net getName]"
}

# Vias from M1 up onto a cell's output inside the cell: {x y} of each
proc patch_output_vias {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getWire] eq "NULL"} {
    error "patch: [$inst getName] has no routed output net"
  }
  set box [$inst getBBox]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$output getWire]
  set vias {}
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
      }
      7 {
        lassign $point x y
        if {$layer eq "M1" && [[$decoder getTechVia] getName] eq "VIA12"
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend vias $point
        }
        set layer ""
      }
    }
  }
  return $vias
}

# A port buffer becomes the hold buffer of its flavor. Where every via onto
# its output already stands on the bar that both masters' outputs share,
# no wire changes and the master alone is swapped; otherwise the vias move
# onto the bar (eco_port_hold_swap).
proc patch_port_hold_swap {inst} {
  set vias [patch_output_vias $inst]
  if {[llength $vias] == 0} {
    error "patch: no via onto the output of [$inst getName]"
  }
  lassign [$inst getLocation] x0 y0
  set bar_x [expr {$x0 + ([lindex $::eco_port_hold_bar 0] + [lindex $::eco_port_hold_bar 1]) / 2}]
  set off 0
  foreach via $vias {
    if {[lindex $via 0] != $bar_x} {
      incr off
    }
  }
  if {$off > 0} {
    return [eco_port_hold_swap $inst]
  }
  set master [[$inst getMaster] getName]
  if {![regexp "^${::eco_port_hold_from}(L|R|SL)\$" $master -> flavor]} {
    error "patch: [$inst getName] is $master, not a BUFx2"
  }
  if {[$inst getOrient] ne "R0" && [$inst getOrient] ne "MX"} {
    error "patch: [$inst getName] has orientation [$inst getOrient]"
  }
  $inst swapMaster [[ord::get_db] findMaster $::eco_port_hold_to$flavor]
  return 0
}

# A wire as the encoder's operations, one list each; points and vias
# carry their position in the wire's data, to which junctions and shorts
# refer
proc patch_wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend lines [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend lines [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend lines [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      7 { lappend lines [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set at [$decoder getJunctionId]
        lappend lines [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$at + $k}]}]]
      }
      11 { lappend lines [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      12 { break }
      default { error "patch: opcode $op on net [[$wire getNet] getName] is not written" }
    }
  }
  return $lines
}
