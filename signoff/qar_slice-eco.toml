# ============================================================================
# qar_slice-eco.toml
# Sign-off configuration of the slice after the replace rule ECO
# ============================================================================

# The ECO's [frozen] table, with the frozen cells that it removes, is
# generated from the ECO's report (make eco-frozen-table) into its own file.
include = ["signoff/qar_slice.limits.toml", "signoff/qar_slice_power.toml",
           "signoff/qar_slice_common.toml", "signoff/qar_slice-eco.frozen.toml"]
design  = "designs/qar_slice_eco.json"

# Equivalence compares the ECO's netlist with the patched RTL's synthesis
[files]
synth = "build/eco_synth/synth.v"
odb   = "build/qar_slice_eco/final.odb"
gds   = "build/qar_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Targets of the ECO's plan
# ----------------------------------------------------------------------------

# The cones of the 33 changed endpoints take about 380 new cells where the
# frozen design's equal logic cannot be reused. A route of the new, changed
# and nearby nets with every other frozen wire held fixed did not end
# without markers (the runs record of the slice ECO, section 3), so the ECO
# routes every net of the slice again, each frozen net along its own wire:
# the bound on rerouted nets is the slice's net count, with room for the
# new nets.
[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "nets_rerouted"
max    = 13500
