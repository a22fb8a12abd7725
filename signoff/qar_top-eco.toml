# ============================================================================
# qar_top-eco.toml
# Sign-off configuration of the top with the slice after the replace rule ECO
# ============================================================================

include = ["signoff/qar_top.limits.toml", "signoff/qar_top_power.toml", "signoff/qar_top_common.toml"]
design  = "designs/qar_top_eco.json"

# As for the frozen top: the die is fourteen times the slice's
patience = 3

# The top's own database is the frozen one, copied unchanged into the ECO
# top's folder (make eco-top). Only its GDS is streamed again, with the ECO
# slice's layout.
[files]
synth = "build/qar_top/synth.v"
odb   = "build/qar_top_eco/final.odb"
gds   = "build/qar_top_eco/final.gds"

[frozen]
start  = "build/qar_top/final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the replace rule changes the slice alone, whose pins, outline and timing arcs the top sees unchanged, so the top's netlist, placement and wires stay as signed off"

# ----------------------------------------------------------------------------
# The slice after the ECO
# ----------------------------------------------------------------------------

[[macro]]
name   = "qar_slice"
lef    = "build/qar_slice_eco/views/qar_slice.lef"
gds    = "build/qar_slice_eco/final.gds"
lib    = { slow = "build/qar_slice_eco/views/qar_slice_ss.lib", typical = "build/qar_slice_eco/views/qar_slice_tt.lib", fast = "build/qar_slice_eco/views/qar_slice_ff.lib" }
report = "build/signoff/qar_slice-eco/report.json"
