# ============================================================================
# final.tcl
# Top filler cells and final database
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

# The ECO stage leaves its database even with markers; they stop the flow
# here. A final database taken from the routed one keeps its markers, and
# they are listed.
set stage $::env(TOP_FINAL_STAGE)
set drc_file [open $out/reports/${stage}_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all -line {^violation type:} $drc_text]
if {$markers > 0 && $stage eq "eco"} {
  error "final: $markers router markers left after the ECO stage"
}
if {$markers > 0} {
  puts "final: $markers router markers of the $stage stage stay in the layout"
  puts $drc_text
}

read_db $out/$stage.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

tee -variable legal_log {check_placement -verbose}
if {[regexp -line {^\[ERROR DPL-[0-9]+\].*$} $legal_log line]} {
  error "final: placement: $line"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_def $out/final.def
write_verilog $out/final.v
write_db $out/final.odb
