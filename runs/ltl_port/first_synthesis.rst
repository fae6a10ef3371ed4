ltl_port: first synthesis and the outline
=========================================

The first synthesis of the whole ``ltl_port`` hierarchy (RTL at commit dee093e) ran
through ``make port-synth``: Yosys with the slang front end, the SS libraries of RVT
and LVT, no adder map and no ABC pass inside ``synth``, and ABC mapping for delay
against 941 ps. ``flow/ltl_port/synth_stat.tcl`` counted the result in
``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - dee093e (first)
     - 1239ff6
   * - cells
     - 30,453
     - 30,756
   * - cell area
     - 4,681.3 um2
     - 4,691.9 um2
   * - flops
     - 8,708
     - 8,708
   * - clock gates (all in ``ltl_icg``)
     - not counted
     - 52
   * - cells RVT / LVT / SLVT
     - 28,178 / 2,275 / 0
     - 28,148 / 2,608 / 0
   * - area with every flop as SDFH
     - 5,316.1 um2
     - 5,326.7 um2

An earlier synthesis, of a working tree in which most units were still being written,
gave 7,223 cells, 1,141.8 um2 and 2,497 flops. It does not stand for the design and
set nothing.

The plan's estimate was 26,000 cells and about 5,000 um2 with scan flops. The cell
count is 17% over it and the area with scan flops 6% over (5,316 um2), while the
flops are as planned (8,708 against about 8,500).

Outline
-------

The partition is sized for 56% starting utilization with every flop counted at the
area of its scan twin, since the flow swaps them all before placement. That gives
5,316.1 / 0.56 = 9,493 um2 of core. The die is 4:1 with a 1.08 um inset on every
side, so with a die height H the core is (4H - 2.16)(H - 2.16) um2, which gives
H = 50.08 um. Rounded up to whole 0.27 um rows in the core, the die is
**200.88 x 50.22 um** and the core 198.72 x 48.06 um, for a starting utilization of
55.7% (55.8% at 1239ff6). The plan's 189 x 47 um came from its 5,000 um2 at the same
56%, with no inset.

What was not checked
--------------------

The counts come from Yosys and OpenROAD on the synthesized netlist only. No
equivalence check or gate simulation of this netlist has been run yet.
