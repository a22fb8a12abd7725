# ============================================================================
# views.tcl
# Slice abstract and timing views at one corner
# ============================================================================

source flow/common/read_asap7.tcl

set build $::env(SLICE_BUILD)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# One corner a session, so that no other corner leaks into the view's
# arcs. The macro has only its typical view at every corner.
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]

# The stage is place (provisional views, placement parasitics) or eco
# (the routed and repaired database with its extracted parasitics)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
if {$stage ni {place eco}} {
  error "views: unknown stage $stage"
}
read_db $build/$stage.odb
asap7_read_liberty $corner $asap7_dir/lib/NLDM/fakeregfile_128x64.lib
asap7_setup_design

# The clock port's driving cell would be counted into every arc of the
# view, so the stage's SDC is read without it.
set source [open $build/$stage.sdc]
set sdc [open $views/qar_slice_views_$name.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell\M.*\[get_ports \{?clk\}?\]} $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  error "views: no driving cell on clk found in $build/$stage.sdc"
}
read_sdc $views/qar_slice_views_$name.sdc

if {$stage eq "eco"} {
  read_spef $build/eco.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name qar_slice_$name -cell_name qar_slice $views/qar_slice_$name.lib

# Every layer that the slice uses is one obstruction in the abstract, so
# that the top routes nothing of its own below M7 over the slice
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/qar_slice.lef
}
