# ltl_top, scan shift mode (times in ps, capacitance in fF)

# clocks, 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name p${n}_tx_clk -period 10000 [get_ports p${n}_tx_clk]
    create_clock -name p${n}_rx_clk -period 10000 [get_ports p${n}_rx_clk]
}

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

# The window SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Every port takes 40% of its clock's period in shift, counted from the mean arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# core_clk ports
set core_in [get_ports {core_rst_n p*_xbi_valid p*_xbi_vc[*] p*_xbi_last p*_xbi_slot[*] p*_xbe_credit[*]
    mci_valid mci_mask[*] mci_vc[*] mci_last mci_slot[*] mgi_valid mgi_slot[*] mgo_ready}]
set core_out [get_ports {p*_xbi_ready[*] p*_xbe_valid p*_xbe_vc[*] p*_xbe_last p*_xbe_slot[*]
    p*_xbe_abort[*] mci_ready mgi_ready mgo_valid mgo_slot[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# the top's own scan chains
set top_chain_in [get_ports {scan_in[48] scan_in[49] scan_in[50] scan_in[51]}]
set top_chain_out [get_ports {scan_out[48] scan_out[49] scan_out[50] scan_out[51]}]
set_input_delay {*}$core -max 4000 $top_chain_in
set_input_delay {*}$core -min 0 $top_chain_in
set_output_delay {*}$core -max 4000 $top_chain_out
set_output_delay {*}$core -min 0 $top_chain_out

# scan_en is left free, so that its paths to the SE pins of the scan flops and
# clock gates are timed as data on every clock.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# per port: PCS ports, resets and the partition's six chains
foreach n {0 1 2 3 4 5 6 7} {
    set tx [at_mean_arrival p${n}_tx_clk]
    set rx [at_mean_arrival p${n}_rx_clk]

    set base [expr {6 * $n}]
    set chain_in {}
    set chain_out {}
    foreach k {0 1 2 3} {
        lappend chain_in [get_ports "scan_in\[[expr {$base + $k}]\]"]
        lappend chain_out [get_ports "scan_out\[[expr {$base + $k}]\]"]
    }
    set_input_delay {*}$core -max 4000 $chain_in
    set_input_delay {*}$core -min 0 $chain_in
    set_output_delay {*}$core -max 4000 $chain_out
    set_output_delay {*}$core -min 0 $chain_out

    set tx_in [get_ports "p${n}_tx_rst_n scan_in\[[expr {$base + 4}]\]"]
    set tx_out [get_ports "p${n}_ptx_valid p${n}_ptx_sof p${n}_ptx_data\[*\] scan_out\[[expr {$base + 4}]\]"]
    set_input_delay {*}$tx -max 4000 $tx_in
    set_input_delay {*}$tx -min 0 $tx_in
    set_output_delay {*}$tx -max 4000 $tx_out
    set_output_delay {*}$tx -min 0 $tx_out

    set rx_in [get_ports "p${n}_rx_rst_n p${n}_prx_valid p${n}_prx_sof p${n}_prx_data\[*\] scan_in\[[expr {$base + 5}]\]"]
    set rx_out [get_ports "scan_out\[[expr {$base + 5}]\]"]
    set_input_delay {*}$rx -max 4000 $rx_in
    set_input_delay {*}$rx -min 0 $rx_in
    set_output_delay {*}$rx -max 4000 $rx_out
    set_output_delay {*}$rx -min 0 $rx_out

    set_input_delay {*}$tx -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$tx -min 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$rx -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$rx -min 0 -add_delay [get_ports scan_en]
}

# scan_en has a budget on each clock, so its paths also reach the flops of the other
# sixteen clocks, where the crossing bounds below would hold them to the core period.
# Every path from it is held to the shift period instead, as at its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

# port crossings, seen only when the partitions are read flat
# Inside each partition the PCS FIFOs, the link reset and the tx and rx resets cross
# between core_clk and the port's own tx_clk and rx_clk, and reach D pins in shift
# too. They take the partition's bounds, and no hold check between asynchronous
# clocks.
if {[get_property [get_cells u_port0] is_hierarchical]} {
    foreach n {0 1 2 3 4 5 6 7} {
        foreach phy [list p${n}_tx_clk p${n}_rx_clk] {
            # core to the port's PCS clock
            set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $phy]
            # no hold check between asynchronous clocks
            set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $phy]
            # the port's PCS clock to core
            set_max_delay 941 -ignore_clock_latency -from [get_clocks $phy] -to [get_clocks core_clk]
            # no hold check between asynchronous clocks
            set_false_path -hold -from [get_clocks $phy] -to [get_clocks core_clk]
        }
        # TX FIFO pointers, as in the partition
        set_max_delay 200 -ignore_clock_latency -from [get_cells "u_port$n/u_tx_fifo.wr_gray*"] \
            -to [get_clocks p${n}_tx_clk]
        set_max_delay 200 -ignore_clock_latency -from [get_cells "u_port$n/u_tx_fifo.rd_gray*"] \
            -to [get_clocks core_clk]
    }
}
