Clean builds
============

The release needs one ``make signoff`` from a clean checkout with an empty build
folder, whose figures the README's table must match. Each build below is a fresh
clone of main in a folder of its own under the build cache, run with ``make
signoff`` at the pinned thread counts (eight for every flow stage).

First clean build
-----------------

Started from 57ee7ed. While the partition's detailed route ran, the checkout was
fast-forwarded to e0bf6df and then 8462c39. Between those commits no input of a
partition stage changed (only the bench, the documents, the top's ECO scripts and
the ECO stage's rules), and the make run had not reached the top.

The partition's synthesized netlist was the same as that of the signed-off layout
apart from its source-path attributes, and so was its global placement, but the
repair after placement already differed (31,705 cells against 31,692), so the
layout is a new one. It passed its whole sign-off:

.. list-table:: Partition, first clean build
   :header-rows: 1

   * - figure
     - signed-off layout
     - first clean build
   * - hold buffers after the tree and at global routing
     - 6,031 and 786
     - 6,243 and 672
   * - detailed route
     - 0 violations
     - 15,725, 2,219, 1,675, 85, 16, 16, then 0
   * - ECO (threshold swaps)
     - 3 cells
     - 6 cells, setup -16.8 ps to 0 at the flow's extraction
   * - ``signoff run`` (27 checks)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +11.3 ps, +2.7 ps
     - +10.9 ps, +2.0 ps
   * - IR drop, power
     - 0.47%, 14.70 mW
     - 0.40% (2.79 mV), 14.70 mW
   * - hold buffers (own check, limit under 8%)
     - 7.91% (6,817)
     - 8.00% (6,915, 504.1 of 6,299.7 um2), FAIL

Every other own check of the partition passed (utilization 55.83%, SLVT 3.28%,
core clock 228.9 ps and 30.0 ps, scan 6 of 6 chains, no unknown control output
after reset).

The hold buffers were all ``BUFx2_ASAP7_75t_R``: the platform's ``*xp*`` dont-use
pattern bars the kit's delay cells ``HB1xp67`` to ``HB4xp67`` as well. From the
first build's placed database, a trial with those four cells freed for the clock
tree's repair gave:

.. list-table:: Partition at global routing, same placed database
   :header-rows: 1

   * - figure
     - BUFx2 alone
     - delay cells freed
   * - hold buffers after the tree
     - 6,243
     - 4,346
   * - hold buffers at global routing, share
     - 6,915, 8.00%
     - 4,889, 7.70%
   * - setup at SS, hold at FF (estimated)
     - +16.2 ps, +0.7 ps
     - +18.8 ps, +5.4 ps

The repair after global routing keeps BUFx2 alone, since the flow sets the
dont-use list again ahead of it. The change went into the tree's repair
(9c70415), which restarts the partition at its clock tree and the top at its
own, so the first build was stopped in the top's detailed route.

Its top had reached that far. The placed top read -32.4 ps of setup at SS on 29
endpoints, against -111.9 ps for the fourth route's placement that the earlier
routes kept, so the placement target (about -47 ps) was met. Global routing ended
without overflow, with setup at -45.1 ps and hold at -12.4 ps at global-route
parasitics after the clock was balanced again. The repair that follows in the
detailed route's session had finished setup and was repairing hold on 1,036
endpoints when the build was stopped.

Second clean build
------------------

Started from 9c70415 with an empty build folder, in the same folder as the
first. Through the repair after placement it gave the first build's partition
stage by stage. With the delay cells the tree's repair took 4,346 hold buffers
and global routing left 4,889 (7.70%). The detailed router went 14,246, 1,789,
1,382, 42, 3, 3 and 0 violations, the ECO swapped 3 cells, and the final report
read setup +9.2 ps at SS and hold +1.8 ps at FF at the flow's extraction.

Its whole ``signoff run`` failed two of 27 checks::

    fail slew/func/FF: 3 pins over; worst _47355_/A1 0.3205 ns (at most 0.32), _47332_/A1 0.3204 ns (at most 0.32)
    fail power_mw: 14.236, recorded as 14.703 (within 0.294)
    fail wire_length_um: 2.1411e+05, recorded as 2.2787e+05 (within 4.56e+03)

The three pins are loads of ``load_slew4231``, a BUFx16f that the repair at
global routing put in front of 75 loads, whose slew is mostly the wire's. The
record check compares with the signed-off layout's figures, and this layout
has 2,034 fewer cells, less wire and less power. Setup was +9.1 ps at SS and
hold +1.8 ps at FF, IR drop 0.39%.

The partition's ECO now has a slew step (0c379cc): the driver of every pin
within 5% of the limit at the ECO's extraction becomes its LVT twin, which keeps
the footprint and the routing, unless hold falls below zero. On this routed
database it found 50 pins near the limit on two nets, swapped
``load_slew4231`` to ``BUFx16f_ASAP7_75t_L`` and left the other driver, already
LVT. ``signoff run --only electrical,slack`` on the patched database passed both
(13 and 30 items).

The build was stopped in the top's synthesis and went on at 0c379cc in the same
folder, with the top's folder removed so that the top is placed on the final
partition views. make redid the partition's ECO stage, its views and its
sign-off, and everything of the top.

At 0c379cc the ECO swapped the same 3 cells for setup and ``load_slew4231`` for
slew, and the whole ``signoff run`` failed only the record check (power 14.24
against 14.70 mW, wire 214,109 against 227,869 um, both the earlier layout's). A
whole ``signoff run signoff/ltl_port.toml --record -j 4`` on the same database
gave SIGNOFF PASS with 26 checks and wrote those figures to runs/signoff.csv.

.. image:: ltl_port/clean_build_layout.png
   :alt: Routed partition of the second clean build at 0c379cc (klayout, flow/ltl_port/picture.py)

.. list-table:: Partition of the second clean build at 0c379cc
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup at SS, hold at FF (sign-off)
     - +9.1 ps, +1.8 ps
     - at least 0
   * - IR drop, power
     - 0.39% (2.75 mV), 14.24 mW
     - 0.5%
   * - cells, cell area
     - 37,057, 6,277.7 um2
     -
   * - utilization
     - 55.83%
     - 56% +/- 2
   * - hold buffers
     - 7.70% (4,889)
     - under 8%
   * - SLVT
     - 3.46%
     - at most 25%
   * - core clock insertion and skew
     - 230.2 ps, 30.2 ps
     - 275 ps, 35 ps
   * - tx and rx clock insertion and skew
     - 87.5 and 7.5 ps, 167.5 and 20.0 ps
     - 275 ps, 80 ps
   * - scan shift
     - 6 of 6 chains (8,751 stages)
     - every chain
   * - four-state reset
     - no control output unknown
     - none

The top was placed on these views at -16.2 ps of setup at SS (3 endpoints,
``make top-place`` report). Its global route ended without overflow, with setup
at -40.5 ps and hold at -11.0 ps at global-route parasitics after the clock was
balanced again (first build: -45.1 and -12.4 ps). The detailed route's session
had started when this record was written, and the rest of the top, its ECO
stage and its sign-off had not been run.
