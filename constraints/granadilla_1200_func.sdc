# clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view alone, so their own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# row lanes, engine ports and core scan ports
set core_inputs [get_ports {rst_n scan_en row*_tvalid row*_tdata[*] row*_tuser[*] engine*_tready}]
set core_outputs [get_ports {row*_tready engine*_tvalid engine*_tdata[*] engine*_tuser[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 400 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 470 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# register port and the register-clock scan ports
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_arrival [at_mean_arrival reg_clk]
set_input_delay {*}$register_arrival -max 1600 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 1600 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs
set_input_delay {*}$register_arrival -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_arrival -max 470 [get_ports {scan_out[16]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[16]}]

# clk to reg_clk crossings
# the held buses are sampled after a two-stage synchronized request, so the handshake orders them and one core period bounds their skew
# Derived again for the 833 ps grade: a held bus is launched no later than its request, and the destination
# takes it only once the request has passed both synchronizer stages, at least one destination period after
# the first stage could sample it. That period is reg_clk's 4 ns here and the core's 833 ps the other way;
# the shorter, one core period of 833 ps, bounds both directions (943 ps in the 1.06 GHz constraints)
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the hold check has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# reg_clk to clk crossings
# thresholds and control are held while their request crosses a synchronizer, so one core period bounds their skew
# (833 ps: one period of the destination clock, derived as for the other direction above)
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the hold check has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
