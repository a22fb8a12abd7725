# ============================================================================
# views.tcl
# Slice abstract and timing views at one corner
# ============================================================================

source flow/common/read_asap7.tcl

set build $::env(SLICE_BUILD)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# The top's static IR analysis draws a hardened block's current from the
# centre of each rectangle of its supply pins. Written whole, each M6 strap
# of the slice (123 um long) took its share of the slice's current at its
# middle, so the top's run counted again, and far more coarsely, the drop
# along the strap that the slice's own run counts between the top's landings
# (the top's run record, run 12, gives the probe's figures). The abstract
# therefore gives each strap as abutting pieces of the landing pitch, 5.4 um,
# so that the current enters along the strap, as it does in the slice. The
# pieces cover the same metal. Their ends lie 1.08 um past a multiple of the
# pitch (the straps start there), where no landing of either net falls in
# any of the four slice columns: the landings' centres lie at 0, 0.54, 1.62,
# 2.16, 2.7, 3.24, 4.32 and 4.86 um past a multiple, and a landing across two
# pieces gets a via over one piece only.
proc split_supply_pins {path} {
  set step 5.4
  set phase 1.08
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS}
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > 4 * $step && $y1 - $y0 < 1.0} {
      set x $x0
      while {$x1 - $x > 1e-6} {
        set next [expr {(floor(($x - $phase) / $step + 1e-6) + 1) * $step + $phase}]
        if {$next - $x < $step / 2} {
          set next [expr {$next + $step}]
        }
        if {$x1 - $next < $step / 2} {
          set next $x1
        }
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 $next $y1]
        set x $next
      }
      incr split
      continue
    }
    lappend out $line
  }
  if {$split == 0} {
    error "views: no supply strap to split in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts [format "views: %d supply straps written as pieces of at most %.1f um" $split [expr {1.5 * $step}]]
}

# The largest output load of each driving cell's output pin at one corner,
# read from the kit's Liberty, as a dict of cell/pin
proc output_cap_limits {corner} {
  global asap7_dir asap7_flavors
  set limits {}
  set files [glob $asap7_dir/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]
  foreach file $files {
    set channel [open "|zcat -f $file"]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $channel
  }
  if {[dict size $limits] == 0} {
    error "views: no max_capacitance read from the kit's Liberty at $corner"
  }
  return $limits
}

# The slice's pins carry the limits of the cells behind them, so that the
# top's repair and its sign-off see the slew and load at each slice pin.
# Without them a view's pin has no limit, and the top left slews of up to
# 695 ps at slice inputs that flat timing read against the cells' 320 ps.
# An input's limit is the smallest load pin limit of the kit (320 ps at
# every corner for every standard cell input) less the most that the
# slice's own wire from the pin to its input buffer adds to the slew. An
# output's load limit is its driving cell's limit less the slice's own
# wire and pin load on the net.
proc add_pin_limits {path corner} {
  set cell_slew_limit 320.0
  set cap_limits [output_cap_limits $corner]
  set limits {}
  set worst_input 0.0
  set worst_output ""
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {$net eq ""} {
      error "views: no net on port $port_name"
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set port_slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
      set added 0.0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set added [expr {max($added, $pin_slew - $port_slew)}]
      }
      set worst_input [expr {max($worst_input, $added)}]
      dict set limits $port_name [list max_transition [expr {floor($cell_slew_limit - $added)}]]
    } elseif {$direction eq "output"} {
      set drivers [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} {
        error "views: output $port_name has [llength $drivers] drivers"
      }
      set driver [lindex $drivers 0]
      set key "[get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]"
      if {![dict exists $cap_limits $key]} {
        error "views: no max_capacitance for $key"
      }
      sta::redirect_string_begin
      report_net -digits 4 $port_name
      set report [sta::redirect_string_end]
      # The port's own load in the stage's SDC stands for the top's, so it
      # is taken off the net's total
      if {![regexp {Total capacitance:\s*([0-9.]+)} $report -> total]
          || ![regexp -line "^\\s*[string map {[ \\[ ] \\]} $port_name] output port pin (\[0-9.\]+)" $report -> port_load]} {
        error "views: no total or port capacitance reported on $port_name"
      }
      set own [expr {$total - $port_load}]
      set limit [expr {floor(100.0 * ([dict get $cap_limits $key] - $own)) / 100.0}]
      if {$worst_output eq "" || $limit < [lindex $worst_output 1]} {
        set worst_output [list $port_name $limit]
      }
      dict set limits $port_name [list max_capacitance $limit]
    }
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set out {}
  set pin ""
  set added 0
  foreach line [split $text \n] {
    lappend out $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction\s*:} $line -> indent]} {
      if {[dict exists $limits $pin]} {
        lassign [dict get $limits $pin] attribute value
        lappend out [format "%s%s : %.2f;" $indent $attribute $value]
        incr added
      }
      set pin ""
    }
  }
  if {$added != [dict size $limits]} {
    error "views: [dict size $limits] pin limits to write, $added written in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts [format "views: pin limits on %d pins; inputs at least %.1f ps, smallest output load limit %.2f fF at %s" \
    $added [expr {floor($cell_slew_limit - $worst_input)}] [lindex $worst_output 1] [lindex $worst_output 0]]
}

# One corner a session, so that no other corner leaks into the view's
# arcs. The macro has only its typical view at every corner.
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]

# The stage is place (provisional views, placement parasitics) or eco
# (the routed and repaired database with its extracted parasitics)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
if {$stage ni {place eco}} {
  error "views: unknown stage $stage"
}
read_db $build/$stage.odb
asap7_read_liberty $corner $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
asap7_setup_design

# The clock port's driving cell would be counted into every arc of the
# view, so the stage's SDC is read without it.
set source [open $build/$stage.sdc]
set sdc [open $views/qar_slice_views_$name.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell\M.*\[get_ports \{?clk\}?\]} $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  error "views: no driving cell on clk found in $build/$stage.sdc"
}
read_sdc $views/qar_slice_views_$name.sdc

if {$stage eq "eco"} {
  read_spef $build/eco.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name qar_slice_$name -cell_name qar_slice $views/qar_slice_$name.lib
add_pin_limits $views/qar_slice_$name.lib $corner

# Every layer that the slice uses is one obstruction in the abstract, so
# that the top routes nothing of its own below M7 over the slice
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/qar_slice.lef
  split_supply_pins $views/qar_slice.lef
}
