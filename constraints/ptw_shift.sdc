# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry twice the derate,
# on their delays and on their setup and hold checks (55 ps for 50). A check
# takes the early factor for hold and the late one for setup.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data*}]
set_load 5 [get_ports {rd_link_up rd_req_valid rd_req_data* mnt_req_ready mnt_rsp_valid mnt_rsp_data* ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# LOOKUP PORTS
set_input_delay {*}$core_clock -max 450 [get_ports {lk*_req_valid lk*_req_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {lk*_req_valid lk*_req_data*}]
set_output_delay {*}$core_clock -max 450 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data*}]

# READ LINK
set_input_delay {*}$core_clock -max 360 [get_ports {rd_req_credit rd_rsp_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {rd_req_credit rd_rsp_*}]
set_output_delay {*}$core_clock -max 360 [get_ports {rd_link_up rd_req_valid rd_req_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {rd_link_up rd_req_valid rd_req_data*}]

# MAINTENANCE LINK
set_input_delay {*}$core_clock -max 400 [get_ports {mnt_req_valid mnt_req_data* mnt_rsp_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {mnt_req_valid mnt_req_data* mnt_rsp_ready}]
set_output_delay {*}$core_clock -max 400 [get_ports {mnt_req_ready mnt_rsp_valid mnt_rsp_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {mnt_req_ready mnt_rsp_valid mnt_rsp_data*}]

# REGISTER RING
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# Chain 31 holds the ring clock's registers, the others the core clock's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[31]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$core_clock -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[31]}]

# CROSSINGS
# The ring handshake and the in-reset levels pass between the clocks only
# through two-flop synchronizers or held data, so their wires are bounded
# to one core period and have no hold relation.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Both resets are asynchronous inputs into reset synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
