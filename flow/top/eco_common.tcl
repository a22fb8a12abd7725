# ============================================================================
# eco_common.tcl
# One-corner timing session and threshold voltage steps
# ============================================================================

# Each ECO session loads one corner and one mode, as sign-off does. With SS
# and FF loaded together, the port budgets' reference register is chosen
# over both corners, and run 12b's event inputs then read 56 ps less hold
# slack at FF than sign-off gave them.
#
# With order spef_first the parasitics are read before the SDC, and again
# after it, so that the port budgets' reference register is chosen on the
# routed clock tree, as sign-off chooses it. Read before the parasitics, the
# SDC chose another register, and in top run 15 the hold session read
# +9.5 ps at scan_out[8] where sign-off read -4.4 ps. The speed stage keeps
# the first order, with which its swaps were chosen and signed off.
proc eco_read_corner {odb corner sdc {order sdc_first}} {
  read_db $odb
  define_corners $corner
  foreach lib $::env(TOP_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set ::clock_tree_built 1
  if {$order eq "spef_first"} {
    read_spef -corner $corner $::env(TOP_OUT)/route.spef
  } elseif {$order ne "sdc_first"} {
    error "eco: unknown read order $order"
  }
  tee -variable sdc_log [list read_sdc $sdc]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
    error "eco: SDC: $line"
  }
  read_spef -corner $corner $::env(TOP_OUT)/route.spef
}

# ----------------------------------------------------------------------------
# Threshold voltage flavors
# ----------------------------------------------------------------------------

# The L, R and SL flavors of a cell share its footprint and pin shapes, so a
# swap keeps every wire. Steps go one flavor at a time.
set ::eco_faster {L R R SL}
set ::eco_slower {SL R R L}

proc eco_flavor_step {cell steps} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavor]} {
    return ""
  }
  if {![dict exists $steps $flavor]} {
    return ""
  }
  set target $base[dict get $steps $flavor]
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

proc eco_swap {cell target} {
  replace_cell $cell $target
}

# Instances by their full name, brackets and all
proc eco_cell {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

# One line an instance: name, master in the routed database, master now
proc eco_write_swaps {file swaps} {
  set channel [open $file w]
  dict for {name masters} $swaps {
    puts $channel "$name [lindex $masters 0] [lindex $masters 1]"
  }
  close $channel
}

proc eco_read_swaps {file} {
  set swaps [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "eco: unreadable line in $file: $line"
    }
    dict set swaps [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $swaps
}

# Every instance keeps its place and its footprint
proc eco_footprints {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
    dict set result [$inst getName] [list $base {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

# Pins of a path's data part, from the endpoint back to the launching pin.
# The launch is an input port, or the output of a register or of a slice,
# whose clock pin follows it in the list.
proc eco_path_pins {path_end} {
  set pins {}
  set clock_pins {}
  set in_clock 0
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {$in_clock} {
      lappend clock_pins $name
      continue
    }
    lappend pins $name
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[get_property $pin direction] eq "output"
        && ([regexp {^(DFF|SDF|DLL|DHL|ICG)} $master] || $master eq "qar_slice")} {
      set in_clock 1
    }
  }
  return [list $pins $clock_pins]
}

# ----------------------------------------------------------------------------
# Port buffer to hold buffer
# ----------------------------------------------------------------------------

# BUFx2 and HB2xp67 have the same size and the same input pin, and their
# output pins share the bar at x 0.234 to 0.252 um. A port buffer becomes
# the hold buffer of its own flavor, and every via from M2 onto its output
# that lands off that bar moves onto it along its own M2 track, with an M2
# segment from the old place. The wire is read and written again opcode by
# opcode; an opcode that this step does not copy stops it.
set ::eco_port_hold_from {BUFx2_ASAP7_75t_}
set ::eco_port_hold_to   {HB2xp67_ASAP7_75t_}
set ::eco_port_hold_bar  {234 252}

proc eco_port_hold_swap {inst} {
  set block [ord::get_db_block]
  set master [[$inst getMaster] getName]
  if {![regexp "^${::eco_port_hold_from}(L|R|SL)\$" $master -> flavor]} {
    error "eco: [$inst getName] is $master, not a BUFx2"
  }
  set target [[ord::get_db] findMaster $::eco_port_hold_to$flavor]
  if {$target eq "NULL"} {
    error "eco: no master $::eco_port_hold_to$flavor"
  }
  if {[$inst getOrient] ne "R0" && [$inst getOrient] ne "MX"} {
    error "eco: [$inst getName] has orientation [$inst getOrient]"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getWire] eq "NULL"} {
    error "eco: [$inst getName] has no routed output net"
  }
  lassign [$inst getLocation] x0 y0
  set box [$inst getBBox]
  set bar_x [expr {$x0 + ([lindex $::eco_port_hold_bar 0] + [lindex $::eco_port_hold_bar 1]) / 2}]
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]

  set wire_in [$output getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire_in
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # The rectangle's four offsets from the path's last point are the
        # wire's data at the opcode and the three entries after it
        set at [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap k {0 1 2 3} {$wire_in getData [expr {$at + $k}]}]]
      }
      12 { break }
      default { error "eco: opcode $op on net [$output getName] is not copied by this step" }
    }
  }

  # A path on M1 that starts inside the cell and goes up by one via is the
  # via onto the output pin
  set moved 0
  set result {}
  for {set i 0} {$i < [llength $ops]} {incr i} {
    set item [lindex $ops $i]
    set next [lindex $ops [expr {$i + 1}]]
    set via [lindex $ops [expr {$i + 2}]]
    if {[lindex $item 0] eq "path" && [lindex $item 1] eq $m1
        && [lindex $next 0] eq "point" && [lindex $via 0] eq "tech_via"
        && [[lindex $via 1] getName] eq "VIA12"} {
      lassign [lrange $next 1 2] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && $x != $bar_x} {
        lappend result [list path $m2 [lindex $item 2]] [list point $x $y] [list point $bar_x $y] $via
        incr i 2
        incr moved
        continue
      }
    }
    lappend result $item
  }
  if {$moved == 0} {
    error "eco: no via onto the output of [$inst getName] was found off the bar"
  }

  $inst swapMaster $target
  odb::dbWire_destroy [$output getWire]
  set wire [odb::dbWire_create $output]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $result {
    switch -- [lindex $item 0] {
      path      { $encoder newPath [lindex $item 1] [lindex $item 2] }
      point     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
      point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
      tech_via  { $encoder addTechVia [lindex $item 1] }
      rect      { $encoder addRect {*}[lrange $item 1 4] }
    }
  }
  $encoder end
  return $moved
}
