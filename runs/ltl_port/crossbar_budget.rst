ltl_port: crossbar budget
=========================

The partition's crossbar ports (``xbi_*``, ``xbe_*``) had the top's own budget,
470 ps. They run straight to the top's pins, so a crossbar input reaches a row B
partition through the driver that the top's constraints assume at its pin, the
top's port buffer and about 60 um of wire, which took 49.7 ps at SS on the fifth
route (``p7_xbi_vc[1]``: 9.9 ps at the pin, 25.3 ps in ``input2426``, 14.5 ps of
wire). Neither level's budget held it: the top failed
setup by 50.8 ps on 24 crossbar inputs while the partition's own sign-off had
30.8 ps in hand on the same paths (Design review, C1). The partition's crossbar
budget is now 520 ps and the partition was hardened again with ``make
port-final`` (RTL of c23b4ce, eight threads), with the same outline, pins and
scripts otherwise.

First run, 520 ps
-----------------

The clock tree's repair took 6,031 hold buffers and the repair at global routing
766 (5,981 and 711 on the previous layout). The detailed router went 15,873, 2,262, 1,729,
72, 4, 3, 3 and 0 violations in 56 minutes (14.6 GB at most), beside the top's
detailed route. The final report read setup -1.4 ps at SS, and the ECO stage
swapped 3 cells to LVT, which left 0.0 ps at the flow's extraction and hold at
+3.6 ps at FF. The crossbar inputs came out with 26.6 ps in hand at 520 ps
(``xbi_valid`` to ``u_xbi.xbi_ready``), so the optimizer found about 46 ps on
paths that had 30.8 ps at 470 ps. The abstract LEF is byte-identical to the
previous one.

Its whole sign-off (``signoff run signoff/ltl_port.toml --record -j 4``) passed
26 checks with setup +12.1 ps at SS and hold +3.6 ps at FF, and failed
electrical::

    fail slew/func/FF: 13 pins over; worst u_tx_fifo.rd_data[87]$_DFFE_PP_/SE 0.3336 ns (at most 0.32)

The 13 pins share one scan-enable net of 70 loads behind a BUFx24, whose own wire
sets the slew: the LVT twin of the driver gave 331.9 ps and the SLVT one
330.7 ps. The repair at global routing had no slew margin, so the route stage
now gives it 20% (``route.mk``) and the partition was routed again from global
routing.

Second run, slew margin 20%
---------------------------

Routed again from global routing at the same thread count, the repair there
found 7 slew violations at the 20% margin (15 buffers) and took 786 hold
buffers. The detailed router went 15,558, 2,237, 1,693, 65, 9, 8, 8 and 0
violations in 62 minutes (17.9 GB at most). The final report read setup -1.6 ps,
the ECO stage swapped 3 cells to LVT (0.0 ps) and hold stood at +2.7 ps at the
flow's extraction.

.. list-table:: Partition at 520 ps, before and after the slew margin
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - sign-off
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS (27 checks pass, gatesim included)
   * - setup at SS, hold at FF
     - +12.1 ps, +3.6 ps
     - +11.3 ps, +2.7 ps
   * - slew pins over 320 ps
     - 13 at FF
     - none
   * - hold buffers (under 8%)
     - not measured
     - 7.91%
   * - ``core_clk`` latest flop and skew
     - not measured
     - 230.5 ps, 31.4 ps
   * - scan shift
     - not run
     - 6 of 6 chains (8,751 stages)

The top's sixth route was signed off with the first run's layout and views
(run record "ltl_top: sixth route"). The second run's abstract is again
identical to the first.

The second run's layout was signed off whole once more after the one-VC run
gained its burst intake check (bench of 21aad6e): ``signoff run
signoff/ltl_port.toml --record -j 4`` gave SIGNOFF PASS with 27 checks, setup
+11.3 ps at SS and hold +2.7 ps at FF as before, mutants 28 of 30 and 17 of 20,
and a one-VC payload of 92.97 Gb/s (92.93 before). The top's seventh route was
routed and signed off on this layout's views (run record "ltl_top: seventh
route").
