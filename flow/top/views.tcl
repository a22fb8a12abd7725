# ============================================================================
# views.tcl
# Top abstract and timing view at one corner, for chip integration
# ============================================================================
#
# One corner a session, as for the slice, so that no other corner leaks into
# the view's arcs. The slices are read through their own views of the same
# corner (the frozen slice's or the ECO's, VIEW_SLICE_DIR). The view is
# written from the functional SDC without the clock port's driving cell,
# which write_timing_model would count into every arc.

source flow/common/read_asap7.tcl

set out     $::env(TOP_OUT)
set views   $::env(VIEW_OUT)
set corner  $::env(VIEW_CORNER)
set slices  $::env(VIEW_SLICE_DIR)
set name    [string tolower $corner]
file mkdir $views
set_thread_count $::env(THREADS)

if {$corner ni {SS TT FF}} {
  error "views: unknown corner $corner"
}

read_db $out/final.odb
asap7_read_liberty $corner $asap7_dir/lib/NLDM/fakeregfile_128x64.lib $slices/qar_slice_$name.lib
asap7_setup_design

set ::clock_tree_built 1
set source [open $::env(TOP_SDC)]
set sdc [open $views/qar_top_views_$name.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell\M.*\[get_ports \{?[^\]]*\mclk\M} $line]} {
    # The clock ports' driving cell is left out; the other ports keep theirs
    regsub {\mclk\M ?} $line {} line
    regsub {\mcfg_clk\M ?} $line {} line
    incr dropped
    if {[regexp {\[get_ports \{\s*\}\]} $line]} {
      continue
    }
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  error "views: no driving cell on clk found in $::env(TOP_SDC)"
}
tee -variable sdc_log [list read_sdc $views/qar_top_views_$name.sdc]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log line]} {
  error "views: SDC: $line"
}
read_spef $out/patch.spef

write_timing_model -library_name qar_top_$name -cell_name qar_top $views/qar_top_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/qar_top.lef
}
puts "views: qar_top_$name.lib written from $out/final.odb with the slice views of $slices"
