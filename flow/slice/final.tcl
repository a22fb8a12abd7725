# ============================================================================
# final.tcl
# Slice filler cells and final database
# ============================================================================

source flow/common/read_asap7.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/eco.odb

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

write_def $build/final.def
write_verilog $build/final.v
write_db $build/final.odb
