# ============================================================================
# eco.tcl
# Top timing and routing repair on the routed database
# ============================================================================

set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/route.odb

# ----------------------------------------------------------------------------
# Corners and extracted parasitics
# ----------------------------------------------------------------------------

define_corners SS FF
foreach lib $::env(TOP_SS_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(TOP_FF_LIBS) {
  read_liberty -corner FF $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "eco: SDC: $line"
}
read_spef -corner SS $out/route.spef
read_spef -corner FF $out/route.spef

set block [ord::get_db_block]
set summary [dict create]
dict set summary setup_ss_before_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary hold_ff_before_ps  [format %.1f [sta::worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Nets in the router's markers
# ----------------------------------------------------------------------------

# Every signal net named in a marker of the routed database is routed again.
# A marker that names only supply nets has no net to reroute and stops the
# stage.
set marker_nets [dict create]
set drc_file [open $reports/route_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all -line {^violation type:} $drc_text]
foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc_text] {
  set found 0
  foreach src [regexp -all -inline {net:\S+} $srcs] {
    set net [$block findNet [string range $src 4 end]]
    if {$net eq "NULL"} {
      error "eco: marker net [string range $src 4 end] is not in the database"
    }
    if {![$net isSpecial]} {
      dict set marker_nets [$net getName] $net
      incr found
    }
  }
  if {$found == 0} {
    error "eco: a marker names no signal net: $srcs"
  }
}
dict set summary route_markers $markers
dict set summary marker_nets [dict size $marker_nets]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Post-route extraction showed setup misses of up to 15 ps at SS on the
# sequence check, behind hold buffers that the global route's estimate had
# asked for, and hold just under zero at FF. The repair runs on the extracted
# parasitics, with scan_en free while hold is repaired so that the shift
# paths are seen. Unchanged cells are locked while the changed ones are
# legalized, and only the nets whose pins change or move are routed again.
# A cell keeps its wires when only its threshold voltage changes, since the
# L, R and SL flavors share one footprint and pin layout
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base {*}[$inst getLocation]]
}

set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {$::env(TOP_ECO_REPAIR)} {
  # In the stage's first top run, repair_design with a 10% margin put 15
  # buffers on 20 nets, among them wire buffers 115 um from their loads across
  # the spine. Without a margin it mends only the limits themselves.
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100
  set enable_port [get_ports scan_en]
  unset_case_analysis $enable_port
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  set_case_analysis 0 $enable_port
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
dict set summary timing_repair $::env(TOP_ECO_REPAIR)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "eco: placement: $line"
}

# Nets whose pins had no access point in an earlier attempt of this stage
# are routed again as well
set touched $marker_nets
set access_file $reports/eco_access_nets.txt
set access_count 0
if {[file exists $access_file]} {
  set access_channel [open $access_file]
  foreach name [split [string trim [read $access_channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $access_file names $name, which is not in the database"
    }
    dict set touched $name $net
    incr access_count
  }
  close $access_channel
}
set changed_boxes {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict set summary cells_changed [llength $changed_boxes]
dict set summary vt_swapped $swapped

# Rerouting the nets of the cells beside each changed cell as well (66 cells,
# 144 nets with the scan_en and select trees among them) left the router
# stuck at 355 markers in the spine from its fourth pass to its 30th, so
# only the changed nets and the markers' nets are routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict set summary nets_rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

global_connect

# In runs 9 and 10 the router stopped on a scan flop's SE pin without an
# access point (DRT-1231), on a net that the stage had not touched, and both
# second calls of the router in the same session stalled with over a hundred
# markers. The stage therefore lists that pin's net and stops, and make runs
# it again from the routed database with the net's wire destroyed.
set route_log_file $reports/eco_route.log
set failed [catch {tee -file $route_log_file [list detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 30 -verbose 1]} message]
set log_file [open $route_log_file]
set route_log [read $log_file]
close $log_file
if {$failed} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    error "eco: detailed route: $message"
  }
  set access_channel [open $access_file a]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $access_channel [$net getName]
    puts "eco: $pin has no access point; net [$net getName] is listed for the next attempt"
  }
  close $access_channel
  error "eco: DRT-1231, nets listed in $access_file"
}
dict set summary access_nets $access_count
set counts [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log]
if {[llength $counts] == 0} {
  error "eco: no violation count in the detailed route log"
}
set violations [lindex $counts end]
dict set summary drc_violations $violations
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $reports/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from the wires
write_db $out/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner SS $out/eco.spef
read_spef -corner FF $out/eco.spef

report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_clock_skew -setup -scenes SS -digits 1 > $reports/eco_skew.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/eco_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $reports/eco_hold.rpt

dict set summary setup_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]
dict set summary tns_ss_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set summary hold_ff_ps  [format %.1f [sta::worst_slack -min -corner FF]]

write_sdc -no_timestamp $out/eco.sdc

set report [open $reports/eco_summary.rpt w]
dict for {key value} $summary {
  puts $report [format "%-20s %s" $key $value]
}
close $report
puts [join [lmap {key value} $summary {format "%-20s %s" $key $value}] \n]

# The database stays for inspection; the final stage stops on any marker
# that this report lists.
if {$violations > 0} {
  puts "eco: $violations violations left after detailed routing"
}
