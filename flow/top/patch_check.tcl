# ============================================================================
# patch_check.tcl
# The patched top timed on its extraction, in one corner and one mode
# ============================================================================
#
# At TT (func): every register clock pin within the clock slew limit. At FF
# (func and shift): no hold miss. Either stops the stage; the report lists
# what was read. TOP_PATCH_DB, TOP_PATCH_SPEF and TOP_PATCH_REPORTS name
# another database, its parasitics and a report folder (make
# check-patch-bad).

set out $::env(TOP_OUT)
set reports [expr {[info exists ::env(TOP_PATCH_REPORTS)] ? $::env(TOP_PATCH_REPORTS) : "$out/reports"}]
set db      [expr {[info exists ::env(TOP_PATCH_DB)] ? $::env(TOP_PATCH_DB) : "$out/patch.odb"}]
set spef    [expr {[info exists ::env(TOP_PATCH_SPEF)] ? $::env(TOP_PATCH_SPEF) : "$out/patch.spef"}]
set corner $::env(TOP_PATCH_CORNER)
set mode $::env(TOP_PATCH_MODE)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl

top_read_corner $db $corner $::env(TOP_PATCH_SDC) spef_first $spef

set slew_limit 60.0
set slew_target 50.0
set report [open $reports/patch_check_${corner}_$mode.rpt w]
set failures {}
if {$corner eq "TT"} {
  set register_pins 0
  set over_target 0
  set over {}
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    incr register_pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} {
      incr over_target
    }
    if {$slew > $slew_limit} {
      lappend over "[get_full_name $pin] [format %.1f $slew]"
    }
  }
  if {$register_pins == 0} {
    error "patch_check: no register clock pin found"
  }
  puts $report [format "%-24s %d" register_clock_pins $register_pins]
  puts $report [format "%-24s %.1f" worst_clock_slew_tt_ps $worst]
  puts $report [format "%-24s %d" over_target_50_ps $over_target]
  puts $report [format "%-24s %d" over_limit_60_ps [llength $over]]
  foreach item $over {
    puts $report "over limit               $item"
  }
  if {[llength $over] > 0} {
    lappend failures "[llength $over] register clock pins over $slew_limit ps at TT"
  }
} elseif {$corner eq "FF"} {
  set worst [sta::worst_slack -min]
  puts $report [format "%-24s %.1f" hold_ff_ps $worst]
  set path_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  foreach path_end $path_ends {
    puts $report [format "hold miss                %s %.1f" [get_full_name [lindex [[$path_end path] pins] 0]] \
      [expr {[$path_end slack] * 1e12}]]
  }
  if {[llength $path_ends] > 0} {
    lappend failures "[llength $path_ends] hold misses at FF in $mode"
  }
} else {
  error "patch_check: unknown corner $corner"
}
close $report
if {[llength $failures] > 0} {
  error "patch_check: [join $failures {; }]"
}
puts "patch_check: passed at $corner in $mode"
