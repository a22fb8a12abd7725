# ============================================================================
# eco_check.tcl
# Top ECO database timed again at SS
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/patch_common.tcl

top_read_corner $out/eco.odb SS $::env(TOP_SDC) sdc_first $::env(TOP_SPEF)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical.rpt

set swaps [eco_read_swaps $reports/eco_swaps.txt]
set summary [open $reports/eco_summary.rpt w]
foreach file [list $reports/eco_speed.rpt $reports/eco_hold_func.rpt $reports/eco_hold_shift.rpt] {
  set channel [open $file]
  puts $summary "# [file tail $file]"
  puts -nonewline $summary [read $channel]
  close $channel
}
puts $summary "# eco_check"
puts $summary [format "%-22s %.1f" setup_ss_ps [sta::worst_slack -max]]
puts $summary [format "%-22s %.1f" tns_ss_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-22s %d" swaps [dict size $swaps]]
close $summary
