# CLOCKS
set core_period 800
set coh_period 1000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name coh_clk -period $coh_period [get_ports coh_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $coh_period}] [get_clocks coh_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs' slow and fast views are scaled from a typical one, so their delays keep a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# TEST INPUTS
# Scan shift and the test reset bypass are off. The shift constraints time
# the chains.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ack_valid ack_data*}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set coh_edge [at_mean_arrival coh_clk]

# Chains 0 to 13 shift on core_clk, chains 14 and 15 on coh_clk.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {format {scan_out[%d]} $chain}]]
set coh_scan_in [get_ports {scan_in[14] scan_in[15]}]
set coh_scan_out [get_ports {scan_out[14] scan_out[15]}]

# CORE_CLK: RECEIVE, WEST EDGE
set_input_delay {*}$core_edge -max 320 [get_ports {rx_valid rx_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rx_valid rx_data*}]
set_output_delay {*}$core_edge -max 320 [get_ports rx_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rx_ready]

# CORE_CLK: ACK, EAST EDGE
set_input_delay {*}$core_edge -max 400 [get_ports ack_ready]
set_input_delay {*}$core_edge -min 0 [get_ports ack_ready]
set_output_delay {*}$core_edge -max 400 [get_ports {ack_valid ack_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {ack_valid ack_data*}]

# CORE_CLK: TEST
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# COH_CLK: SNOOP, NORTH EDGE
set_input_delay {*}$coh_edge -max 450 [get_ports {snp_valid snp_addr* snp_data*}]
set_input_delay {*}$coh_edge -min 0 [get_ports {snp_valid snp_addr* snp_data*}]
set_output_delay {*}$coh_edge -max 450 [get_ports snp_credit]
set_output_delay {*}$coh_edge -min 0 [get_ports snp_credit]

# COH_CLK: TEST
set_input_delay {*}$coh_edge -max [expr {0.25 * $coh_period}] -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$coh_edge -min 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$coh_edge -max [expr {0.25 * $coh_period}] $coh_scan_in
set_input_delay {*}$coh_edge -min 0 $coh_scan_in
set_output_delay {*}$coh_edge -max [expr {0.25 * $coh_period}] $coh_scan_out
set_output_delay {*}$coh_edge -min 0 $coh_scan_out

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs that pass a two-flop synchronizer in each domain that they reach,
# so they get a bound of one core_clk period in place of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n coh_rst_n}]
# No hold check on the asynchronous resets, which the synchronizers sample at any time.
set_false_path -hold -from [get_ports {core_rst_n coh_rst_n}]

# SNOOP FIFO CROSSINGS
# The snoop FIFO passes Gray pointers through synchronizers and its entries are read only once the
# pointer shows them written, so each crossing needs only a bound on its skew, one core_clk period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks coh_clk] -to [get_clocks core_clk]
# The same bound for the read pointer and the reset handshake that return to coh_clk.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks coh_clk]
# No hold check between the asynchronous clocks, whose edges keep no fixed relation.
set_false_path -hold -from [get_clocks coh_clk] -to [get_clocks core_clk]
# No hold check between the asynchronous clocks, whose edges keep no fixed relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks coh_clk]
