# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# Clock port behind a clock pin, traced back through clock gates, buffers
# and inverters. Returns "" for anything else.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops clocked from one clock port
proc scan_flops_of {block root} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] eq $root} {
      lappend flops $inst
    }
  }
  return $flops
}

# Splits flops into bands of equal count from south to north, each ordered
# west to east, so that every chain runs from the west edge to the east.
proc scan_split {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set total  [llength $placed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set band  [lsort -integer -index 1 [lrange $placed $first $last]]
    lappend chains [lmap entry $band {lindex $entry 0}]
  }
  return $chains
}

# A synchronizer's first stage never ends a chain, since its value is not
# settled in capture. Such a flop is moved to the chain's head.
proc scan_keep_sync_off_end {chain} {
  for {set guard 0} {$guard < [llength $chain]} {incr guard} {
    set last [lindex $chain end]
    if {![string match *_sync*stage1* [$last getName]]} {
      return $chain
    }
    set chain [linsert [lrange $chain 0 end-1] 0 $last]
  }
  error "scan_stitch: every flop of a chain is a synchronizer's first stage"
}

# Output net of a port, freed from the tie-off buffer that the RTL's
# constant left on it
proc scan_free_output {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIELO|TIEHI)} $master]} {
      error "scan_stitch: $port is driven by [$inst getName] ($master)"
    }
    set input [$inst findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  return $net
}

# Threads a chain from a scan input net through SI and QN. Returns the net
# of the last flop's QN.
proc scan_thread {block chain input} {
  set previous $input
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $si connect $previous

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $previous
    }
  }
  return $previous
}

# Places a new cell at a point and marks it for legalization
proc scan_add_cell {block master name x y pins} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "scan_stitch: cannot create $name ($master)"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Writes one line a chain: index, length, first and last flop, and end cell
proc scan_write_chains {file chains} {
  set out [open $file w]
  puts $out [format "%-6s %-7s %-10s %s" chain flops end "first / last"]
  foreach entry $chains {
    lassign $entry index flops end first last
    puts $out [format "%-6s %-7s %-10s %s / %s" $index $flops $end $first $last]
  }
  close $out
}
