# ============================================================================
# cts_check.tcl
# Top setup after the clock tree stage at SS alone
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/cts.odb

define_corners SS
foreach lib $::env(TOP_SS_LIBS) {
  read_liberty -corner SS $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "cts_check: SDC: $line"
}
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/cts_electrical_ss.rpt

set report [open $reports/cts_check_summary.rpt w]
puts $report [format "%-18s %.1f" setup_ss_ps [sta::worst_slack -max]]
puts $report [format "%-18s %.1f" tns_ss_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [read [open $reports/cts_check_summary.rpt]]
