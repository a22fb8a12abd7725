# ============================================================================
# patch_hold.tcl
# Hold delay on input port paths of the routed top, at FF in one mode
# ============================================================================
#
# In top run 16 the event input registers ev_in_data sat on clock leaves
# fed over an 80 um wire, about 40 ps later at FF than leaves of the same
# level elsewhere, and sign-off read -6.4 ps (func) and -8.0 ps (shift) of
# hold on ev_data[5]; this session read -15.9 ps in shift, since it chooses
# another reference register for the port budgets (8 ps earlier). Their
# paths already held two hold buffers each. A path from an input port under
# the margin here first gets its port buffer swapped to the hold buffer of
# the same footprint (patch_port_hold_swap), which keeps every wire; a path
# still under the margin gets a new hold buffer at its endpoint, placed
# and routed by the patch stage. Hold misses of paths that start at a
# register are listed and left: none was seen in run 16.

set out $::env(TOP_OUT)
set reports $out/reports
set mode $::env(TOP_PATCH_MODE)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl

top_read_corner $::env(TOP_PATCH_IN) FF $::env(TOP_PATCH_SDC) spef_first $out/route.spef

set block [ord::get_db_block]
set hold_margin 2e-12
set hold_cell HB4xp67_ASAP7_75t_L
set hold_before [sta::worst_slack -min]

# Nets whose pins change, for the route of the patch stage
set nets_file $reports/patch_nets.txt
set changed_nets {}
if {[file exists $nets_file] && $mode ne "func"} {
  set channel [open $nets_file]
  set changed_nets [split [string trim [read $channel]] \n]
  close $channel
}

set path_ends [find_timing_paths -path_delay min -slack_max [expr {$hold_margin * 1e12}] \
  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set paths [lmap path_end $path_ends {eco_path_pins $path_end}]
set swapped {}
set inserted {}
set unmet {}
set index [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] patch_hold_*]]
foreach path $paths {
  lassign $path data_pins clock_pins
  set endpoint [lindex $data_pins 0]
  set start [lindex $data_pins end]
  if {[get_ports -quiet $start] eq "" || [get_property [get_ports $start] direction] ne "input"} {
    lappend unmet "$endpoint [format %.1f [expr {[endpoint_hold $endpoint] * 1e12}]] (from a register)"
    continue
  }
  if {[endpoint_hold $endpoint] >= $hold_margin} {
    continue
  }

  # The port buffer: the first BUFx2 on the path from the port
  foreach name [lreverse $data_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match $::eco_port_hold_from* [get_property $cell ref_name]]} {
      set inst [sta::sta_to_db_inst $cell]
      patch_port_hold_swap $inst
      lappend swapped "[$inst getName] $endpoint [format %.1f [expr {[endpoint_hold $endpoint] * 1e12}]]"
      break
    }
  }
  if {[endpoint_hold $endpoint] >= $hold_margin} {
    continue
  }

  # A hold buffer in front of the endpoint, beside its register
  set pin [get_pins $endpoint]
  set net [get_nets -of_objects $pin]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$register getBBox]
  set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
  set name patch_hold_$index
  incr index
  lappend changed_nets [[sta::sta_to_db_net $net] getName]
  insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set buffer [patch_driver_of $pin]
  if {![string match ${name}* [$buffer getName]] || [[$buffer getMaster] getName] ne $hold_cell} {
    error "patch: $endpoint is driven by [$buffer getName] after the insertion"
  }
  lappend changed_nets [[[$buffer findITerm Y] getNet] getName]
  set slack [endpoint_hold $endpoint]
  lappend inserted "[$buffer getName] $endpoint [format %.1f [expr {$slack * 1e12}]]"
  if {$slack < $hold_margin} {
    lappend unmet "$endpoint [format %.1f [expr {$slack * 1e12}]]"
  }
}

set channel [open $nets_file w]
puts $channel [join [lsort -unique $changed_nets] \n]
close $channel
write_db $::env(TOP_PATCH_OUT)

set report [open $reports/patch_hold_$mode.rpt w]
puts $report [format "%-22s %.1f" hold_ff_before_ps $hold_before]
puts $report [format "%-22s %.1f" hold_ff_after_ps [sta::worst_slack -min]]
puts $report [format "%-22s %d" port_buffers_swapped [llength $swapped]]
puts $report [format "%-22s %d" hold_buffers_added [llength $inserted]]
foreach item $swapped {
  puts $report "port buffer swapped    $item"
}
foreach item $inserted {
  puts $report "hold buffer added      $item"
}
foreach item $unmet {
  puts $report "hold unmet             $item"
}
close $report
