ltl_port placement with timing repair
=====================================

``make port-place`` takes the partition from synthesis through detailed placement on
8 threads: the 200.88 x 50.22 um outline, the pins packed on the north edge and
spread on the south edge, the scan swap after the floorplan, the stitch after global
placement, ``repair_design`` and then setup repair at both corners before detailed
placement. ``flow/ltl_port/report_place.tcl`` then times ``3_place.odb`` with the
functional SDC at SS (5% derates, 30 ps setup uncertainty, ideal clocks, placement
parasitics). The RTL was taken at commit 6985031.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - WNS
     - TNS
     - failing endpoints
   * - core_clk
     - 941 ps
     - -0.3 ps
     - -0.5 ps
     - 2
   * - tx_clk
     - 1204.7 ps
     - 0.0 (worst +340.8 ps)
     - 0
     - 0
   * - rx_clk
     - 1204.4 ps
     - 0.0 (worst +399.9 ps)
     - 0
     - 0

Every core_clk path within 25 ps of failing belongs to one of these families (worst
slack, endpoints among the worst 2,000)::

       -0.3   128  u_retry.next_seq[*] -> u_pack.win1_wdata[*]
       -0.2   128  u_retry.next_seq[*] -> u_pack.win0_wdata[*]
        7.7   262  mc_valid -> u_pack.mc_entry[*]
       12.9    32  u_retry.next_seq[*] -> u_pack.used[*]
       14.8     1  u_retry.next_seq[*] -> u_pack.closing
       18.5    56  u_retry.next_seq[*] -> u_pack.desc[*]
       19.9    32  u_retry.next_seq[*] -> u_pack.balance[*]
       22.0     7  u_retry.next_seq[*] -> u_xbi.g_vc[*].count[*]
       22.5    23  u_unpack.read_buffer -> u_unpack.xbe_slot[*]
       23.3   105  u_unpack.read_slot[*] -> u_unpack.xbe_slot[*]

On the worst path ``next_seq`` passes a compare (XNOR2, AOI211), a fanout of 20, five
more gates, a fanout of 31 and four more gates before ``win1_wdata``: sixteen cells.
The packer decides what to write in the same cycle as it reads ``next_seq``, and the
same decision feeds ``used``, ``desc``, ``balance`` and the ingress counters, so
registering the part that depends on ``next_seq`` would take all of them off this
path. ``mc_valid`` enters with the top's 565 ps and then drives the enables of both
skid entries (262 flops) through three gates.

At 1239ff6 the worst path was the credit loop (``u_pack.mc_read_select`` to
``u_pack.balance[14]``, -1.1 ps). The precomputed balances of b0686cc took it to
+19.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1239ff6
     - 6985031
   * - cells / flops after synthesis
     - 30,756 / 8,708
     - 30,658 / 8,727
   * - endpoints failing before setup repair
     - 7
     - 10
   * - core_clk WNS / TNS at SS
     - -1.1 / -1.1 ps
     - -0.3 / -0.5 ps
   * - cell area after placement, utilization
     - 5,387 um2, 56%
     - not kept
   * - synthesis to detailed placement
     - 6 min 36 s
     - 9 min 13 s (global placement 216 s on a loaded machine)

The floorplan check passed on both databases. The transmit flops sit at a mean
x of 63 um and the receive flops at 138 um, so the pin order alone keeps the two paths
in their halves and no region is used. Each scan chain holds one clock: four core
chains of 1,912 to 1,915 flops, 154 on tx_clk and 916 on rx_clk.

Not run here: clock tree, hold at FF (no tree yet), routing, and any check of the
shift mode's timing beyond its constraints.
