# ============================================================================
# qar_top_common.toml
# Modes, timing, crossings, scan and allowances of the top, shared by the
# frozen design's configuration and the ECO's
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qar_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qar_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Scan ports carry nothing in func and have no outside budget there. They
# are held to 30% of the cycle, as in the slice.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.offset]]
name   = ["pos_out_valid*", "pos_out_data*"]
reason = "pos_* are timed against the clock pin, so the pos_out flops hang on a short clock branch near the pin, outside the window around the mean register arrival"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Synthesis names a register after the port it drives, so the last stage of
# u_cfg_reset_sync is reset_out_n and hold_wdata is seq_load_value.

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n", "u_cfg_reset_sync*reset_out_n*"]
modes  = ["func"]
reason = "rst_n and cfg_rst_n each enter a two-stage qar_reset_sync (u_core_reset_sync, u_cfg_reset_sync), and the synchronized cfg_clk reset enters a third (u_cfg_reset_to_core) on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n", "u_cfg_reset_sync*reset_out_n*"]
modes  = ["shift"]
reason = "in shift every chain flop takes its scan input through its mux, and the synchronizer flops, which have asynchronous resets, stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr*req_q*"]
reason = "register port request, a level held until the acknowledge, into a two-stage qar_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr*done_q*"]
reason = "register port acknowledge, a level held until the request falls, into a two-stage qar_sync on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr*hold_we*", "u_csr*hold_word*", "u_csr*seq_load_value*"]
reason = "command, address and write data load with the request and are held until the acknowledge. The clk side uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr*rdata_hold*"]
reason = "read data loads with the acknowledge and is held, and csr_rdata takes it only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the chain-end flops are added in the layout, and scan_en also drives the clock gates' test enable"

[[allow]]
what   = "constant_output"
names  = ["exc_data[3]"]
reason = "exception codes run from 1 to 6, so bit 3 of the code field is always 0"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits select nothing"

[[allow]]
what   = "unread_input"
names  = [
  "leg_data[83]", "leg_data[84]", "leg_data[85]", "leg_data[86]",
  "leg_data[87]", "leg_data[88]", "leg_data[89]", "leg_data[90]",
  "leg_data[91]", "leg_data[92]", "leg_data[93]", "leg_data[94]",
  "leg_data[95]", "leg_data[96]", "leg_data[97]", "leg_data[98]",
  "leg_data[99]", "leg_data[100]", "leg_data[101]", "leg_data[102]",
  "leg_data[103]", "leg_data[104]", "leg_data[105]", "leg_data[106]",
  "leg_data[107]", "leg_data[108]", "leg_data[109]", "leg_data[110]",
  "leg_data[111]",
]
reason = "the tag is returned only in a LEG_NO_SLICE record, which is made for a slice index of SLICES or more; with SLICES = 8 the three-bit index always names a slice, so no such record is made and synthesis removes the tag's path (Specification, section 7.1; Interface, section 4)"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
