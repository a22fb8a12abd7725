# ============================================================================
# final.tcl
# Top filler cells and final database
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

# The ECO stage leaves its database even with markers; they stop the flow here
set drc_file [open $out/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$markers > 0} {
  error "final: $markers router markers left after the ECO stage"
}

read_db $out/eco.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

filler_placement [lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]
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
