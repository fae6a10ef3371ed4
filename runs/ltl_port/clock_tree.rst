ltl_port clock tree: buffers and gates for the insertion budget
================================================================

The partition must bring its latest flop within 275 ps of its clock pin at SS,
with 60 ps of skew on ``core_clk`` and 80 ps on ``tx_clk`` and ``rx_clk``. The
core clock reaches 1,761 free flops and 46 clock gates (42 on ``core_clk``), each
gate with 128 or 129 flops behind it, and the gated flops of one unpack slot are
spread over about 52 x 28 um.

We built trees with the flow's tree builder on one placed database (RTL at
6985031) and read the nominal arrival at every register clock pin at SS, clocks
propagated and wires estimated on M5 (``set_wire_rc -clock -layer M5``). The
builder balances the gated branches against the free ones by putting delay
buffers at the root of the free tree, so the gated branch sets the insertion.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk earliest / latest
     - skew
     - rx_clk latest
   * - BUFx12f/16f LVT
     - 256.9 / 286.4 ps
     - 29.4 ps
     - 211.5 ps
   * - same, sink clusters of 24 within 40 um
     - latest 285.6 ps
     - 28.7 ps
     - 211.5 ps
   * - LVT, gates swapped to ICGx4 RVT
     - 247.7 / 279.6 ps
     - 31.9 ps
     - 199.1 ps
   * - LVT, ICGx4 LVT, gates clustered 12 within 30 um, no dummy loads
     - 244.2 / 276.3 ps
     - 32.1 ps
     - 191.2 ps
   * - SLVT buffers, ICGx1 as in the RTL, as above
     - 230.4 / 254.6 ps
     - 24.2 ps
     - 188.5 ps
   * - SLVT buffers, ICGx4 LVT, as above (chosen)
     - 214.2 / 237.7 ps
     - 23.5 ps
     - 170.0 ps

Sink clustering changed nothing because the builder does not cluster the gated
nets, which it splits by an H-tree down to eight sinks a leaf. ICGx1 drives the
root buffer of its 128-flop tree in about 40 ps, and ICGx4 took 17 ps off every
gated branch. SLVT buffers took about 40 ps off the whole tree. The tree's 1,291
buffers are the only SLVT cells (3.6% of cells, against at most 25%), because
``flow.mk`` marks every SLVT cell don't-use and the tree names its buffers. Dummy
loads were dropped, which saved 625 cells.

An early reading of 203 ps for the LVT tree was wrong. The clocks were still
ideal when the parasitics were estimated, and ``estimate_parasitics`` leaves the
nets of an ideal clock without wires, so the clock nets had no load. Every later
reading propagates the clocks first.

Figures on the flow's databases
-------------------------------

The flow's ``clock_tree.tcl`` sets the M5 estimate and swaps the gates before the
tree, and ``repair_cts.tcl`` reads the SDC again with ``::clock_tree_built`` set,
so the port budgets take their reference pins from the tree, then repairs setup
and hold at both corners (5 and 8 ps margins) and legalizes. ``report_stage.tcl``
gives the figures (nominal SS, no derates).

.. list-table::
   :header-rows: 1

   * - database
     - core_clk latest / skew
     - tx_clk latest / skew
     - rx_clk latest / skew
   * - 4_cts, RTL 52d86bc
     - 229.6 / 31.8 ps
     - 95.7 / 3.0 ps
     - 169.1 / 19.7 ps
   * - 5_1_grt
     - 240.8 / 35.5 ps
     - 100.8 / 4.1 ps
     - 180.7 / 23.1 ps
   * - 6_final, extracted
     - 222.6 / 36.9 ps
     - 91.8 / 3.7 ps
     - 166.5 / 20.5 ps

Sign-off read a mean core_clk arrival of 200.7 ps at SS, 34.3 ps of clock skew,
21.3 ps of port skew and 25.6 ps of clock-pin slew on the same database, and its
``clocks`` check passed. Note that the arrival at the port includes the SDC's
BUFx2 driving cell (about 30 ps into the 8 fF of the pin's net), which the top's
own driver replaces.

Not checked here: the top's trunk to the partition pin and the flat insertion,
which need the top's tree.
