# ltl_port, functional mode (times in ps, capacitance in fF)

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tx_clk -period 1204.7 [get_ports tx_clk]

# rx_clk is the CDR clock at 830.08 MHz + 200 ppm, its fastest
create_clock -name rx_clk -period 1204.4 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode holds every scan flop on its D input. The SI pins keep their
# setup and hold checks, so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]
set rx [at_mean_arrival rx_clk]

# Crossbar ingress and egress, across a channel. These ports run straight to the
# top's pins, whose budget is 470 ps, so the top's port buffer and the wire across
# row A to a row B partition (about 40 ps at SS) come out of this side: 520 ps here.
set xbar_in [get_ports {xbi_valid xbi_vc[*] xbi_last xbi_slot[*] xbe_credit[*]}]
set xbar_out [get_ports {xbi_ready[*] xbe_valid xbe_vc[*] xbe_last xbe_slot[*] xbe_abort[*]}]
set_input_delay {*}$core -max 520 $xbar_in
set_input_delay {*}$core -min 0 $xbar_in
set_output_delay {*}$core -max 520 $xbar_out
set_output_delay {*}$core -min 0 $xbar_out

# PCS transmit, abutted
set pcs_tx [get_ports {ptx_valid ptx_sof ptx_data[*]}]
set_output_delay {*}$tx -max 420 $pcs_tx
set_output_delay {*}$tx -min 0 $pcs_tx

# PCS receive, abutted
set pcs_rx [get_ports {prx_valid prx_sof prx_data[*]}]
set_input_delay {*}$rx -max 420 $pcs_rx
set_input_delay {*}$rx -min 0 $pcs_rx

# Window, multicast, configuration and link_up face the top's own registers. The top
# keeps 565 ps (60% of the period), because its side holds the SRAM access and the
# wires across the other partition row. Here each of these ports meets its register
# behind a port buffer and a few gates at most.
set top_in [get_ports {win0_rdata[*] win1_rdata[*] mc_valid mc_vc[*] mc_last mc_slot[*]
    cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set top_out [get_ports {win0_ce win0_we win0_addr[*] win0_wdata[*] win1_ce win1_we win1_addr[*]
    win1_wdata[*] mc_ready cfg_rvalid cfg_rdata[*] link_up}]
set_input_delay {*}$core -max 565 $top_in
set_input_delay {*}$core -min 0 $top_in
set_output_delay {*}$core -max 565 $top_out
set_output_delay {*}$core -min 0 $top_out

# resets, 40% of their own clock
set_input_delay {*}$core -max 376.4 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$tx -max 481.9 [get_ports tx_rst_n]
set_input_delay {*}$tx -min 0 [get_ports tx_rst_n]
set_input_delay {*}$rx -max 481.8 [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]

# scan, 40% of each chain's clock
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 376.4 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 376.4 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$tx -max 481.9 [get_ports {scan_in[4]}]
set_input_delay {*}$tx -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$tx -max 481.9 [get_ports {scan_out[4]}]
set_output_delay {*}$tx -min 0 [get_ports {scan_out[4]}]
set_input_delay {*}$rx -max 481.8 [get_ports {scan_in[5]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$rx -max 481.8 [get_ports {scan_out[5]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[5]}]

# scan_en, on all three clocks. Held at 0 above, so nothing is timed from it in this
# mode; shift mode times it as data.
set_input_delay {*}$core -max 376.4 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$tx -max 481.9 -add_delay [get_ports scan_en]
set_input_delay {*}$tx -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$rx -max 481.8 -add_delay [get_ports scan_en]
set_input_delay {*}$rx -min 0 -add_delay [get_ports scan_en]

# clock crossings
# The three clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer, or is a FIFO word that is read only after its Gray pointer has
# passed one. A bound of the faster clock's period settles a FIFO word before its
# pointer arrives, and keeps each pointer's bits in step order at the far side, so
# a sample sees a run of whole Gray steps. Hold between unrelated edges has no
# meaning, so it is dropped on the same paths.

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

# TX FIFO pointers. The pacing of the transmit FIFO leaves 415 ps for both
# crossings together at depth 6, so each pointer gets 200 ps from its launching
# edge, setup included (Partition ltl_port, Pacing of the transmit FIFO). The flow
# replaces every flop by its scan twin after reading these constraints and then
# reads them again, so the bounds are set only once the pointer flops are scan
# flops.
if {[llength [get_cells -quiet -filter "ref_name =~ DFF*" {u_tx_fifo.wr_gray* u_tx_fifo.rd_gray*}]] == 0} {
    set_max_delay 200 -ignore_clock_latency -from [get_cells {u_tx_fifo.wr_gray*}] -to [get_clocks tx_clk]
    set_max_delay 200 -ignore_clock_latency -from [get_cells {u_tx_fifo.rd_gray*}] -to [get_clocks core_clk]
}
