#!/bin/bash
# ============================================================================
# cell_models.sh
# Kit cell models and the check of the own ones
# ============================================================================
# Sourced by the netlist checks, which define fail and root.

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_logic=()
for group in AO OA SIMPLE INVBUF; do
  kit_logic+=("$kit/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
kit_empty=$kit/empty.v
kit_sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
cells=$root/tb/scan/qar_scan_cells.v
cell_bench=$root/tb/scan/qar_scan_cell_tb.sv
macro=$root/sim/fakeregfile_128x64.v

# Own sequential models against the kit's, which are renamed to KIT
check_cell_models() {
  local folder=$1
  mkdir -p "$folder/cells"
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_KIT/g' "$kit_sequential" > "$folder/cells/kit_sequential.v" \
    || fail "cannot rename the kit's sequential models"
  timeout 300 iverilog -g2012 -s qar_scan_cell_tb -o "$folder/cells/cell_check.vvp" \
    "$cell_bench" "$cells" "$folder/cells/kit_sequential.v" > "$folder/cell_check_build.log" 2>&1 \
    || fail "the cell model bench does not build, log in $folder/cell_check_build.log"
  timeout 300 vvp -n "$folder/cells/cell_check.vvp" > "$folder/cell_check.log" 2>&1 \
    || fail "the cell model bench exited with $?, log in $folder/cell_check.log"
  grep -q '^cell models: .* agree' "$folder/cell_check.log" \
    || fail "own cell models differ from the kit's: $(grep -m1 '^error' "$folder/cell_check.log")"
  grep '^cell models' "$folder/cell_check.log"
}
