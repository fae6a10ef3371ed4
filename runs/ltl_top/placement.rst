ltl_top: placement and global route
===================================

``make top-place`` (synthesis to detailed placement) and ``make top-groute`` on 6
threads. The partition is a stand-in abstract from its own databases (see the
floorplan record), so every figure here is an estimate: setup is at SS with the
functional constraints (``constraints/ltl_top_func.sdc``), ideal clocks at the top and
placement parasitics, and nothing inside a partition is timed. The global route leaves
out ``core_clk`` (2,800 sinks, no tree yet) and stops after five rip-up rounds.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - change
     - core_clk WNS (ps)
     - TNS (ps)
     - failing endpoints
     - global-route overflow
   * - 2
     - views without clock-tree arcs, band with rows
     - -186.1
     - -5,450
     - 108
     - not run
   * - 3
     - ``mgi_``/``mgo_`` from the east end to the die centre
     - -102.8
     - -2,217
     - 44
     - stopped (see below)
   * - 5
     - views from the partition's global-route database; port buffers under their pins
     - -71.9
     - -4,782
     - 241
     - 190,444
   * - 6
     - M7 straps 0.16 um at 5.4 um instead of 0.544 um at 10.8 um
     - -170.5
     - -9,541
     - 243
     - 190,632
   * - 6, route only
     - M8 in the global router's range at zero capacity
     - as run 6
     -
     -
     - 16,230
   * - 7
     - the same router layers in the floorplan and placement steps
     - -84.5
     - -7,213
     - 259
     - 15,811

No PHY clock (``pN_tx_clk``, ``pN_rx_clk``) has a failing endpoint in any run. The
spread between runs 5 to 7 on the same floorplan comes from the timing-driven placer;
the same three path families lead each time. In run 7 the 259 failing endpoints are
127 ``mc_slot``/``mc_vc``/``mc_last`` pins of the far partitions, 31 ``u_mgmt``
response registers, 16 ``u_mcast`` registers, the partitions' ``xbi_vc`` and
``xbi_valid`` pins (-16 ps, the stand-in's own input setup), and ``scan_out`` of each
partition's chain 0 (-37 ps, at the south edge).

The multicast fork and the management decoder were placed under their north pins,
in the A-to-B channel and the column channel at the die centre, not in the logic
band. Their cells add to the channel's horizontal demand there (x = 450 um).

Management pins at the east end
-------------------------------

With ``mgi_`` and ``mgo_`` at the east end of the north edge, the decoder was placed
under them, and the read answer of port 0 crossed the die in one cycle::

    u_mgmt.resp_data[10]$_DFFE_PP_/D   866.83 1052.89 -186.06 (VIOLATED)
    mgo_slot[45] (output)              441.00  593.52 -152.52 (VIOLATED)

All three wide shared groups now sit over the die centre (run 3), which halved the
worst path. The worst paths left are single-cycle paths across half the die:
``u_mgmt.req_target`` through the response mux, ``link_up`` of the far ports into
``u_mcast``, and ``u_mcast`` to the far ports' ``mc_slot``. They are listed for the
top RTL; timing repair after the clock tree has not been tried on them.

Port buffers in the channel
---------------------------

In run 3 the placer put 5,803 cells in the A-to-B channel and 3,357 in the band,
among them about half of row B's port buffers, which then took channel tracks that
the row B jogs and row A's window wires need. A region that held the buffers in the
band stopped detailed placement (DPL-0036: 111 other cells, some left over the
partitions, could not be legalised) and, with dont_touch, timing-driven placement (RSZ-3006). The flow now
moves each north pin's cell under its pin after global placement, and detailed
placement legalises it.

.. list-table::
   :header-rows: 1

   * - run
     - cells in the pin band
     - cells in the A-to-B channel
   * - 3
     - 3,357
     - 5,803
   * - 5
     - 4,753
     - 4,895

The channel still holds about 2,000 repair buffers (``place*``) on the row B nets.

Global route
------------

The first global route stopped with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1354, 301) usage=65535 limit=3400

at the ``core_clk`` pin of ``u_port6``: the unbuffered clock net's Steiner tree
saturated the edge counter. Left out, the route ran 25 rip-up rounds in 70 minutes
without finishing and was stopped. With five rounds it ended at 190,444, almost all
in routing cells over the partitions with no capacity at all, vertical and
horizontal, while M7 carried 6% of its tracks. The guides showed row B's wires
crossing row A on M3 and M5 (890 and 738 segments) and on M7 only twice.

A one-partition test routed a wire straight across on M7 once M8 entered the
router's range: with M7 as the top of the range, the router treats M7 over a block
whose M6 is fully obstructed as one layer boxed in from above and below, and blocks
it as well. Narrow M7 straps (run 6) changed nothing. With M8 in the range at zero
capacity the overflow fell to 16,230 and M8 carried no wire:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow, M7 blocked
     - overflow, M8 at zero capacity
   * - M3
     - 114,749
     - 455
   * - M5
     - 62,183
     - 8,138
   * - M7
     - 2,393
     - 3,858
   * - all
     - 190,632
     - 16,230

What is left is horizontal demand over the partitions (rip-up not finished), the
A-to-B channel near the middle columns, and the M7 cells over row A where row B's
groups 3 and 5 cross next to a strap.

Not run
-------

Clock tree, timing repair, detailed routing, hold, IR drop and the top's scan
stitching (the top's own chains 48 to 51 are still tied off in the RTL).
