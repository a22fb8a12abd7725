# ============================================================================
# qar_top_shift.sdc
# Scan shift mode constraints of qar_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk cfg_clk}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes its scan input and the
# clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input, clocks and resets included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: every port but the register port and chain 11
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {ev_valid ev_data[*] leg_valid leg_data[*] exc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {leg_ready exc_valid exc_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Position updates are held low while scan_en is high (the RTL gates them),
# so in this mode they carry no path and take the same budget as the other
# ports, from the mean register clock.
set_output_delay {*}$core -max 5000 [get_ports {pos_valid pos_data[*]}]
set_output_delay {*}$core -min 0    [get_ports {pos_valid pos_data[*]}]

# ----------------------------------------------------------------------------
# cfg_clk: register port and chain 11
# ----------------------------------------------------------------------------

set config_inputs  [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[11]}]
set config_outputs [get_ports {csr_ack csr_rdata[*] scan_out[11]}]

set_input_delay  {*}$config -max 5000 $config_inputs
set_input_delay  {*}$config -min 0    $config_inputs
set_output_delay {*}$config -max 5000 $config_outputs
set_output_delay {*}$config -min 0    $config_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets reach only the asynchronous pins of their synchronizers
# and, through the core synchronizer's clear, the asynchronous clear of
# leg_ready. They assert at any time, so hold is cut and the delay is bounded
# to one cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Asynchronous assertion, removal judged by the synchronizer
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous in every mode. Every path from cfg_clk to clk
# starts at the request, at the command, address and write data held with
# it, or at the synchronized cfg_clk reset. Each ends in a synchronizer, or in
# a register that loads only once the request has passed its two stages, so
# one core cycle bounds them all.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Every path from clk to cfg_clk starts at the acknowledge or at the read
# data held with it, and ends in a synchronizer or in a register that loads
# only behind the synchronized acknowledge, so the same bound serves.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Asynchronous crossing, no common edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
