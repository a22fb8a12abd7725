# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its slices
# ============================================================================

fconfigure stdout -buffering line
set failures {}

proc stop {message} {
  puts "FAIL: $message"
  puts "flat_timing: could not run"
  exit 1
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    stop "missing file $file"
  }
  return $file
}

# Run a body with the tool's messages captured. Every message must match
# one of the allowed patterns, and an error stops the run. The allowed
# messages are kept in ::allowed_messages.
proc quietly {step allowed body} {
  set ::allowed_messages {}
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set output [sta::redirect_string_end]
  if {$code == 1} {
    stop "$step: [string trim $result]"
  }
  foreach line [split $output \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {!$known} {
      stop "$step: unexpected message: $line"
    }
    lappend ::allowed_messages $line
  }
  return $result
}

# The input pin of the cell that gates a position output with scan_en, found
# back from the port through buffers, with the value that holds the output
# low. An input that leads back through buffers and inverters to the
# scan_en port is the gate's.
proc position_gate {port} {
  set pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction==output"]
  while {1} {
    if {[llength $pin] != 1} {
      stop "no single driver on the way back from [get_full_name $port]"
    }
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]] -filter "direction==output"]
  }
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    set inverted 0
    set net [get_nets -of_objects $input]
    while {1} {
      set source [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {$source ne ""} {
        if {[get_full_name $source] eq "scan_en"} {
          return [list $input [expr {$inverted ? 0 : 1}]]
        }
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match BUF* $master]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
    }
  }
  stop "no scan_en gate on the way back from [get_full_name $port]"
}

# The slice instance that holds a leaf pin, or top
proc pin_level {pin} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

proc note {channel label value} {
  set text [format "%-36s %s" $label $value]
  puts $text
  puts $channel $text
}

# Insertion of a register clock pin in ps, taken from the paths that the
# clock's rising edge brings to the pin as a rising edge. The result is
# "none" when that edge never arrives and "inverted" when it arrives falling.
proc rising_insertion {pin clock_name side} {
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    set times {}
    set paths [$vertex path_iterator $pin_edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set fields [split [$path tag] " "]
      if {[lindex $fields 3] eq $clock_name && [lindex $fields 4] eq "^"} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {[llength $times] && $pin_edge eq "fall"} {
      return inverted
    }
    if {[llength $times]} {
      return [tcl::mathfunc::$side {*}$times]
    }
  }
  return none
}

# ----------------------------------------------------------------------------
# Summary table of every session
# ----------------------------------------------------------------------------

# The table is written from the sessions' own summaries and fails when any
# session is missing, did not finish cleanly or reports a failure.
if {[info exists ::env(FLAT_TABLE)]} {
  set out [setting FLAT_OUT]
  set sessions [setting FLAT_SESSIONS]
  set timing_keys {
    "check" "worst slack (ps)" "total negative slack (ps)"
    "violating endpoints" "max slew violations" "max capacitance violations"
    "max fanout violations" "level boundary violations" "registers without a rising clock"
    "elapsed (s)" "memory (MiB)" "result"
  }
  set rows {}
  set clock_rows {}
  foreach session $sessions {
    set file $out/$session.rpt
    set status_file $out/$session.status
    if {![file readable $file]} {
      fail "$session: no summary $file"
      continue
    }
    if {![file readable $status_file]} {
      fail "$session: no exit status $status_file"
      continue
    }
    set channel [open $status_file]
    set status [string trim [read $channel]]
    close $channel
    if {$status ne "0"} {
      fail "$session: session exited with status $status"
    }

    set values {}
    set channel [open $file]
    foreach text [split [read $channel] \n] {
      if {[regexp {^(\S+) +(all|top|slice|macro) +(\d+) +(\S+) +(\S+) +(\S+) +(\S+)$} $text -> clock level count low high mean skew]} {
        lappend clock_rows [list $session $clock $level $count $low $high $mean $skew]
      } elseif {[regexp {^(\S.*?)  +(\S+)$} $text -> label value]} {
        dict set values $label $value
      }
    }
    close $channel
    set row [list $session]
    foreach key $timing_keys {
      if {![dict exists $values $key]} {
        fail "$session: summary has no line '$key'"
        set row {}
        break
      }
      lappend row [dict get $values $key]
    }
    if {$row eq {}} {
      continue
    }
    if {[lindex $row end] ne "PASS"} {
      fail "$session: result [lindex $row end]"
    }
    lappend rows $row
  }

  set table [open $out/summary.rpt w]
  puts $table "Flat timing of qar_top with its slices"
  puts $table ""
  set format "%-10s %-6s %11s %13s %10s %6s %6s %7s %9s %8s %9s %10s %s"
  puts $table [format $format session check "worst (ps)" "TNS (ps)" violators \
    slew cap fanout boundary "no rise" "time (s)" "mem (MiB)" result]
  foreach row $rows {
    puts $table [format $format {*}$row]
  }
  puts $table ""
  set format "%-10s %-8s %-6s %9s %9s %9s %9s %9s"
  puts $table [format $format session clock level registers "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
  foreach row $clock_rows {
    puts $table [format $format {*}$row]
  }
  if {[llength $failures]} {
    puts $table ""
    foreach failure $failures {
      puts $table "FAIL: $failure"
    }
  }
  close $table

  set channel [open $out/summary.rpt]
  puts [read $channel]
  close $channel
  if {[llength $failures]} {
    exit 1
  }
  puts "PASS: every session met timing"
  exit 0
}

# Any Tcl error in a session ends it with a FAIL line.
if {[catch {

  # ----------------------------------------------------------------------------
  # Session settings
  # ----------------------------------------------------------------------------

  set start [clock milliseconds]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set out [setting FLAT_OUT]
  set lib_dir [setting FLAT_LIB_DIR]
  set slice_netlist [readable [setting FLAT_SLICE_NETLIST]]
  set slice_spef [readable [setting FLAT_SLICE_SPEF]]
  set top_netlist [readable [setting FLAT_TOP_NETLIST]]
  set top_spef [readable [setting FLAT_TOP_SPEF]]
  set slices [setting FLAT_SLICES]
  set threads [setting FLAT_THREADS]

  if {![string is integer -strict $slices] || $slices < 1} {
    stop "FLAT_SLICES is $slices, not a slice count"
  }
  if {$mode ni {func shift}} {
    stop "FLAT_MODE is $mode, not func or shift"
  }
  set sdc [readable [setting FLAT_CONSTRAINTS]/qar_top_$mode.sdc]

  # Setup is closed at SS and hold at FF, so each corner has its own check.
  switch -- $corner {
    SS {set check max}
    FF {set check min}
    default {stop "FLAT_CORNER is $corner, not SS or FF"}
  }
  set check_name [dict get {max setup min hold} $check]
  set session ${mode}_$corner

  file mkdir $out
  sta::set_thread_count $threads

  # ----------------------------------------------------------------------------
  # Liberty of one corner
  # ----------------------------------------------------------------------------

  # Output pin timing groups in the kit's Liberty, harmless
  suppress_msg 1212

  set libs {}
  foreach flavor {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }

  # The register file has a typical view only, used at every corner.
  lappend libs $lib_dir/fakeregfile_128x64.lib

  foreach lib $libs {
    readable $lib
  }
  foreach lib $libs {
    quietly "read_liberty $lib" {} {read_liberty $lib}
  }

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------

  # Fillers and taps have no timing view and become empty black boxes. Any
  # other unknown cell is a link error.
  set physical_only {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$}

  quietly "read_verilog $slice_netlist" {} {read_verilog $slice_netlist}
  quietly "read_verilog $top_netlist" {} {read_verilog $top_netlist}
  set linked [quietly "link_design qar_top" [list $physical_only] {link_design qar_top}]
  if {!$linked} {
    stop "link_design qar_top failed"
  }

  set instances {}
  foreach cell [get_cells -quiet -filter "ref_name == qar_slice" *] {
    lappend instances [get_full_name $cell]
  }
  set expected {}
  for {set index 0} {$index < $slices} {incr index} {
    lappend expected "g_slice\[$index\].u_slice"
  }
  if {[lsort $instances] ne [lsort $expected]} {
    stop "slice instances are {$instances}, expected {$expected}"
  }

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # The top's SPEF goes first. A block SPEF read under -path joins its port
  # nets to the parent's network, while a top SPEF read later would replace
  # those networks and drop the slices' side of every port net.
  quietly "read_spef $top_spef" {} {read_spef $top_spef}
  foreach instance $expected {
    quietly "read_spef -path $instance" {} {read_spef -path $instance $slice_spef}
  }

  sta::redirect_string_begin
  set code [catch {report_parasitic_annotation -report_unannotated} result]
  set annotation [sta::redirect_string_end]
  if {$code == 1} {
    stop "report_parasitic_annotation: $result"
  }

  # Drivers without loads have no wire to extract and are only counted.
  set unannotated 0
  set partial 0
  set loadless 0
  set section ""
  set found {}
  foreach text [split $annotation \n] {
    if {[string trim $text] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> count]} {
      set section unannotated
      dict set found $section $count
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> count]} {
      set section partial
      dict set found $section $count
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $text -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {$pin eq ""} {
        stop "report_parasitic_annotation: cannot find driver $name"
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads} {
        incr unannotated
        puts "unannotated driver $name"
      } else {
        incr loadless
        puts "driver without loads $name"
      }
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S+)$} $text -> name]} {
      incr partial
      puts "partially annotated driver $name"
      continue
    }
    if {$section eq "partial" && [regexp {^  (\S+)$} $text]} {
      continue
    }
    stop "report_parasitic_annotation: unparsed line: $text"
  }
  if {$found ne [list unannotated [expr {$unannotated + $loadless}] partial $partial]} {
    stop "report_parasitic_annotation: counts {$found} do not match the listed drivers"
  }
  if {$unannotated} {
    fail "$unannotated drivers with loads have no parasitics"
  }
  if {$partial} {
    fail "$partial drivers have loads outside their parasitics"
  }

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  # The scan hop exception of the func constraints is read as written; the
  # allowed message is from an earlier form of it.
  set hop_endpoint {^Warning 1551: \S+ line \d+, 'g_slice\[\d+\]\.u_slice/scan_in\[\d+\]' is not a valid endpoint\.$}
  set ::clock_tree_built 1

  # The port budgets count from the mean clock arrival at the top's own
  # registers: the top level is signed off with its slices as blocks, whose
  # registers its reference leaves out, and chip integration receives the
  # budgets in that form. Read flat as written, the same SDC would choose its
  # reference among the slices' registers too, whose clock comes later (at
  # SS 505.1 ps for all registers against 479.3 ps for the top's own, top
  # run 15), and would time every port against a budget that is not the
  # level's. The constraints are therefore read in two parts: up to the line
  # that loads the budget helper, which defines the clocks, and after it,
  # with each [at_mean_arrival CLOCK] replaced by the register of the top
  # whose clock arrival, midway between early and late, lies nearest the
  # mean over the top's registers. The slices' registers are still timed,
  # against the same budgets.
  set channel [open $sdc]
  set sdc_text [read $channel]
  close $channel
  set helper_line "source /opt/signoff/sdc.tcl"
  set at [string first "\n$helper_line\n" $sdc_text]
  if {$at < 0 || [string first "\n$helper_line\n" $sdc_text [expr {$at + 1}]] >= 0} {
    stop "$sdc does not load the budget helper exactly once as '$helper_line'"
  }
  set head_sdc $out/${session}_clocks.sdc
  set tail_sdc $out/${session}_budgets.sdc
  set channel [open $head_sdc w]
  puts -nonewline $channel [string range $sdc_text 0 $at]
  close $channel
  set tail_text [string range $sdc_text [expr {$at + [string length $helper_line] + 2}] end]
  quietly "read_sdc $head_sdc" [list $hop_endpoint] {read_sdc $head_sdc}
  set dropped [llength $::allowed_messages]
  set_propagated_clock [all_clocks]
  # Arrivals are searched on demand; both sides are asked for here
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set references {}
  foreach {call clock_name} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $tail_text] {
    if {[dict exists $references $clock_name]} {
      continue
    }
    if {[get_clocks -quiet $clock_name] eq ""} {
      stop "$sdc asks for the mean arrival of $clock_name, which it does not define"
    }
    set mids {}
    set pin_objects {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
      set name [get_full_name $pin]
      if {[string match {g_slice\[*} $name]} {
        continue
      }
      set early [rising_insertion $pin $clock_name min]
      set late [rising_insertion $pin $clock_name max]
      if {$early in {none inverted} || $late in {none inverted}} {
        continue
      }
      dict set mids $name [expr {($early + $late) / 2.0}]
      dict set pin_objects $name $pin
    }
    if {[dict size $mids] == 0} {
      stop "no register of the top takes $clock_name"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $mids]] / double([dict size $mids])}]
    set best ""
    dict for {name mid} $mids {
      if {$best eq "" || abs($mid - $mean) < abs([dict get $mids $best] - $mean)} {
        set best $name
      }
    }
    dict set references $clock_name [list $best $mean [dict size $mids]]
    set ::flat_reference($clock_name) [dict get $pin_objects $best]
    puts [format "budget reference of %s: %s at %.1f ps, mean of %d top registers %.1f ps" \
      $clock_name $best [dict get $mids $best] [dict size $mids] $mean]
  }
  if {[dict size $references] == 0} {
    stop "$sdc has no \[at_mean_arrival CLOCK\] after the helper"
  }
  dict for {clock_name reference} $references {
    set tail_text [string map [list "\[at_mean_arrival $clock_name\]" \
      "\[list -clock $clock_name -reference_pin \$::flat_reference($clock_name)\]"] $tail_text]
  }
  set channel [open $tail_sdc w]
  puts -nonewline $channel $tail_text
  close $channel
  quietly "read_sdc $tail_sdc" [list $hop_endpoint] {read_sdc $tail_sdc}
  incr dropped [llength $::allowed_messages]

  # The func exception passes -through the slices' scan_out and then their
  # scan_in pins. Flat, both are hierarchical pins on one net wherever no top
  # buffer splits the hop, and OpenSTA then never passes the second point,
  # so the hops stay timed. They are cut here by the same reason, from the
  # slices' lockup latches through the next slice's scan_in.
  if {$mode eq "func"} {
    set_false_path -from [get_cells {g_slice*/scan_lockup_*}] -through [get_pins {g_slice*/scan_in*}]
  }
  set_propagated_clock [all_clocks]

  # With SE held at 1 this OpenSTA drops the kit ICG's rising clock arc, and
  # every register behind a clock gate would have no clock in shift mode.
  # Shift is therefore timed with scan_en free, which checks the D and the
  # SI paths of every scan flop and lets the gates pass the clock.
  # The position outputs are held low while scan_en is high, so their gates
  # take scan_en's shift value on their own pins.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set gated 0
    foreach port [get_ports {pos_valid pos_data[*]}] {
      lassign [position_gate $port] gate_pin value
      set_case_analysis $value $gate_pin
      incr gated
    }
    if {$gated != 161} {
      stop "$gated position outputs gated, expected 161"
    }
  }

  # The top's constraints see the slices as blocks and carry no derate for
  # the register file inside them, so the slice's 10% is applied here.
  set register_file [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_delay -cell_check $register_file

  # ----------------------------------------------------------------------------
  # Slack and design rules
  # ----------------------------------------------------------------------------

  # The two clocks are asynchronous and share no period, which the crossing
  # constraints already cover.
  set no_common_period {^Warning 1010: No common period was found between clocks \S+ and \S+\.$}
  set worst [quietly "worst_slack" [list $no_common_period] {worst_slack -$check}]
  set tns [total_negative_slack -$check]
  set violators [sta::endpoint_violation_count $check]

  # The fanout counter of this OpenSTA build crashes, so every design rule is
  # counted from the violator report instead.
  sta::redirect_string_begin
  set code [catch {
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -digits 1 -no_line_splits
  } result]
  set rules [sta::redirect_string_end]
  if {$code == 1} {
    stop "report_check_types: $result"
  }
  set rule_violations {slew 0 capacitance 0 fanout 0}
  set violations {}
  set rule ""
  foreach text [split $rules \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $text -> rule]} {
      continue
    }
    if {[string trim $text] eq "" || [regexp {^Pin +Limit} $text] || [regexp {^-+$} $text]} {
      continue
    }
    if {$rule ne "" && [regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $text -> name limit value]} {
      dict incr rule_violations $rule
      if {$rule ne "fanout"} {
        lappend violations [list $rule $name $limit $value]
      }
      continue
    }
    stop "report_check_types: unparsed line: $text"
  }

  # ----------------------------------------------------------------------------
  # Nets across the level boundary
  # ----------------------------------------------------------------------------

  # Neither level checks these nets. The slice's own run drives its ports
  # from the budget's BUFx2 or BUFx4 with no wire and loads them with 10 fF,
  # and the slice's timing views give the top no slew or capacitance limit
  # at a slice pin. Every leaf pin and top port on a net that reaches a
  # slice pin is therefore kept here with the net's crossing.
  set crossing_of_pin {}
  set crossing_nets {}
  set open_slice_pins 0
  foreach cell [get_cells -filter "ref_name == qar_slice" *] {
    set slice_pins [get_pins -quiet -of_objects $cell]
    if {$slice_pins eq ""} {
      stop "slice [get_full_name $cell] has no pins"
    }
    foreach slice_pin $slice_pins {
      set net [get_nets -quiet -of_objects $slice_pin]
      if {$net eq "" || $net eq "NULL"} {
        incr open_slice_pins
        continue
      }
      set net_name [get_full_name $net]
      if {[dict exists $crossing_nets $net_name]} {
        continue
      }

      set drivers {}
      set leaves {}
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical]} {
          continue
        }
        lappend leaves $pin
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
          lappend drivers $pin
        }
      }
      $pins finish
      if {[llength $drivers] != 1} {
        stop "net $net_name at slice pin [get_full_name $slice_pin] has [llength $drivers] drivers"
      }

      set driver_level [pin_level [lindex $drivers 0]]
      set crossing top-to-slice
      if {$driver_level ne "top"} {
        set crossing slice-to-top
        foreach pin $leaves {
          set level [pin_level $pin]
          if {$level ne "top" && $level ne $driver_level} {
            set crossing slice-to-slice
          }
        }
      }
      dict set crossing_nets $net_name $crossing
      foreach pin $leaves {
        dict set crossing_of_pin [get_full_name $pin] $crossing
      }
    }
  }
  if {[dict size $crossing_nets] == 0} {
    stop "no net reaches a slice pin"
  }

  # Each violation goes to its net's crossing, or else to where the pin is.
  set places {top-to-slice slice-to-top slice-to-slice in-slice in-top macro-pin clock}
  set place_counts {}
  set place_worst {}
  foreach violation $violations {
    lassign $violation rule name limit value
    if {[dict exists $crossing_of_pin $name]} {
      set place [dict get $crossing_of_pin $name]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {$pin eq ""} {
        stop "report_check_types: cannot find pin $name"
      }
      if {[$pin is_top_level_port]} {
        set place in-top
      } elseif {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        set place macro-pin
      } elseif {[sta::is_clock $pin]} {
        set place clock
      } elseif {[pin_level $pin] ne "top"} {
        set place in-slice
      } else {
        set place in-top
      }
    }
    set key [list $rule $place]
    dict incr place_counts $key
    set excess [expr {$value - $limit}]
    if {![dict exists $place_worst $key] || $excess > [lindex [dict get $place_worst $key] 0]} {
      dict set place_worst $key [list $excess $name $value $limit]
    }
  }

  set boundary_violations 0
  foreach rule {slew capacitance} {
    foreach place {top-to-slice slice-to-top slice-to-slice} {
      set key [list $rule $place]
      if {![dict exists $place_counts $key]} {
        continue
      }
      set count [dict get $place_counts $key]
      incr boundary_violations $count
      lassign [dict get $place_worst $key] excess name value limit
      fail "$count max $rule violations on nets $place, worst $value against $limit at $name"
    }
  }

  if {![string is double -strict $worst] || $worst > 1e20} {
    fail "no constrained $check_name path (worst slack $worst)"
  } elseif {$worst < 0} {
    fail "worst $check_name slack is [format %.1f $worst] ps over $violators endpoints"
  }

  set paths $out/${session}_paths.rpt
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $paths
  set channel [open $paths a]
  puts $channel $rules
  close $channel
  report_clock_skew -$check_name -digits 1 >> $paths

  # ----------------------------------------------------------------------------
  # Clock insertion
  # ----------------------------------------------------------------------------

  # The latency of a register is the arrival of the clock's rising edge at
  # its clock pin, late at SS and early at FF. The register file macros are
  # kept apart from the flip-flops and latches.
  set insertion {}
  set clock_names {}
  set edgeless 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend clock_names $clock_name
    foreach pin [all_registers -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      set time [rising_insertion $pin $clock_name $check]
      if {$time eq "inverted"} {
        stop "clock $clock_name arrives inverted at $name"
      }

      # A register that the rising edge never reaches has no timed checks on
      # that edge, so it is counted and left out of the figures.
      if {$time eq "none"} {
        incr edgeless
        if {$edgeless <= 5} {
          puts "no rising edge of $clock_name at $name"
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        set level macro
      } elseif {[string match {g_slice\[*} $name]} {
        set level slice
      } else {
        set level top
      }
      dict lappend insertion [list $clock_name $level] $time
      if {$level ne "macro"} {
        dict lappend insertion [list $clock_name all] $time
      }
    }
  }
  if {$edgeless} {
    fail "$edgeless register clock pins see no rising clock edge"
  }

  # ----------------------------------------------------------------------------
  # Session summary
  # ----------------------------------------------------------------------------

  set summary [open $out/$session.rpt w]
  puts $summary "Flat timing of qar_top, mode $mode, corner $corner"
  puts $summary ""
  note $summary "slice netlist" $slice_netlist
  note $summary "slice SPEF" $slice_spef
  note $summary "top netlist" $top_netlist
  note $summary "top SPEF" $top_spef
  note $summary "constraints" $sdc
  dict for {clock_name reference} $references {
    lassign $reference pin_name mean count
    note $summary "budget reference of $clock_name" \
      [format "%s, mean of %d top registers %.1f ps" $pin_name $count $mean]
  }
  note $summary "slice instances" [llength $instances]
  note $summary "unannotated drivers with loads" $unannotated
  note $summary "partially annotated drivers" $partial
  note $summary "drivers without loads" $loadless
  note $summary "exception pins dropped" $dropped
  puts $summary ""
  note $summary "check" $check_name
  note $summary "worst slack (ps)" [format %.1f $worst]
  note $summary "total negative slack (ps)" [format %.1f $tns]
  note $summary "violating endpoints" $violators
  note $summary "max slew violations" [dict get $rule_violations slew]
  note $summary "max capacitance violations" [dict get $rule_violations capacitance]
  note $summary "max fanout violations" [dict get $rule_violations fanout]
  note $summary "nets across a level boundary" [dict size $crossing_nets]
  note $summary "slice pins without a net" $open_slice_pins
  note $summary "level boundary violations" $boundary_violations
  note $summary "registers without a rising clock" $edgeless
  puts $summary ""

  # Only the boundary rows are judged, above; the others are for reading.
  puts $summary "Slew and capacitance violators by place"
  set format "%-12s %-15s %6s %9s %9s  %s"
  puts $summary [format $format rule place count "worst" limit pin]
  foreach rule {slew capacitance} {
    foreach place $places {
      set key [list $rule $place]
      if {![dict exists $place_counts $key]} {
        set text [format $format $rule $place 0 - - -]
      } else {
        lassign [dict get $place_worst $key] excess name value limit
        set text [format $format $rule $place [dict get $place_counts $key] $value $limit $name]
      }
      puts $text
      puts $summary $text
    }
  }
  puts $summary ""

  set late_early [dict get {max late min early} $check]
  puts $summary "Clock insertion ($late_early arrival of the rising edge, ps)"
  set format "%-8s %-6s %9s %9s %9s %9s %9s"
  puts $summary [format $format clock level registers min max mean skew]
  foreach clock [lsort $clock_names] {
    foreach level {all top slice macro} {
      if {![dict exists $insertion [list $clock $level]]} {
        continue
      }
      set times [dict get $insertion [list $clock $level]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      set text [format $format $clock $level [llength $times] \
        [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
        [format %.1f [expr {$high - $low}]]]
      puts $text
      puts $summary $text
    }
  }
  puts $summary ""

  note $summary "elapsed (s)" [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
  note $summary "memory (MiB)" [format %.0f [expr {[sta::memory_usage] / 1048576.0}]]
  if {[llength $failures]} {
    note $summary "result" FAIL
    foreach failure $failures {
      puts $summary "FAIL: $failure"
    }
  } else {
    note $summary "result" PASS
  }
  close $summary

  if {[llength $failures]} {
    exit 1
  }
  puts "PASS: $session"

} message]} {
  stop $message
}
