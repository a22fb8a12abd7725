# ============================================================================
# eco.tcl
# Slice electrical repair on the routed database
# ============================================================================

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/route.odb

# ----------------------------------------------------------------------------
# Corners and extracted parasitics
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
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SLICE_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "eco: SDC: $line"
}
read_spef -corner SS $build/route.spef
read_spef -corner FF $build/route.spef

set block [ord::get_db_block]
set summary [dict create]
tee -variable before_log {report_check_types -max_slew -max_capacitance -violators}
dict set summary slew_pins_before [regexp -all -line {\(VIOLATED\)} $before_log]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The far loads of a few long nets see up to 360 ps of slew once extracted,
# where the global route's estimate stayed under the limit. The repair runs
# on the extracted parasitics, with 20% margin, and only the nets whose pins
# it changes or moves are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "eco: placement: $line"
}

set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set summary nets_rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

global_connect
tee -variable route_log [list detailed_route -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log]
if {[llength $counts] == 0} {
  error "eco: no violation count in the detailed route log"
}
set violations [lindex $counts end]
dict set summary drc_violations $violations
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from the wires
write_db $build/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner SS $build/eco.spef
read_spef -corner FF $build/eco.spef

tee -variable after_log {report_check_types -max_slew -max_capacitance -violators}
dict set summary slew_pins_after [regexp -all -line {\(VIOLATED\)} $after_log]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.rpt
report_clock_skew -hold -scenes FF -digits 1 > $build/reports/eco_skew.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $build/reports/eco_hold.rpt

set macros     [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set write_data [get_pins -of_objects $macros -filter "name =~ wdata_in*"]
dict set summary record_loop_ps [format %.1f [path_slack $read_data $write_data]]
set summary [dict merge $summary [report_timing_summary $build/reports/eco_timing.rpt]]
dict set summary setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $build/eco.sdc

set report [open $build/reports/eco_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]

if {$violations > 0} {
  error "eco: $violations violations left after detailed routing"
}
