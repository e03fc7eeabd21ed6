# CLOCKS

create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name clk_mesh -period 10000 [get_ports clk_mesh]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 50 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% at every corner
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# MODE

# test_mode bypasses the reset synchronizers, so the tester drives each domain reset directly.
# scan_en stays a timed input because the tester switches it between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# HOST, WALKER, LINK AND CHAINS 0 TO 27 ON CLK_LINK

set link_clock [at_mean_arrival clk_link]

set link_inputs [get_ports {host_req_valid host_req_hdr* host_req_data* host_rsp_ready walk_req_ready walk_rsp_valid walk_rsp_region* walk_rsp_entry* link_tx_credit link_ack_valid link_ack_seq* link_replay_valid link_replay_seq* link_rx_valid link_rx_kind link_rx_tag* link_rx_status* link_rx_flit* rst_link_n}]
set link_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_hdr* host_rsp_data* walk_req_valid walk_req_region* link_tx_valid link_tx_kind link_tx_seq* link_tx_flit* link_rx_credit}]
for {set chain 0} {$chain < 28} {incr chain} {
  lappend link_inputs [get_ports scan_in\[$chain\]]
  lappend link_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$link_clock -max 3000 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 3000 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# MESH AND CHAINS 28 TO 30 ON CLK_MESH

set mesh_clock [at_mean_arrival clk_mesh]

set mesh_inputs [get_ports {mesh_in_valid mesh_in_data* rst_mesh_n scan_in[28] scan_in[29] scan_in[30]}]
set mesh_outputs [get_ports {mesh_out_valid mesh_out_data* scan_out[28] scan_out[29] scan_out[30]}]

set_input_delay {*}$mesh_clock -max 3000 $mesh_inputs
set_input_delay {*}$mesh_clock -min 0 $mesh_inputs
set_output_delay {*}$mesh_clock -max 3000 $mesh_outputs
set_output_delay {*}$mesh_clock -min 0 $mesh_outputs

# RING AND CHAIN 31 ON CLK_RING

set ring_clock [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_valid ring_in_data* rst_ring_n scan_in[31]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[31]}]

set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN ENABLE ON EVERY CLOCK

set_input_delay {*}$link_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$link_clock -min 0 [get_ports scan_en]
set_input_delay {*}$mesh_clock -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$mesh_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# RING HANDSHAKE CROSSINGS

# No chain crosses a domain, and the tester may skew the three clocks freely. The functional handshake paths between
# clk_ring and clk_link keep their functional bound of one clk_link period.

# Request, address, write flag and write data from the ring node to the registers. Both bounds
# start at registers: scan_en has an input delay on every clock, and from a clock's edge it is held
# to each capturing clock's own period, not to this crossing bound (run 09 timed scan_en on clk_ring
# into the clk_link gates against 1 ns, -3.2 ns).
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [get_clocks clk_link]
# Held ring-side values cannot change near a link edge that samples them
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_link]

# Acknowledge, read data and error flag from the registers to the ring node
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk_link] -to [get_clocks clk_ring]
# Held link-side values cannot change near a ring edge that samples them
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ring]
