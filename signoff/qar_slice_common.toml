# ============================================================================
# qar_slice_common.toml
# Modes, port budgets, scan and macros of the slice, shared by the frozen
# design's configuration and the ECO's
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qar_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qar_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Clock, reset and scan ports take the stronger driver, as at the top.
[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports carry nothing in func. The lockup latch at each chain end opens
# at the falling edge, so they are held to 30% of the cycle, not to 60%.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Budgets of the func mode by interface, measured on the routed top at all
# eight placements (make slice-budgets). Each leaves the top and the slice
# equal margins in the worst placement.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.354]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [-0.038, 0.514]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [-0.017, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift splits the 10 ns cycle at 6.0 ns, after the lockup latches open.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and scan_en also drives the clock gates' test enable"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, transparent while clk is low, so that the next slice's chain takes the bit half a cycle later"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
