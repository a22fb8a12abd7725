# ============================================================================
# scan_hop_top.tcl
# Scan enable and hops of the top netlist
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Netlist, cell models and slices as black boxes
# ----------------------------------------------------------------------------

read_slang --threads 1 --single-unit --top qar_top --blackboxed-module qar_slice \
  {*}$::env(HOP_MODELS) {*}$::env(HOP_NETLIST)
hierarchy -check -top qar_top
flatten
yosys cd qar_top
select -assert-none t:* {t:$*} %d t:qar_slice %d

# Flops, latches and slices are kept, so that opt_clean cannot drop one
# whose outputs go nowhere
setattr -set keep 1 t:* w:* %coe1 t:* %i %d
opt_clean
splitnets -ports
tee -q -o slices.txt select -list t:qar_slice

# ----------------------------------------------------------------------------
# scan_en free
# ----------------------------------------------------------------------------

write_json -noscopeinfo free.json

# ----------------------------------------------------------------------------
# scan_en held at 0
# ----------------------------------------------------------------------------

# Constants are propagated by opt_expr alone, because opt_dff can replace a
# flop whose start is unknown by a constant. On the top's synthesis netlist
# that emptied the whole module.
delete -input i:scan_en
connect -set scan_en 1'0
for {set pass 0} {$pass < 6} {incr pass} {
  opt_expr
  opt_clean
}
write_json -noscopeinfo held.json

tee -q -o finished.txt log scan_hop finished
