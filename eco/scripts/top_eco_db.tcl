# ============================================================================
# top_eco_db.tcl
# Database of the top with the ECO slice
# ============================================================================
#
# The top's netlist, placement and wires stay as signed off. Its database
# is read again from the frozen top's final DEF with the ECO slice's
# abstract in place of the frozen slice's, so that the ECO top's database
# holds the slice view that chip integration gets with it. The sign-off's
# [frozen] table then compares it with the frozen top's database.

foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)

# A DEF keeps no global connection rules: the top's own (its grid stage)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qar_slice"} {
    incr slices
  }
}
if {$slices != 8} {
  error "top_eco_db: $slices slices in the top, not 8"
}
write_db $::env(ECO_TOP_ODB)
puts "top_eco_db: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $slices slices"
