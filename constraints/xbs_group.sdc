# xbs_group functional constraints

# Define the core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low. In functional mode the clock gates follow their enables
# and every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories twice as much, because the kit gives them a typical
# view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budget the ingress ports
set ingress [get_ports {ig_valid* ig_first* ig_data* ig_dest*}]
set_input_delay {*}$core -max 520 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 520 [get_ports ig_ready*]
set_output_delay {*}$core -min 0 [get_ports ig_ready*]

# Budget the egress ports and credits
set egress [get_ports {eg_valid* eg_first* eg_data*}]
set_output_delay {*}$core -max 575 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 575 [get_ports eg_credit*]
set_input_delay {*}$core -min 0 [get_ports eg_credit*]

# Split the row buses into own and relayed links
set row_in_own {}
set row_in_relayed {}
set row_out_own {}
set row_out_relayed {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend row_in_own "lk_row_in\[$bit\]"
    lappend row_in_relayed "lk_row_in\[[expr {$bit + 256}]\]"
    lappend row_out_own "lk_row_out\[$bit\]"
    lappend row_out_relayed "lk_row_out\[[expr {$bit + 256}]\]"
}

# Budget the own links leaving the link registers
set_output_delay {*}$core -max 778 [get_ports lk_col_out*]
set_output_delay {*}$core -min 0 [get_ports lk_col_out*]
set_output_delay {*}$core -max 518 [get_ports $row_out_own]
set_output_delay {*}$core -min 0 [get_ports $row_out_own]

# Budget the column links and their relay
set_input_delay {*}$core -max 340 [get_ports lk_col_in*]
set_input_delay {*}$core -min 0 [get_ports lk_col_in*]
set_output_delay {*}$core -max 518 [get_ports $row_out_relayed]
set_output_delay {*}$core -min 0 [get_ports $row_out_relayed]

# Budget the row and diagonal links
set_input_delay {*}$core -max 340 [get_ports $row_in_own]
set_input_delay {*}$core -min 0 [get_ports $row_in_own]
set_input_delay {*}$core -max 600 [get_ports $row_in_relayed]
set_input_delay {*}$core -min 0 [get_ports $row_in_relayed]

# Budget the scheduler interface
set scheduler_in [get_ports {sc_grant* sc_xsel* sc_thresh*}]
set_input_delay {*}$core -max 540 $scheduler_in
set_input_delay {*}$core -min 0 $scheduler_in
set scheduler_out [get_ports {sc_req_valid* sc_req_multi* sc_req_prio* sc_credit* sc_ig_cell*}]
set_output_delay {*}$core -max 540 $scheduler_out
set_output_delay {*}$core -min 0 $scheduler_out

# Budget the core reset from the top's synchronizer
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Budget the idle scan ports
set_input_delay {*}$core -max 555 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 555 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
