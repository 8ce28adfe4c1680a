# xbs_plane scan shift constraints

# Define the shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan_en and test_mode high. In shift mode the resets bypass their
# synchronizers, every clock gate is open and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the counter memories twice as much, because the kit gives them a
# typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean register clock arrival. The functional
# ports keep their functional budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Budget the ingress ports
set ingress [get_ports {ig_valid* ig_first* ig_data* ig_dest*}]
set_input_delay {*}$core -max 445 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 445 [get_ports ig_ready*]
set_output_delay {*}$core -min 0 [get_ports ig_ready*]

# Budget the egress ports and credits
set egress [get_ports {eg_valid* eg_first* eg_data*}]
set_output_delay {*}$core -max 500 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 500 [get_ports eg_credit*]
set_input_delay {*}$core -min 0 [get_ports eg_credit*]

# Budget the pass-through bus
set_input_delay {*}$core -max 555 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 555 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# Budget the APB bus
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Split the scan ports by clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Budget the scan chains
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# rst_n bypasses u_core_reset in this mode and stays inactive while the
# chains shift. Keep its functional bound and drop its hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn bypasses u_apb_reset in this mode and stays inactive while the
# chains shift. Keep its functional bound and drop its hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The shift clocks are asynchronous to each other, and no chain crosses
# between them. Keep the functional bound of the APB handshake and drop the
# hold checks between the clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
