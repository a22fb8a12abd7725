# ============================================================================
# final.tcl
# Top filler cells and final database
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

read_db $out/route.odb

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
