# ============================================================================
# qar_top_func.sdc
# Functional mode constraints of qar_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk cfg_clk}]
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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ev_valid ev_data[*] leg_valid leg_data[*] exc_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk rst_n cfg_rst_n scan_en scan_in[*]}]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: exchange events and position updates
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 722 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -min 0   [get_ports {ev_valid ev_data[*]}]

# Position updates are timed against the clock pin, not the mean register
# arrival, so the launching flops' insertion delay counts against 722 ps.
set_output_delay -clock clk -max 722 [get_ports {pos_valid pos_data[*]}]
set_output_delay -clock clk -min 0   [get_ports {pos_valid pos_data[*]}]

# ----------------------------------------------------------------------------
# clk: registrations and exceptions
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 555 [get_ports {leg_valid leg_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {leg_valid leg_data[*]}]
set_output_delay {*}$core -max 555 [get_ports leg_ready]
set_output_delay {*}$core -min 0   [get_ports leg_ready]

set_input_delay  {*}$core -max 444 [get_ports exc_ready]
set_input_delay  {*}$core -min 0   [get_ports exc_ready]
set_output_delay {*}$core -max 444 [get_ports {exc_valid exc_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {exc_valid exc_data[*]}]

# ----------------------------------------------------------------------------
# cfg_clk: register port
# ----------------------------------------------------------------------------

set_input_delay  {*}$config -max 4000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$config -min 0    [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$config -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -min 0    [get_ports {csr_ack csr_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports carry nothing in this mode and have no outside budget. They are
# held to 333 ps of their chain's clock, as in the slice. Chain 11 holds the
# cfg_clk flops alone.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$core   -max 333 $core_scan_in
set_input_delay  {*}$core   -min 0   $core_scan_in
set_output_delay {*}$core   -max 333 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_input_delay  {*}$config -max 333 [get_ports {scan_in[11]}]
set_input_delay  {*}$config -min 0   [get_ports {scan_in[11]}]
set_output_delay {*}$config -max 333 [get_ports {scan_out[11]}]
set_output_delay {*}$config -min 0   [get_ports {scan_out[11]}]

# The chains pass from each slice's lockup latch to the next slice's scan
# input, across the die from slice 3 to slice 4. Inside the slice a scan_in
# port reaches only the SI pin of its chain's first SDFH, whose next state is
# SI only while SE is 1 (the cell's Liberty function), and every SE pin is on
# scan_en (floorplan check), which this mode holds at 0. Nothing launched on
# these hops is ever captured here, and shift mode times them. The proof is
# make check-scan-hop-slice and check-scan-hop-top (scripts/scan_hop_proof.sh),
# which hold scan_en at 0 in each level's final netlist, propagate the
# constant in Yosys and find that nothing a slice's scan input drives is
# captured.
set_false_path -through [get_pins {g_slice*/scan_out*}] -through [get_pins {g_slice*/scan_in*}]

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
