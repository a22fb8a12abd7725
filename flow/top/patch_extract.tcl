# ============================================================================
# patch_extract.tcl
# Extraction of the patched top
# ============================================================================

set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

read_db $out/patch.odb
define_corners TT
foreach lib $::env(TOP_TT_LIBS) {
  read_liberty -corner TT $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# M8 and M9 carry no resistance in the platform's layer set
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/patch.spef
