# ============================================================================
# slice_budgets.tcl
# Slice port budgets measured per interface group
# ============================================================================

# One session a run, chosen by BUDGET_SESSION:
#   slice  the slice alone at BUDGET_CORNER, for its reference register
#   top    the top with the slice's timing view at BUDGET_CORNER
#   flat   both levels flat at BUDGET_CORNER, the flat_timing.tcl recipe
#   table  the budget report and the pin table from the sessions' data
# Setup is measured at SS and hold at FF, as in flat_timing.tcl.

fconfigure stdout -buffering line

proc stop {message} {
  puts "FAIL: slice_budgets: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    stop "missing file $file"
  }
  return $file
}

# Run a tool command with its messages captured. A message that matches
# none of the allowed patterns stops the session.
proc checked {step allowed body} {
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
  }
  return $result
}

proc read_kit {lib_dir corner extra} {
  set libs {}
  foreach flavor {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  foreach lib [concat $libs $extra] {
    readable $lib
    checked "read_liberty $lib" {} {read_liberty $lib}
  }
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Port groups
set port_groups {
  operations {{^op_ev_valid$} {^op_ev_data\[\d+\]$} {^op_leg_valid$} {^op_leg_data\[\d+\]$}}
  results    {{^res_valid$} {^res_data\[\d+\]$}}
  reset      {{^rst_n$}}
  scan       {{^scan_en$} {^scan_in\[\d+\]$} {^scan_out\[\d+\]$}}
  clock      {{^clk$}}
}

proc group_of {port} {
  set found {}
  dict for {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[regexp $pattern $port]} {
        lappend found $group
      }
    }
  }
  if {[llength $found] != 1} {
    stop "port $port matches groups {$found}, not exactly one"
  }
  return [lindex $found 0]
}

# Settings
set session [setting BUDGET_SESSION]
set out     [setting BUDGET_OUT build/slice_budgets]
set build   [setting BUDGET_BUILD build]
set lib_dir [setting BUDGET_LIB_DIR [setting FLOW_HOME]/platforms/asap7/lib/NLDM]
set slices  [setting BUDGET_SLICES 8]
set threads [setting BUDGET_THREADS 4]
set constraints [setting BUDGET_CONSTRAINTS constraints]

set slice_lef     $build/qar_slice/views/qar_slice.lef
set slice_netlist $build/qar_slice/final.v
set slice_spef    $build/qar_slice/eco.spef
set top_netlist   $build/qar_top/final.v
set top_spef      $build/qar_top/patch.spef
set register_file $lib_dir/fakeregfile_128x64.lib

if {$session ni {slice top flat table}} {
  stop "BUDGET_SESSION is $session, not slice, top, flat or table"
}
file mkdir $out/data

# Fillers and taps have no timing view and become black boxes.
set physical_only {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$}
set hop_endpoint {^Warning 1551: \S+ line \d+, 'g_slice\[\d+\]\.u_slice/scan_in\[\d+\]' is not a valid endpoint\.$}

# Output pin timing groups in the kit's Liberty, and the asynchronous cfg_clk
suppress_msg 1212 1010

if {$session ne "table"} {
  set corner [setting BUDGET_CORNER]
  switch -- $corner {
    SS {set check max}
    FF {set check min}
    default {stop "BUDGET_CORNER is $corner, not SS or FF"}
  }
  set view_corner [string tolower $corner]
  sta::set_thread_count $threads
  set data [open $out/data/${session}_$corner.tcl w]
  puts $data [list session $session $corner $check]
}

# ----------------------------------------------------------------------------
# Slice alone: reference register and the view's own budgets
# ----------------------------------------------------------------------------

# The view's SDC is the one its arcs were written with, so its reference
# register and its clock arrival are the frame of every arc in the view.
if {$session eq "slice"} {
  set view_sdc [readable $build/qar_slice/views/qar_slice_views_$view_corner.sdc]
  read_kit $lib_dir $corner [list $register_file]
  checked "read_verilog $slice_netlist" {} {read_verilog [readable $slice_netlist]}
  checked "link_design qar_slice" [list $physical_only] {link_design qar_slice}
  checked "read_spef $slice_spef" {} {read_spef [readable $slice_spef]}
  checked "read_sdc $view_sdc" {} {read_sdc $view_sdc}

  set channel [open $view_sdc]
  set references {}
  set delays {}
  set uncertainty {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
      dict set uncertainty $side $value
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> direction value side reference port]} {
      dict set references $reference 1
      dict set delays $port $side $value
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      stop "unparsed port delay in $view_sdc: $line"
    }
  }
  close $channel
  if {[dict size $references] != 1} {
    stop "$view_sdc has reference pins {[dict keys $references]}, expected one"
  }
  if {[lsort [dict keys $uncertainty]] ne {hold setup}} {
    stop "$view_sdc has no setup and hold uncertainty on clk"
  }
  set reference [lindex [dict keys $references] 0]

  # Arrivals are read only after a timing update; asked for before it,
  # this OpenSTA crashes.
  puts $data [list worst [format %.1f [worst_slack -$check]]]
  set pin [get_pins $reference]
  if {$pin eq ""} {
    stop "reference pin $reference not found in qar_slice"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      stop "no clock arrival at $reference"
    }
  }
  set period [get_property [get_clocks clk] period]
  puts $data [list clock $period [dict get $uncertainty setup] [dict get $uncertainty hold]]
  puts $data [list reference $reference $late $early]

  # Standalone slack of each group under the view's own port budgets
  set by_group {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [group_of $name]
    set direction [get_property $port direction]
    dict lappend by_group [list $group $direction] $port
  }
  dict for {key ports} $by_group {
    lassign $key group direction
    if {$group eq "clock"} {
      continue
    }
    set timed {}
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $delays $name $check]} {
        continue
      }
      lappend timed $port
      set delay [dict get $delays $name $check]
      if {![info exists budget($key)]} {
        set budget($key) $delay
      } elseif {$budget($key) != $delay} {
        stop "group $group has port delays $budget($key) and $delay in $view_sdc"
      }
    }
    if {![llength $timed]} {
      puts $data [list standalone $group $direction untimed]
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $timed -path_delay $check -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $timed -path_delay $check -group_path_count 1]
    }
    if {![llength $ends]} {
      puts $data [list standalone $group $direction untimed]
      continue
    }
    puts $data [list standalone $group $direction $budget($key) [ps [[lindex $ends 0] slack]]]
  }
  close $data
  puts "PASS: slice_$corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Top with the slice's timing view
# ----------------------------------------------------------------------------

if {$session eq "top"} {
  set view [readable $build/qar_slice/views/qar_slice_$view_corner.lib]
  set sdc [readable $constraints/qar_top_func.sdc]
  read_kit $lib_dir $corner [list $register_file $view]
  checked "read_verilog $top_netlist" {} {read_verilog [readable $top_netlist]}
  checked "link_design qar_top" [list $physical_only] {link_design qar_top}
  checked "read_spef $top_spef" {} {read_spef [readable $top_spef]}
  set ::clock_tree_built 1
  checked "read_sdc $sdc" [list $hop_endpoint] {read_sdc $sdc}
  set_propagated_clock [all_clocks]

  # The view's arcs already carry the slice's derate, so the top's derate
  # is taken off them to avoid counting it twice.
  set view_cell [get_lib_cells qar_slice_$view_corner/qar_slice]
  set_timing_derate -early -cell_delay 1.0 $view_cell
  set_timing_derate -late -cell_delay 1.0 $view_cell

  puts $data [list worst [format %.1f [worst_slack -$check]]]

  # Pins of each placement
  set boundary {}
  for {set index 0} {$index < $slices} {incr index} {
    set instance "g_slice\[$index\].u_slice"
    set cell [get_cells $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "qar_slice"} {
      stop "no qar_slice instance $instance"
    }
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]

      # The view lists the supply pins as plain inputs.
      if {$port in {VDD VSS}} {
        continue
      }
      set group [group_of $port]
      if {$group eq "clock"} {
        set clock_late [get_property $pin arrival_max_rise]
        set clock_early [get_property $pin arrival_min_rise]
        set clock($index) [expr {$check eq "max" ? $clock_late : $clock_early}]
        puts $data [list clock_pin $index $clock_late $clock_early]
        continue
      }
      lappend boundary [list $index $pin $port $group [get_property $pin direction]]
    }
    if {![info exists clock($index)]} {
      stop "no clock pin on $instance"
    }
  }

  # Arrivals at the outputs go first. Read after a path search with
  # -through, this OpenSTA crashes on them.
  foreach item $boundary {
    lassign $item index pin port group direction
    if {$direction eq "output"} {
      foreach edge {rise fall} {
        set arrival($index,$port,$edge) [get_property $pin arrival_${check}_$edge]
      }
    }
  }

  # Worst path to each input and through each output, by edge
  foreach item $boundary {
    lassign $item index pin port group direction
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${edge}_to $pin -path_delay $check]
      } else {
        set ends [find_timing_paths -${edge}_through $pin -path_delay $check]
      }
      if {![llength $ends]} {
        puts $data [list pin $index $port $group $direction $edge untimed]
        continue
      }
      set end [lindex $ends 0]

      # An input ends at the view's check, so its arc is the check's
      # margin. An output's arc is its arrival less the slice clock's.
      if {$direction eq "input"} {
        set arc [ps [$end margin]]
        set at_pin [ps [$end data_arrival_time]]
      } else {
        set at_pin [format %.1f $arrival($index,$port,$edge)]
        set arc [format %.1f [expr {$arrival($index,$port,$edge) - $clock($index)}]]
      }
      puts $data [list pin $index $port $group $direction $edge $at_pin $arc [ps [$end slack]]]
    }
  }
  close $data
  puts "PASS: top_$corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat: worst slack through each group of each placement
# ----------------------------------------------------------------------------

if {$session eq "flat"} {
  set sdc [readable $constraints/qar_top_func.sdc]
  read_kit $lib_dir $corner [list $register_file]
  checked "read_verilog $slice_netlist" {} {read_verilog [readable $slice_netlist]}
  checked "read_verilog $top_netlist" {} {read_verilog [readable $top_netlist]}
  checked "link_design qar_top" [list $physical_only] {link_design qar_top}

  # Top SPEF first, as in flat_timing.tcl, or the slices' side of every
  # port net is lost.
  checked "read_spef $top_spef" {} {read_spef [readable $top_spef]}
  for {set index 0} {$index < $slices} {incr index} {
    checked "read_spef -path g_slice\[$index\].u_slice" {} {
      read_spef -path "g_slice\[$index\].u_slice" [readable $slice_spef]
    }
  }

  set ::clock_tree_built 1
  checked "read_sdc $sdc" [list $hop_endpoint] {read_sdc $sdc}

  # Flat, the hop exception never passes its second point, so the hops are
  # cut from the lockup latches as flat_timing.tcl does.
  set_false_path -from [get_cells {g_slice*/scan_lockup_*}] -through [get_pins {g_slice*/scan_in*}]
  set_propagated_clock [all_clocks]
  set register_cell [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early -cell_delay 0.90 $register_cell
  set_timing_derate -late -cell_delay 1.10 $register_cell
  set_timing_derate -late -cell_check 1.10 $register_cell

  puts $data [list worst [format %.1f [worst_slack -$check]]]
  for {set index 0} {$index < $slices} {incr index} {
    set instance "g_slice\[$index\].u_slice"
    set by_group {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set port [get_property $pin name]
      set group [group_of $port]
      dict lappend by_group [list $group [get_property $pin direction]] $pin
    }
    dict for {key pins} $by_group {
      lassign $key group direction
      if {$group eq "clock"} {
        continue
      }
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
      if {![llength $ends]} {
        puts $data [list flat $index $group $direction untimed]
        continue
      }
      puts $data [list flat $index $group $direction [ps [[lindex $ends 0] slack]]]
    }
  }
  close $data
  puts "PASS: flat_$corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Table: read the sessions' data
# ----------------------------------------------------------------------------

# Every session of both corners must have run and closed its data.
foreach name {slice_SS slice_FF top_SS top_FF flat_SS flat_FF} {
  set file [readable $out/data/$name.tcl]
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set rows($name) [lrange $lines 1 end]
  if {[lindex $lines 0 0] ne "session"} {
    stop "$file does not start with its session line"
  }
}

foreach corner {SS FF} {
  foreach row $rows(slice_$corner) {
    switch -- [lindex $row 0] {
      worst {set slice_worst($corner) [lindex $row 1]}
      clock {lassign $row - clock_period($corner) clock_setup($corner) clock_hold($corner)}
      reference {lassign $row - reference($corner) reference_late($corner) reference_early($corner)}
      standalone {set standalone($corner,[lindex $row 1],[lindex $row 2]) [lrange $row 3 end]}
      default {stop "slice_$corner: unparsed row $row"}
    }
  }
  if {![info exists clock_period($corner)] || ![info exists reference($corner)]} {
    stop "slice_$corner has no clock or reference row"
  }
}
set period $clock_period(SS)
set setup_uncertainty $clock_setup(SS)
set hold_uncertainty $clock_hold(FF)

# Pin table from the abstract
set channel [open [readable $slice_lef]]
set lef [read $channel]
close $channel
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
  stop "no SIZE in $slice_lef"
}
set lef_pins {}
set bodies {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    dict set bodies $name ""
  } elseif {[regexp {^  END (\S+)$} $line]} {
    set name ""
  } elseif {$name ne ""} {
    dict append bodies $name "$line\n"
  }
}
dict for {name body} $bodies {
  if {[regexp {USE (POWER|GROUND)} $body]} {
    continue
  }
  if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
    stop "pin $name in $slice_lef has no layer and rectangle"
  }
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  if {abs($y2 - $height) < 1e-3} {
    set edge N
    set offset $x
  } elseif {abs($y1) < 1e-3} {
    set edge S
    set offset $x
  } elseif {abs($x1) < 1e-3} {
    set edge W
    set offset $y
  } elseif {abs($x2 - $width) < 1e-3} {
    set edge E
    set offset $y
  } else {
    stop "pin $name in $slice_lef is on no edge"
  }
  dict set lef_pins $name [list [group_of $name] $edge [format %.3f $offset] $layer]
}

# Per-pin measurement of the top sessions
foreach corner {SS FF} {
  set pin_rows($corner) {}
  foreach row $rows(top_$corner) {
    switch -- [lindex $row 0] {
      worst {set view_worst($corner) [lindex $row 1]}
      clock_pin {set clock_pin($corner,[lindex $row 1]) [lrange $row 2 end]}
      pin {lappend pin_rows($corner) [lrange $row 1 end]}
      default {stop "top_$corner: unparsed row $row"}
    }
  }
}

# The view, the abstract and the top's instances must name the same pins.
set top_pins {}
foreach row $pin_rows(SS) {
  dict set top_pins [lindex $row 1] 1
}
set lef_signals [lsort [lsearch -all -inline -not [dict keys $lef_pins] clk]]
if {[lsort [dict keys $top_pins]] ne $lef_signals} {
  stop "the slice instances' pins and the abstract's pins differ"
}
for {set index 0} {$index < $slices} {incr index} {
  foreach corner {SS FF} {
    if {![info exists clock_pin($corner,$index)]} {
      stop "top_$corner has no clock row for slice $index"
    }
  }
}

foreach corner {SS FF} {
  foreach row $rows(flat_$corner) {
    switch -- [lindex $row 0] {
      worst {set flat_worst($corner) [lindex $row 1]}
      flat {set flat($corner,[lindex $row 1],[lindex $row 2],[lindex $row 3]) [lindex $row 4]}
      default {stop "flat_$corner: unparsed row $row"}
    }
  }
}

# ----------------------------------------------------------------------------
# Table: split each pin's slack between the top and the slice
# ----------------------------------------------------------------------------

# Both sides are counted from the slice's reference register, whose clock
# arrival in the view's frame is Lref. For setup:
#   input   slice use = setup arc + Lref          top use = T - u - slice - slack
#   output  slice use = clock-to-output - Lref    top use = T - u - slice - slack
# and for hold, with the need the side below must meet:
#   input   slice need = hold arc - Lref + u      top earliest = need + slack
#   output  slice earliest = clock-to-output - Lref    top need = earliest - slack
# The input delay seen from the slice's reference is the top's use, so a
# budget between the two uses leaves the rest to each side.
proc split_pin {corner direction arc slack} {
  global period setup_uncertainty hold_uncertainty reference_late reference_early
  if {$corner eq "SS"} {
    if {$direction eq "input"} {
      set slice [expr {$arc + $reference_late(SS)}]
    } else {
      set slice [expr {$arc - $reference_early(SS)}]
    }
    set top [expr {$period - $setup_uncertainty - $slice - $slack}]
    return [list $top $slice]
  }
  if {$direction eq "input"} {
    set slice [expr {$arc - $reference_early(FF) + $hold_uncertainty}]
    set top [expr {$slice + $slack}]
  } else {
    set slice [expr {$arc - $reference_late(FF)}]
    set top [expr {$slice - $slack}]
  }
  return [list $top $slice]
}

proc extend {name key value side} {
  upvar 1 $name table
  if {![info exists table($key)]} {
    set table($key) $value
  } else {
    set table($key) [tcl::mathfunc::$side $table($key) $value]
  }
}

# Groups that may carry untimed pins: scan_en is a constant in func, and
# the scan hops between slices are cut by the top's constraints.
set untimed_allowed {scan}
set keys {}
set ports_of {}
foreach corner {SS FF} {
  foreach row $pin_rows($corner) {
    lassign $row index port group direction edge arrival arc slack
    set key $group,$direction
    if {$arrival eq "untimed"} {
      if {$group ni $untimed_allowed} {
        stop "top_$corner: $port of slice $index in group $group is untimed"
      }
      incr untimed($corner,$key)
      continue
    }
    if {$key ni $keys} {
      lappend keys $key
    }
    incr timed($corner,$key)
    lassign [split_pin $corner $direction $arc $slack] top slice
    if {$direction eq "input"} {
      extend absolute_$corner $key,$index $arrival [dict get {SS max FF min} $corner]
    } elseif {$corner eq "SS"} {
      extend absolute_$corner $key,$index [expr {$arrival + $slack}] min
    } else {
      extend absolute_$corner $key,$index [expr {$arrival - $slack}] max
    }
    dict set ports_of $key $port 1
    if {$corner eq "SS"} {
      extend top_use $key,$index $top max
      extend slice_use $key,$index $slice max
      extend slack_hier $key,$index $slack min
    } elseif {$direction eq "input"} {
      extend top_early $key,$index $top min
      extend slice_need $key,$index $slice max
      extend hold_hier $key,$index $slack min
    } else {
      extend slice_early $key,$index $slice min
      extend top_need $key,$index $top max
      extend hold_hier $key,$index $slack min
    }
  }
}

# Worst over the placements where the group is timed
proc range {name key} {
  upvar 1 $name table
  global slices
  set values {}
  for {set index 0} {$index < $slices} {incr index} {
    if {[info exists table($key,$index)]} {
      lappend values $table($key,$index)
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc placements {name key} {
  upvar 1 $name table
  return [llength [array names table $key,*]]
}

# A group timed at only some placements gets no derived budget, and only
# a group that may be untimed is let through.
proc derived {name key} {
  upvar 1 $name table
  global slices untimed_allowed
  set count [placements table $key]
  if {$count == $slices} {
    return 1
  }
  if {[lindex [split $key ,] 0] ni $untimed_allowed} {
    stop "$key is timed at $count of $slices placements"
  }
  return 0
}

# ----------------------------------------------------------------------------
# Table: report
# ----------------------------------------------------------------------------

set report [open $out/slice_budgets.rpt w]
puts $report "Slice port budgets of qar_slice in qar_top, func mode"
puts $report ""
puts $report [format "cycle T %.1f ps, setup uncertainty u %.1f ps, hold uncertainty %.1f ps" $period $setup_uncertainty $hold_uncertainty]
puts $report "reference register $reference(SS), clock arrival Lref in the view's frame:"
foreach corner {SS FF} {
  puts $report [format "  %s late %.1f ps, early %.1f ps" $corner $reference_late($corner) $reference_early($corner)]
}
puts $report "flat worst slack: setup at SS $flat_worst(SS) ps, hold at FF $flat_worst(FF) ps"
puts $report ""
puts $report "Slice clock pin arrival in the top (ps)"
puts $report [format "%-6s %9s %9s %9s %9s" slice "SS late" "SS early" "FF late" "FF early"]
for {set index 0} {$index < $slices} {incr index} {
  puts $report [format "%-6s %9.1f %9.1f %9.1f %9.1f" $index {*}$clock_pin(SS,$index) {*}$clock_pin(FF,$index)]
}
puts $report ""

puts $report "Top side from the clock source (ps): latest arrival at a slice input at SS,"
puts $report "earliest at FF; for an output the required time at the slice pin"
set format "%-17s %5s %17s %17s"
puts $report [format $format group pins "SS min/max" "FF min/max"]
foreach key $keys {
  lassign [split $key ,] group direction
  set fields {}
  foreach corner {SS FF} {
    set values [range absolute_$corner $key]
    if {$values eq ""} {
      stop "$key has no absolute time at every placement at $corner"
    }
    lappend fields [format "%.0f/%.0f" {*}$values]
  }
  puts $report [format $format "$group $direction" [dict size [dict get $ports_of $key]] {*}$fields]
}
puts $report ""

puts $report "Setup at SS, from the slice's reference (ps, fraction of T)"
set format "%-17s %5s %15s %15s %9s %9s %9s %9s"
puts $report [format $format group pins "top use min/max" "slice use" "T-u left" "budget" "top mgn" "slice mgn"]
set proposals {}
foreach key $keys {
  lassign [split $key ,] group direction
  set top_range [range top_use $key]
  set slice_range [range slice_use $key]
  if {![derived top_use $key]} {
    puts $report [format $format "$group $direction" [dict size [dict get $ports_of $key]] \
      [format "%.0f/%.0f" {*}$top_range] [format %.0f [lindex $slice_range 1]] \
      "[placements top_use $key] of $slices" kept "" ""]
    continue
  }
  set top [lindex $top_range 1]
  set slice [lindex $slice_range 1]
  set window [expr {$period - $setup_uncertainty - $top - $slice}]

  # The budget sits in the middle of the window that every placement
  # leaves, so that both sides keep the same margin.
  if {$direction eq "input"} {
    set budget [expr {round($top + $window / 2.0)}]
    set top_margin [expr {$budget - $top}]
  } else {
    set budget [expr {round($period - $setup_uncertainty - $slice - $window / 2.0)}]
    set top_margin [expr {$budget - $top}]
  }
  set slice_margin [expr {$period - $setup_uncertainty - $budget - $slice}]
  dict set proposals $key setup $budget
  puts $report [format $format "$group $direction" [dict size [dict get $ports_of $key]] \
    [format "%.0f/%.0f" {*}$top_range] [format %.0f $slice] [format %.0f $window] \
    $budget [format %.0f $top_margin] [format %.0f $slice_margin]]
  puts $report [format $format "" "" \
    [format "%.2f/%.2f" {*}[lmap value $top_range {expr {$value / $period}}]] \
    [format %.2f [expr {$slice / $period}]] [format %.2f [expr {$window / $period}]] \
    [format %.2f [expr {$budget / double($period)}]] "" ""]
}
puts $report ""

puts $report "Hold at FF, from the slice's reference (ps)"
set format "%-17s %5s %15s %15s %9s %9s %9s %9s"
puts $report [format $format group pins "top early/need" "slice need/erl" window "budget" "top mgn" "slice mgn"]
foreach key $keys {
  lassign [split $key ,] group direction
  if {$direction eq "input"} {
    set top_name top_early
    set top_range [range top_early $key]
    set slice_range [range slice_need $key]
    set earliest [lindex $top_range 0]
    set need [lindex $slice_range 1]
  } else {
    set top_name top_need
    set top_range [range top_need $key]
    set slice_range [range slice_early $key]
    set earliest [lindex $slice_range 0]
    set need [lindex $top_range 1]
  }
  if {![derived $top_name $key]} {
    puts $report [format $format "$group $direction" [dict size [dict get $ports_of $key]] \
      [format "%.0f/%.0f" {*}$top_range] [format "%.0f/%.0f" {*}$slice_range] \
      "[placements $top_name $key] of $slices" kept "" ""]
    continue
  }
  set window [expr {$earliest - $need}]

  # A zero minimum delay is kept wherever it lies inside the window.
  if {$direction eq "input"} {
    set budget [expr {$need <= 0 && 0 <= $earliest ? 0 : round($need + $window / 2.0)}]
    set top_margin [expr {$earliest - $budget}]
    set slice_margin [expr {$budget - $need}]
  } else {
    set budget [expr {$need <= $hold_uncertainty && $hold_uncertainty <= $earliest ? 0 : round($hold_uncertainty - $need - $window / 2.0)}]
    set top_margin [expr {$hold_uncertainty - $budget - $need}]
    set slice_margin [expr {$earliest - $hold_uncertainty + $budget}]
  }
  dict set proposals $key hold $budget
  puts $report [format $format "$group $direction" [dict size [dict get $ports_of $key]] \
    [format "%.0f/%.0f" {*}$top_range] [format "%.0f/%.0f" {*}$slice_range] \
    [format %.0f $window] $budget [format %.0f $top_margin] [format %.0f $slice_margin]]
}
puts $report ""

puts $report "Derived func budgets (ps, from the slice's reference)"
dict for {key checks} $proposals {
  lassign [split $key ,] group direction
  set fields {}
  dict for {side value} $checks {
    lappend fields "[dict get {setup -max hold -min} $side] $value"
  }
  puts $report [format "  %-17s %s" "$group $direction" [join $fields ", "]]
}
puts $report ""

puts $report "Slice alone under the view's budgets (ps)"
puts $report [format "%-17s %10s %10s %10s %10s" group "SS budget" "SS slack" "FF budget" "FF slack"]
foreach key $keys {
  lassign [split $key ,] group direction
  set fields {}
  foreach corner {SS FF} {
    if {![info exists standalone($corner,$group,$direction)]} {
      stop "slice_$corner has no standalone row for $key"
    }
    set values $standalone($corner,$group,$direction)
    if {[llength $values] == 1} {
      lappend fields untimed -
    } else {
      lappend fields {*}$values
    }
  }
  puts $report [format "%-17s %10s %10s %10s %10s" "$group $direction" {*}$fields]
}
puts $report ""

puts $report "Slack per placement (ps): view = top with the slice's view, flat = both levels"
set format "%-17s %-9s %7s %7s %7s %7s %7s %7s %7s %7s"
puts $report [format $format group check 0 1 2 3 4 5 6 7]
foreach key $keys {
  lassign [split $key ,] group direction
  foreach {label name corner} {"setup view" slack_hier SS "setup flat" flat SS "hold view" hold_hier FF "hold flat" flat FF} {
    set fields {}
    for {set index 0} {$index < $slices} {incr index} {
      if {$name eq "flat"} {
        if {![info exists flat($corner,$index,$group,$direction)]} {
          stop "flat_$corner has no row for $key of slice $index"
        }
        lappend fields $flat($corner,$index,$group,$direction)
      } else {
        lappend fields [expr {[info exists ${name}($key,$index)] ? [format %.1f [set ${name}($key,$index)]] : "untimed"}]
      }
    }
    puts $report [format $format "$group $direction" $label {*}$fields]
  }
}
puts $report ""

puts $report "Untimed pins (all placements, rise and fall counted apart)"
foreach corner {SS FF} {
  foreach name [lsort [array names untimed $corner,*]] {
    puts $report "  $corner [lindex [split $name ,] 1] [lindex [split $name ,] 2]: $untimed($name)"
  }
}
close $report

# ----------------------------------------------------------------------------
# Table: hand-off pin table
# ----------------------------------------------------------------------------

set table [open $out/slice_pins.rpt w]
puts $table "Hand-off pin table of qar_slice ($slice_lef, $width x $height um)"
puts $table "Edge N is y = $height, offsets in um from the lower left corner."
foreach group [dict keys $port_groups] {
  puts $table ""
  puts $table "Group $group"
  foreach direction {input output} {
    foreach {label corner} {setup SS hold FF} {
      set fields {}
      for {set index 0} {$index < $slices} {incr index} {
        if {[info exists flat($corner,$index,$group,$direction)]} {
          lappend fields $flat($corner,$index,$group,$direction)
        }
      }
      if {[llength $fields]} {
        puts $table "  flat $label slack, $direction, slices 0..7 (ps): [join $fields { }]"
      }
    }
  }
  puts $table [format "  %-16s %-4s %9s %s" pin edge offset layer]
  foreach name [lsort -dictionary [dict keys $lef_pins]] {
    lassign [dict get $lef_pins $name] pin_group edge offset layer
    if {$pin_group eq $group} {
      puts $table [format "  %-16s %-4s %9s %s" $name $edge $offset $layer]
    }
  }
}
close $table

set channel [open $out/slice_budgets.rpt]
puts [read $channel]
close $channel
puts "PASS: slice_budgets"
