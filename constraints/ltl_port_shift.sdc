# ltl_port, scan shift mode (times in ps, capacitance in fF)

# clocks, 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port takes 40% of its clock's period in shift, counted from the mean arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]
set rx [at_mean_arrival rx_clk]

# core_clk ports
set core_in [get_ports {core_rst_n xbi_valid xbi_vc[*] xbi_last xbi_slot[*] xbe_credit[*]
    win0_rdata[*] win1_rdata[*] mc_valid mc_vc[*] mc_last mc_slot[*]
    cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {xbi_ready[*] xbe_valid xbe_vc[*] xbe_last xbe_slot[*] xbe_abort[*]
    win0_ce win0_we win0_addr[*] win0_wdata[*] win1_ce win1_we win1_addr[*] win1_wdata[*]
    mc_ready cfg_rvalid cfg_rdata[*] link_up
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# tx_clk ports
set tx_in [get_ports {tx_rst_n scan_in[4]}]
set tx_out [get_ports {ptx_valid ptx_sof ptx_data[*] scan_out[4]}]
set_input_delay {*}$tx -max 4000 $tx_in
set_input_delay {*}$tx -min 0 $tx_in
set_output_delay {*}$tx -max 4000 $tx_out
set_output_delay {*}$tx -min 0 $tx_out

# rx_clk ports
set rx_in [get_ports {rx_rst_n prx_valid prx_sof prx_data[*] scan_in[5]}]
set rx_out [get_ports {scan_out[5]}]
set_input_delay {*}$rx -max 4000 $rx_in
set_input_delay {*}$rx -min 0 $rx_in
set_output_delay {*}$rx -max 4000 $rx_out
set_output_delay {*}$rx -min 0 $rx_out

# scan_en is left free, so that its paths to the SE pins of the scan flops and
# clock gates are timed as data on every clock.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$tx -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$tx -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$rx -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$rx -min 0 -add_delay [get_ports scan_en]

# scan_en has a budget on each clock, so its paths also reach the flops of the other
# two clocks, where the crossing bounds below would hold them to the core period.
# Every path from it is held to the shift period instead, as at its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

# clock crossings
# The functional crossings reach D pins in shift too. They keep the functional
# bounds, and no hold check between asynchronous clocks.

# core to tx: TX FIFO words, their write pointer and the link reset request
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# core to tx: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# tx to core: TX FIFO read pointer and the tx reset
set_max_delay 941 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# tx to core: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# core to rx: the link reset request
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# rx to core: RX FIFO words, their write pointer and the rx reset
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# TX FIFO pointers, as in functional mode
set_max_delay 200 -ignore_clock_latency -from [get_cells {u_tx_fifo.wr_gray*}] -to [get_clocks tx_clk]
set_max_delay 200 -ignore_clock_latency -from [get_cells {u_tx_fifo.rd_gray*}] -to [get_clocks core_clk]
