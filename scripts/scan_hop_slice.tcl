# ============================================================================
# scan_hop_slice.tcl
# Scan input cones of the slice netlist
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

read_slang --threads 1 --single-unit --top qar_slice {*}$::env(HOP_MODELS) $::env(HOP_NETLIST)
hierarchy -check -top qar_slice
flatten
select -assert-none t:* {t:$*} %d

# Every cell that is not combinational is kept before the first clean-up.
# opt_clean would otherwise drop a flop whose output is unused, and with it
# the cone into its D pin, on which a timing path still ends.
setattr -set keep 1 t:* w:* %coe1 t:* %i %d
opt_clean
splitnets -ports
tee -q -o inputs.txt select -list i:scan_in*

# ----------------------------------------------------------------------------
# scan_en free
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 8} {incr bit} {
  select -set cone i:scan_in?${bit}? %coe*
  tee -q -o free_cone_$bit.txt    select -list @cone
  tee -q -o free_reached_$bit.txt select -list @cone %co1 @cone %d t:* %i
}
tee -q -o enable_cone.txt select -list i:scan_en %coe*

# ----------------------------------------------------------------------------
# scan_en held at 0
# ----------------------------------------------------------------------------

# Constants are propagated by opt_expr alone, because opt_dff can replace a
# flop whose start is unknown by a constant and so remove a capture point.
delete -input i:scan_en
connect -set scan_en 1'0
for {set pass 0} {$pass < 6} {incr pass} {
  opt_expr
  opt_clean
}

select -set cone i:scan_in* %coe*
tee -q -o held_cone.txt    select -list @cone
tee -q -o held_reached.txt select -list @cone %co1 @cone %d t:* %i
tee -q -o held_ports.txt   select -list @cone o:* %i

tee -q -o finished.txt log scan_hop finished
