# Times in ps, capacitances in fF.
# B0: written by eco/derive_b0.sh from flow/potoo_fdm.func.sdc; only the lines marked B0 differ.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 914 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks] ;# B0 (A0: 5)

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_max_transition 75 [current_design] ;# B0 (A0: 100)
set_max_transition 60 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays get 10% each way in place of the corner.
foreach macro {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro] ;# typical view only
}

# CLK INTERFACES
set core [at_mean_arrival clk]

set ingress_in  [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set ingress_out [get_ports in_tready]
set_input_delay {*}$core -max 365 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 365 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

set egress_in  [get_ports out_tready]
set egress_out [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser[*]}]
set_input_delay {*}$core -max 460 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 460 $egress_out
set_output_delay {*}$core -min 0 $egress_out

set host_in  [get_ports {credit_valid credit_stream[*] credit_bytes[*] event_ready}]
set host_out [get_ports {credit_ready event_valid event_code[*] event_conn[*] event_stream[*] event_value[*]}]
set_input_delay {*}$core -max 410 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 410 $host_out
set_output_delay {*}$core -min 0 $host_out

set test_in  [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 457 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 457 $test_out
set_output_delay {*}$core -min 0 $test_out

# APB_CLK INTERFACES
set register [at_mean_arrival apb_clk]

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$register -max 4000 $apb_in
set_input_delay {*}$register -min 0 $apb_in
set_output_delay {*}$register -max 4000 $apb_out
set_output_delay {*}$register -min 0 $apb_out

# apb_rst_n takes the test ports' delay, not the APB budget, since its paths are bounded to one
# core cycle below.
set_input_delay {*}$register -max 457 [get_ports apb_rst_n]
set_input_delay {*}$register -min 0 [get_ports apb_rst_n]

# Chain 15 is the apb_clk chain.
set_input_delay {*}$register -max 457 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 457 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# clk and apb_clk are asynchronous. Every path between them ends in a pfdm_sync or is held stable
# while its handshake level crosses, so it is bounded to one core cycle of wire and has no hold check.
set_max_delay -ignore_clock_latency 914 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk] ;# asynchronous, no hold relation
# The same bound from the register side to the core side.
set_max_delay -ignore_clock_latency 914 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk] ;# asynchronous, no hold relation

# ASYNCHRONOUS RESETS
# rst_n and apb_rst_n are asserted asynchronously and reach only their reset synchronizers in this
# mode, which release them on the second edge, so they are bounded like a crossing. The bound ends
# at the synchronizer stages: each port also reaches its test-mode bypass gate, whose output
# test_mode holds constant here, and without -to that gate's input became an endpoint of the bound.
set_max_delay -ignore_clock_latency 914 -from [get_ports {rst_n apb_rst_n}] \
  -to [get_pins {u_reset_ctrl.u_core_sync.stage*/RESETN u_reset_ctrl.u_apb_sync.stage*/RESETN}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] ;# asynchronous assertion, no hold relation
