ltl_top: first whole sign-off run and the ECO stage
===================================================

The routed top of the routing record (top RTL 75eff43, floorplan 27ac8cc) had
only been timed. This record covers its first whole ``signoff run``, the causes
behind its failures, and the ECO stage that ``make top-eco`` now runs on the
routed database.

Whole run before the ECO
------------------------

``signoff run signoff/ltl_top.toml --record -j 6`` on ``build/ltl_top/results``
(6_final) took 66 minutes, most of it in the DRC deck on 424 windows::

    SIGNOFF FAIL ltl_top (not signed off): 15 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, drc; open: routing, parasitics, slack,
    clocks, electrical, levels

.. list-table:: Checks that did not pass, before the ECO
   :header-rows: 1

   * - check
     - figure
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - could not run: Yosys refused the routed netlist, because a clock buffer
       and its output net had one name (``clk_leaf_0``)
   * - parasitics
     - 1,946 of 37,675 nets without parasitics at SS, TT and FF
   * - drc
     - 6 M8.S.5 spacing markers, all at signal wires on M8
   * - routing
     - 307 nets on M8, above the top's M7
   * - slack
     - setup -455 ps at SS (1,189 endpoints), hold -237 ps at FF (2,304)
   * - clocks
     - 421 ps of clock slew, port-register skew 230 ps (31 of 411 over 47 ps)
   * - electrical
     - 684 pins over the slew limit at SS, 2 over capacitance
   * - levels
     - the partition's whole run is OPEN (gatesim)

Bench, coverage, mutants (29 of 30 and 20 of 20), LVS, grid, placement, size,
sdc, constrained, exceptions and corners passed.

Causes
------

Names. The clock scripts created each delay and tap buffer and its output net
under one name. A SPEF name map then holds the name twice, and the reader took
the net's internal nodes (``clk_leaf_476:8``) as pins of the instance, so the
1,946 pad nets lost their parasitics. The same clash stopped every check that
reads the netlist.

Clock branches. The tree step balanced the partitions' and SRAMs' branches at
placement parasitics. Signoff's extraction, without parasitics on the pad nets,
put the partitions' clock pins 100 to 200 ps ahead of the balance. That is what
failed setup from the top's registers into the partitions (``mc_slot``,
``xbi_slot``, the crossbar credits) and hold from the partitions' window ports
into the bank registers. With the nets renamed and the pad nets extracted, the
pins came out between 335 and 451 ps, against a registers' mean of 585 ps and
the partition's 190 ps of insertion, so the error was the missing parasitics,
not the placement estimate.

The north pin band. The band above row A is 3.24 um of rows, sized for the port
buffers of one group. Global placement also put the credit registers, part of
the multicast queue, about 2,300 input and 2,200 output buffers and 980 hold
buffers there. The leaf net of the credit registers of ports 0 and 1 left the
band down the column channel, ran along the row channel, and came back over
partition 0 on M7 and M6, about 300 um for 80 um of span. Its registers saw
421 ps of clock slew and were clocked 230 ps after the mean.

M8. The flow's routing layers went to M8 with a full adjustment there, so
global routing kept off it, but the detailed router used it for 307 nets.

Rebalancing and repair, a run that was lost
-------------------------------------------

The first ECO script (commit 8af1b3a) renamed the nets, extracted the top, moved
the register tree leaves, the partition taps and the SRAM pins back to their
targets with BUFx4 delay buffers, gave the credit registers a leaf buffer of
their own, repaired slew, setup and hold at the extracted parasitics, and routed
again within M7. Measured by its own extraction (ORFS's rules, every net
annotated), the routed top stood at -381.7 ps of setup and -216.0 ps of hold.
The clock pins of the partitions came out at 335 to 451 ps against a registers'
mean of 585 ps, so the taps needed at most three buffers either way; the large
offsets that signoff had shown came from the pad nets without parasitics.

.. list-table:: The lost ECO run, step by step
   :header-rows: 1

   * - step
     - figure
   * - nets renamed
     - 2,081
   * - register leaves
     - 60 delay buffers added, 76 removed
   * - partition taps and SRAM pins
     - 0 to 3 buffers each way, 1 to 3 added at every SRAM
   * - ``repair_design``
     - 563 slew and 2 capacitance misses, 145 buffers on 530 nets
   * - ``repair_timing -setup``
     - 487 endpoints, setup left at -42.7 ps and -80.4 ns in all
   * - ``repair_timing -hold``
     - 1,534 endpoints, 2,762 hold buffers, 557 of them between the partition rows
       and in the column channels
   * - detailed route within M7
     - 14,444, 1,646, 821, 233 ... 35 violations after 58 passes and 2 h 42 min,
       mostly M6 shorts in the column channels next to ``u_port3`` and ``u_port1``

The run ended on its own check that every net was routed, which it wrote ahead of
saving the database, so the routed result was lost. Two earlier tries had failed
sooner: the detailed router kept the routed wires as obstacles and routed every
net again beside them (over 600,000 violations in its first pass), and the
global router crashed updating its usage for wires still on M8
(``removeWireUsage``).

Two things follow for the next try. The 2,762 hold buffers sit mostly on the
partitions' window outputs, whose hold at FF is short by up to 113 ps because
the register tree, long strings of BUFx4 delay buffers, slows less from FF to SS
than the partitions' own paths do. And M7 alone does not carry what the first
route had put on M8 through the column channels. The database must be saved
before any check that can stop the script.

The ECO stage in the flow
-------------------------

With the time left, ``flow/ltl_top/eco.tcl`` only renames the nets, which
leaves the routing as it is, and hands the database to the flow's final report
and GDS in ``build/ltl_top/eco``. Sign-off then reads every net's parasitics and
can read the netlist.

Whole run after the names-only ECO
----------------------------------

``make top-eco`` (commit e10e73b), then ``signoff run signoff/ltl_top.toml
--record -j 10`` in 45 minutes::

    SIGNOFF FAIL ltl_top (not signed off): 21 passed; failed: ir, drc,
    parasitics; open: routing, slack, clocks, electrical, levels

The parasitics check now finds every net annotated, and failed only on its
pending row, which has gone. The levels check read the partition's report while
the partition's own whole run was still going; once that run ended with SIGNOFF
PASS, ``signoff run signoff/ltl_top.toml --only levels`` found the partition
passing and failed only on the stale pending row, which has gone too.

.. list-table:: Top, before and after the names-only ECO (whole runs)
   :header-rows: 1

   * - check
     - before
     - after
   * - rtl, structure, crossings, equiv, power, gatesim
     - could not run
     - pass (gatesim 24 of 24)
   * - ir
     - could not run
     - 21.4% on VDD, 64.5% on VSS (fail)
   * - parasitics
     - 1,946 nets without
     - every net annotated
   * - setup at SS
     - -455 ps, 1,189 endpoints
     - -381.7 ps, 729 endpoints
   * - hold at FF
     - -237 ps, 2,304 endpoints
     - -243.8 ps, 1,318 endpoints
   * - clock slew, port-register skew
     - 421 ps, 230 ps
     - 421 ps, 228 ps
   * - routing, drc
     - 307 nets on M8, 6 M8.S.5 markers
     - unchanged
   * - bench, coverage, mutants, lvs, grid, sdc and the rest
     - pass
     - pass (mutants 30 of 30 and 20 of 20)

The IR figures are far over the 2.5% share, with the worst drop at a hold buffer
in the north pin band. They have not been traced yet; a band cell whose rails
reach the grid only through long rows is the first suspect.

Own checks on the same database (``make own-checks``): utilization, cell shares,
the partition's clock tree, four-state reset and scan shift pass. The top's clock
tree, the flat clock tree, the skew schedule and flat timing fail, with the figures
in ``signoff/pending``. Flat timing's core_clk misses (setup -693.6 ps, hold
-724.7 ps) are larger than either level's own and have not been traced to their
paths.
