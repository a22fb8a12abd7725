# ============================================================================
# qar_slice_func.sdc
# Functional mode constraints of qar_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds scan_en low, so the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so it carries twice the
# derate of the kit's cells. Its setup checks are widened as well.
set_timing_derate -early 0.90 -cell_delay            [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {op_ev_valid op_ev_data[*] op_leg_valid op_leg_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en scan_in[*]}]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: operations and results
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Operations from dispatch
set_input_delay {*}$core -max 700 [get_ports {op_ev_valid op_ev_data[*] op_leg_valid op_leg_data[*]}]
set_input_delay {*}$core -min -17 [get_ports {op_ev_valid op_ev_data[*] op_leg_valid op_leg_data[*]}]

# Reset from the spine's register
set_input_delay {*}$core -max 354 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# Results to the column merge
set_output_delay {*}$core -max 514 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min -38 [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# clk: scan
# ----------------------------------------------------------------------------

# The chains end in lockup latches that open at the falling edge, so the
# 667 ps output budget cannot hold for scan_out. Scan ports carry nothing in
# this mode and are held to 333 ps.
set_input_delay  {*}$core -max 333 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 333 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
