# ============================================================================
# qar_top.toml
# Sign-off configuration of the reconciler top level
# ============================================================================

include = ["signoff/qar_top.limits.toml", "signoff/qar_top_power.toml", "signoff/qar_top_common.toml"]
design  = "design.json"

# The top's die is fourteen times the slice's and its own logic has 2.5
# times the slice's cells, so every tool of the command gets three times its
# time-out.
patience = 3

[files]
synth = "build/qar_top/synth.v"
odb   = "build/qar_top/final.odb"
gds   = "build/qar_top/final.gds"

# ----------------------------------------------------------------------------
# The slice
# ----------------------------------------------------------------------------

[[macro]]
name = "qar_slice"
lef  = "build/qar_slice/views/qar_slice.lef"
gds  = "build/qar_slice/final.gds"
lib  = { slow = "build/qar_slice/views/qar_slice_ss.lib", typical = "build/qar_slice/views/qar_slice_tt.lib", fast = "build/qar_slice/views/qar_slice_ff.lib" }
