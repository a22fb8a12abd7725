# ============================================================================
# slice_eco_swaps.tcl
# Last timing step of the slice ECO, on the routed and extracted database
# ============================================================================
#
# Reads the ECO's routed database, extracts its parasitics, steps cells
# on the paths still under the setup margin at SS to a faster flavor (same
# footprint, pins and place, so no wire changes), keeps hold at FF above its
# floor, and writes the ECO database, parasitics, constraints and reports.

source flow/common/read_asap7.tcl
source flow/common/report_timing.tcl
source flow/top/eco_common.tcl
source eco/scripts/eco_swaps.tcl

set build $::env(ECO_BUILD)
set_thread_count $::env(THREADS)

read_db $build/eco_route.odb

# The routed database comes from a DEF, which keeps no global connection
# rules, and the fill stage connects its filler cells by them: the slice's
# own rules again (its grid stage)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

eco_read_corners

eco_read_sdc $::env(SLICE_SDC)

# Extraction drops the router's patches from the wires, so it runs on a
# copy of the database in a session of its own, and this session, which
# writes the ECO database, reads its parasitics. A flavor step changes no
# wire, so they stay those of the routed database.
#
# The kit's technology LEF gives its cut layers no resistance, so the
# extraction counted every via at 0 ohm, and the ECO's own timing read
# trial 12 +8.2 ps where sign-off read -3.5 ps. The copy takes each cut
# layer's resistance from the kit's RC settings (setRC.tcl, in kilohm).
set cuts {}
set channel [open $asap7_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    lappend cuts "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kohm * 1000.0}]"
  }
}
close $channel
if {[llength $cuts] == 0} {
  error "slice_eco_swaps: no via resistance read from $asap7_dir/setRC.tcl"
}
set extract [open $build/eco_extract.tcl w]
puts $extract [join [list \
  "source flow/common/read_asap7.tcl" \
  "read_db $build/eco_route.odb" \
  {*}$cuts \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file \$asap7_dir/rcx_patterns.rules" \
  "write_spef $build/eco_route.spef"] \n]
close $extract
file delete -force $build/eco_route.spef
exec openroad -no_init -no_splash -exit $build/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $build/eco_route.spef]} {
  error "slice_eco_swaps: extraction wrote no $build/eco_route.spef"
}
read_spef -corner SS $build/eco_route.spef
read_spef -corner FF $build/eco_route.spef

set block [ord::get_db_block]
set summary [dict create]
set swaps [dict create]
set parasitics extracted

set footprints [eco_footprints]
dict set summary before_setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary before_hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

flavor_swaps [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}] route

# Every cell keeps its place and footprint
if {[eco_footprints] ne $footprints} {
  error "slice_eco_swaps: a cell moved or changed its footprint"
}

set channel [open $build/reports/eco_route_swaps.txt w]
dict for {name master} $swaps {
  puts $channel "$name $master [get_property [eco_cell $name] ref_name]"
}
close $channel

write_db $build/eco.odb

# A swap keeps every wire, so the parasitics are those just extracted
file copy -force $build/eco_route.spef $build/eco.spef

report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $build/reports/eco_hold.rpt

set macros     [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set write_data [get_pins -of_objects $macros -filter "name =~ wdata_in*"]
report_checks -path_delay max -scenes SS -through $read_data -to $write_data \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco_loop.rpt
dict set summary record_loop_ps [format %.1f [path_slack $read_data $write_data]]
set summary [dict merge $summary [report_timing_summary $build/reports/eco_timing.rpt]]
dict set summary setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $build/eco.sdc

set report [open $build/reports/eco_summary.rpt w]
dict for {name value} $summary {
  puts $report [format "%-20s %s" $name $value]
}
close $report
puts [join [lmap {name value} $summary {format "%-20s %s" $name $value}] \n]
