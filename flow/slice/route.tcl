# ============================================================================
# route.tcl
# Slice global and detailed routing with post-route timing
# ============================================================================

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/cts.odb

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set macro_lib $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
define_corners SS FF
foreach corner {SS FF} {
  foreach flavor $asap7_flavors {
    foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                    OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                    SEQ_${flavor}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $asap7_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $macro_lib
}
asap7_setup_design
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SLICE_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "route: SDC: $line"
}

set block [ord::get_db_block]
set summary [dict create]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The slice stays on M6 and below, so that the top owns M7 over it
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $build/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
dict set summary groute_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary groute_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

set macros     [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set write_data [get_pins -of_objects $macros -filter "name =~ wdata_in*"]
dict set summary groute_loop_ps [format %.1f [path_slack $read_data $write_data]]

# Repair what the routed estimate shows, then place and route the changes.
# The loop keeps 50 ps for the ECO. With the remembered rejects in the
# update, detailed routing took 2.3 ps off the loop's figure at global
# route, so the repair aims 10 ps above the reserve. As in the clock tree
# stage, scan_en is left free while hold is repaired, so that the shift
# paths are seen.
repair_design -slew_margin 10 -cap_margin 10
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 60 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_case_analysis 0 $enable_port
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "route: placement: $line"
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_eco.rpt

estimate_parasitics -global_routing
dict set summary repair_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary repair_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]
dict set summary repair_loop_ps     [format %.1f [path_slack $read_data $write_data]]

# The kit's technology LEF has no antenna rules and no diode cell, so no
# antenna repair is run. check_antennas after routing reports on the same rules.

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

global_connect
tee -variable route_log [list detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log]
if {[llength $counts] == 0} {
  error "route: no violation count in the detailed route log"
}
set violations [lindex $counts end]
dict set summary drc_violations $violations
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
check_antennas -report_file $build/reports/route_antennas.rpt

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from the wires
write_db $build/route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner SS $build/route.spef
read_spef -corner FF $build/route.spef

report_clock_skew -setup -scenes SS -digits 1 > $build/reports/route_skew.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $build/reports/route_skew.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $build/reports/route_hold.rpt

report_checks -path_delay max -scenes SS -through $read_data -to $write_data \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/route_loop.rpt
dict set summary record_loop_ps [format %.1f [path_slack $read_data $write_data]]

set summary [dict merge $summary [report_timing_summary $build/reports/route_timing.rpt]]
dict set summary setup_ss_ps    [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary hold_ff_ps     [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $build/route.sdc

set report [open $build/reports/route_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]

if {$violations > 0} {
  error "route: $violations violations left after detailed routing"
}
