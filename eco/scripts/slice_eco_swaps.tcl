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

eco_read_corners

eco_read_sdc $::env(SLICE_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/eco_route.spef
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
