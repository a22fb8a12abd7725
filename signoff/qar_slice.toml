# ============================================================================
# qar_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/qar_slice.limits.toml", "signoff/qar_slice_power.toml", "signoff/qar_slice_common.toml"]
design  = "designs/qar_slice.json"

[files]
synth = "build/qar_slice/synth.v"
odb   = "build/qar_slice/final.odb"
gds   = "build/qar_slice/final.gds"
