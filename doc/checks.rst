Own checks
==========

The scripts in ``scripts/own`` cover the targets of the specification that
the ``signoff`` command does not measure, and repeat none of its checks, save
one that stands in for a sign-off item listed as a 'tool:' row (Shift-mode port
windows).

Every check prints ``FIGURE name value`` lines, a ``PASS`` or ``FAIL`` line per
item with its reason and ``input:`` lines naming what it read, and exits
non-zero on a miss. A check that cannot run (a missing file, an unparsed line,
a report without the expected section, a tool that stops) fails the same way.
The Tcl checks are started through ``scripts/own/run_tcl.sh``, which hands them
their ``key=value`` arguments, since openroad and sta take nothing after their
command file, and fails a run that ends without a verdict.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - check
     - input
   * - ``own-utilization-port``, ``-top``
     - ``utilization.tcl``
     - the newest floorplan database of the level
   * - ``own-clock-tree-port``, ``-top``
     - ``clock_tree.tcl``
     - the newest database of the level with a clock tree, and signoff's SS
       SPEF if it exists
   * - ``own-clock-tree-flat``
     - ``clock_tree.tcl`` in sta
     - both levels' netlists with their trees, and their SS SPEF
   * - ``own-skew-schedule``
     - ``skew_schedule.tcl``
     - the top's newest database with a clock tree
   * - ``own-cell-shares-port``, ``-top``
     - ``cell_shares.tcl``
     - the newest placed database of the level
   * - ``own-xreset``
     - ``xreset/run.py`` and ``xreset/ltl_xreset.sv``
     - the RTL as the top's design description lists it
   * - ``own-cdc``
     - ``cdc/run.py`` and ``cdc/ltl_cdc_tb.sv``
     - the transmit FIFO's RTL
   * - ``own-scan-port``, ``-top``
     - ``scan/run.py`` with ``scan/ltl_scan_tb.sv`` or
       ``scan/ltl_scan_top_tb.sv``
     - the stitched netlists and chain lists of the partition, and at the
       top also the top's
   * - ``own-flat-timing``
     - ``flat_timing.tcl``, four sessions
     - the newest netlist of each level, and signoff's SPEF of each corner
   * - ``own-view-error``
     - ``view_error.tcl``, two sessions per corner
     - the top's netlist and SPEF, the partition netlist, and the partition's
       views with the SPEF they were written from
   * - ``own-port-windows``
     - ``port_windows.tcl``
     - the top's routed database (after its ECO stage where it exists), signoff's
       SS SPEF of it and the partition's slow view

A netlist is the flow's ``6_final.v`` where it exists, and otherwise one
written from the newest placed database into ``build/own/netlists`` without
taps and fill. The top then falls back to its synthesized netlist, in which
the partitions are boxes. Every input can be given on make's command line
(``OWN_PORT_TREE=...``, ``OWN_TOP_NETLIST=...`` and so on). ``make
own-checks`` runs every check whose input exists, lists the others as not run,
and fails on any miss, with one log per target in ``build/own/logs``.

Utilization and outline
-----------------------

Utilization is counted as the Specification derives the outlines (Sizes),
standard cells and macros over the core area, with taps, fill and decap left
out. At the top the macros are the eight partitions and sixteen SRAMs, and the
standard-cell density over the core less the macros is printed for reference
only. The target applies at the start, so the check reads the newest floorplan
database.

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - utilization
     - 56% in the partition, 52% at the top, within 2 points
   * - outline
     - 4:1 within 1%, the long side north (the die is wider than tall)
   * - channels
     - at most 10 um between partitions that face each other

A channel is measured from each partition to its nearest neighbour on each
side among those that overlap it along that side, so where row B's east offset
puts two neighbours across the row channel, the nearer one counts.

Clock insertion and skew
------------------------

Arrivals are the late rising clock arrivals of the edge-triggered cells on each
clock, read at SS with propagated clocks and without the OCV derates, since the
budgets are nominal. Sinks in the skew schedule count for insertion but not for
skew. A clock port that still drives more than 64 pins has no tree, and the
check stops there.

.. list-table:: Budgets (specification, Timing budgets), ps
   :header-rows: 1

   * - item
     - partition
     - top
     - flat
   * - latest register behind a partition's clock pin
     - 275
     -
     - 275
   * - latest arrival at a partition's clock pin
     -
     - 320
     - 320
   * - latest register (insertion)
     -
     -
     - 595
   * - core_clk skew
     - 35
     - 65, the top's own registers
     - 100, of which 35 inside the widest partition and 65 for the top
   * - tx_clk and rx_clk skew
     - 80
     -
     - 80

Flat, a partition's clock pin arrival is taken at the first leaf pins that its
net reaches inside the partition. The top's share of the core skew is the
spread of its own registers together with each partition's pin arrival plus
that partition's mean delay from pin to register.

Skew schedule
-------------

The skew schedule (Specification, Skew schedule) is
``flow/common/skew_schedule.tsv``, tab separated, with one header line and one
offset a line.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``group``
     - a lower-case name for the offset
   * - ``sinks``
     - the clock pins that are moved, as an ``INSTANCE/PIN`` glob
   * - ``references``
     - the clock pins they are measured against, as a glob
   * - ``offset_ps``
     - sink arrival minus the mean arrival of its references, at SS
   * - ``reason``
     - why the offset is there, never empty

``<n>`` stands for the same text in both patterns (any run without ``/`` or
``.``), so each sink is paired with its own references. The one offset,
``u_win<n>.u_sram.u_macro/clk`` against ``u_win<n>.*_q*/CLK``, pairs each SRAM
with the 138 registers of its own bank. ``skew_schedule.tcl`` reads arrivals as
``clock_tree.tcl`` does. It fails a group whose worst sink lies more than 15 ps
from its offset, whose sinks match no pin, or whose sink has no reference, and
a line that does not parse stops the check.

Hold buffers and SLVT
---------------------

A hold buffer is a cell that ``repair_timing -hold`` adds, which this OpenROAD
names ``hold`` and a serial number. ``cell_shares.tcl`` counts the cells so
named whose master is a ``BUF`` or ``HB`` cell, and a cell with that name and
another master stops the check. The installed OpenROAD has no source or
documentation, so the self-test case ``hold-names`` confirms the naming. Hold
buffers that an ECO inserts by hand must be named ``hold<N>`` too, or they are
not counted.

The share is the hold buffers' area over the standard-cell area of the level
(taps, fill and decap left out), under 8% in the partition and under 10% at the
top. The SLVT share is the number of ``_SL`` cells over all standard cells, at
most 25%.

Transmit FIFO read count
------------------------

The testbench ``ltl_cdc_tb`` runs the transmit FIFO alone in Verilator, with
core_clk at 941 ps, tx_clk at 1204.7 ps and the tx side in burst mode. The
writer is paced as the framer: 16-word flits at four words in five cycles,
each started only while the words issued and not yet counted as read are at
most the depth's start threshold. Each bit of the read pointer reaches the
core's synchronizer through its own transport delay. The runs are depths 4 and
6 with bit 0 at 400 ps and the others at 50 ps, so that some samples take two
Gray steps, and both depths without skew, 400 flits each. A run passes when
the reads counted trail the reads made by at most four words at every core
edge and equal them at the end, every word is read in order, the writer never
stalls and the FIFO's assertions hold. On the FIFO of the earlier RTL, which
counted one read per changed sample, the skewed depth 4 run counted 198 of 208
reads and the writer stalled after 13 flits.

Four-state reset
----------------

The testbench ``ltl_xreset`` runs ``ltl_top`` from its RTL with the
testbench's SRAM model in Icarus (``iverilog -g2012``), where every register
starts unknown. All seventeen clocks run at their functional periods, the PHY
clocks at staggered phases, and every input is held low. Each reset is held for
its minimum length (Interface, Resets). After the last reset is released the
testbench samples the control outputs at every falling edge of core_clk for
512 cycles and fails on any bit that is ``X`` or ``Z``.

.. list-table:: Watched outputs
   :header-rows: 1

   * - outputs
     - width
   * - ``pN_xbi_ready``, ``pN_xbe_abort``
     - 4 each, for every port
   * - ``pN_xbe_valid``, ``pN_xbe_last``, ``pN_ptx_valid``, ``pN_ptx_sof``
     - 1 each, for every port
   * - ``mci_ready``, ``mgi_ready``, ``mgo_valid``
     - 1 each

The slot, data and VC buses are qualified by their valid and may stay unknown.
The ICG cell's model is the kit's Verilog. When Icarus cannot read the RTL, the
check lists every place where it stops and fails.

Scan shift
----------

The chains are numbered as the Interface document gives (Top ports), and
their lengths and polarity are in the Integration notes (Scan). Stitching
writes each level's chain list (``scan_chains.txt`` in its results folder) in
shift order, and the top's list holds only its own four chains.

``scan/run.py`` flushes a random pattern through every chain of the stitched
netlists, with cell models from the kit's SS Liberty through Yosys
``read_liberty``. Yosys leaves out the Liberty clock gate, which is a state
table, so the runner writes a latch-and-AND model for each ICG master. Every
clock runs at 100 MHz, in phase, with ``scan_en`` at 1 and every reset
asserted. Each chain takes 256 random bits after its length, and every bit must
come out of ``scan_out`` exactly as many cycles later as the chain list gives
stages, inverted on a chain of odd length.

.. list-table::
   :header-rows: 1

   * - target
     - testbench
     - netlists
     - simulator
   * - ``own-scan-port``
     - ``ltl_scan_tb``
     - the partition
     - Icarus
   * - ``own-scan-top``
     - ``ltl_scan_top_tb``
     - the top, with the partition netlist in all eight instances and the
       testbench's SRAM model
     - Verilator

``make own-scan`` runs both. The top's functional inputs stay open, since every
flop takes ``SI`` while ``scan_en`` is high. Icarus takes 103 s for the
partition alone. Verilator needs seven minutes to convert the top flat, so the
runner builds the partition as a block of its own.

Before it simulates, the top run requires a 52-bit ``scan_in``, partitions
``u_port0`` to ``u_port7``, and chain lists numbered 0 to 5 and 48 to 51 whose
counts agree with their members. A chain without a verdict stops the check, and
a short, long, open or miswired chain fails. ``--cut N`` breaks chain N in a
copy of a netlist at the ``SI`` pin of its middle flop, or for a partition
chain at the top where the top feeds it (``u_portN.scan_in[k]`` tied to
``1'bz``).

The check does not cover capture with ``scan_en`` low, nor shift hold, which is
left to flat timing, since the simulation has no delays. At the top an open or
contended net shows only as a wrong bit, because Verilator is two-state.

Flat timing
-----------

``flat_timing.tcl`` reads both levels' netlists in sta, links ``ltl_top`` with
the eight partitions as their own netlist, reads each level's SPEF of the
corner (the partition's once for each instance) and then the top's constraints
of the mode. Each of the four sessions (``func`` and ``shift``, SS and FF) runs
alone and prints the setup and hold WNS, TNS and failing endpoints of every
clock. Setup is judged at SS and hold at both corners, and the FF setup is
printed for reference. Until both netlists have their clock tree the clocks are
ideal, and without SPEF the nets carry no parasitics, so such figures are
estimates.

With propagated clocks the check declares the tree built before it reads the
constraints, so that the port budgets count from a clock arrival. As in
sign-off, ``core_clk`` budgets count from the top's own register nearest the
mean clock arrival of the top's 4,614 registers (Integration notes, Clocks),
and the PHY clocks from the edge at their clock pin (Specification, Clock
trees). Read flat, the constraints would take the mean over the partitions'
70,008 flops as well, so the check replaces the reference pin of each port
delay while the constraints are read (``own::top_reference`` in
``common.tcl``). It reads the SPEF first, as sign-off does, so that the
register is chosen on routed delays.

Sign-off times the top on the partition views, so the two can disagree. Where
they differ by more than the views' measured error (View error), and for hold at
SS, which that check does not bound, we take the flat figure, as on the third
route (run record ltl_top: third route).

View error
----------

Sign-off times the top with each partition as a macro described by its Liberty
view of the corner (``make port-views``). ``view_error.tcl`` measures how far
those views are from the partitions read flat, at every partition pin, in the
functional mode at both corners. For each corner two sta sessions read the same
top netlist, SPEF and constraints, with the port budgets counted from the top's
reference. One links the partition netlist with the SPEF that the views were
written from (about six minutes), and the other the views (half a minute).

For every partition output each session writes the arrival at every top-level
load of its net (latest and earliest, rise and fall), and for every input the
setup and hold slack at the top-level driver of its net. An input is compared
only when the partition pin is the only load of its net, since otherwise the
driver's slack may come from another load. The other inputs (mostly
``mc_slot`` and ``cfg_wdata``) and the outputs with no load at the top
(``cfg_rdata[31:24]``) are listed in the log. Clock pins are not compared.

The difference is taken for every load and edge, positive where the views are
optimistic, and the check reports the most optimistic and most pessimistic pin
of each pin group (window, multicast, configuration, crossbar, PCS, scan and
reset). A figure, pin, load or driver that only one session finds fails the
check. The slow view keeps the latest path of every output and the fast view
the earliest, so setup is judged at SS and hold at FF, and hold at SS and setup
at FF are printed for reference.

.. list-table:: Bounds on the optimistic error
   :header-rows: 1

   * - check
     - bound
   * - setup at SS
     - 115 ps
   * - hold at FF
     - 20 ps

The bounds are the largest optimistic errors of the corrected views of
af89f7d on the third route (112.4 and 17.5 ps), rounded up, so that a less
accurate views run fails. The views' check arcs are tables over the input slew
from 0 to 320 ps, and their outputs carry no pin capacitance of their own. What
remains is the long, resistive top wire, on which a view's output gives less
wire delay than the partition's real output buffer, which is optimistic for
setup (run record ltl_top: third route).

``own-selftest-view-error-old-views`` runs the check on views as
``write_timing_model`` writes them, before the views script moves their arcs,
and requires a ``FAIL`` on setup at SS or hold at FF. The flow does not keep
such views, so they must be given as ``OWN_OLD_VIEWS`` (default
``build/ltl_port/views_old``), and the case fails as not run without them. On
the third route they read 130.4 ps at SS and 25.6 ps at FF, and both corners
failed.

Shift-mode port windows
-----------------------

This check stands in for two items of sign-off's sdc check, which is listed in
``signoff/pending`` as a 'tool:' row: in shift mode sign-off judges port 0's
transmit ports (``p0_tx_rst_n``, ``scan_in[4]``, ``p0_ptx_*`` and
``scan_out[4]``) against a mean clock arrival equal to ``core_clk``'s, while
``p0_tx_clk``, like every PHY clock, reaches no register of the top, only its
partition. The check reads the shift constraints on the routed top at SS, as
the session holds them (``write_sdc``), and for every port delay takes the
window [min, max] moved by its reference pin's arrival (midway between early
and late) less the mean arrival of the delay's own clock over the top's
registers (``mean_clock_arrival``; 0 with no reference pin on a clock that
reaches no register of the top), the other way for outputs. Each window must
reach from at most 0 ns to at least 4 ns, 40% of the 10 ns shift period each
way, within 1 ps, since the reference is the register nearest the mean rather
than at it. It does not judge func mode, where sign-off's items pass.

On the fourth build's routed top before its ECO (df6f908), with sign-off's SS
SPEF of that database from ``signoff run --only sdc``, the means were
``core_clk`` 0.3995 ns and 0 for the sixteen PHY clocks, and 0 of 4,827 port
delays were short.

Latest figures
--------------

The top's and the flat figures are from the ``make own-*`` targets on the
seventh route's database after the three rounds of its ECO stage, with
sign-off's SPEF of that database from its whole run (run record ltl_top:
seventh route), which was built on the earlier partition layout (run record
ltl_port: crossbar budget). The partition's own figures are from its layout
on the RTL of cd8b624 (run record NAK on the flit that brings a port UP), with
sign-off's SPEF of that layout, on which the top has not been rebuilt yet. On
the crossbar budget layout they were hold buffers 7.91% (6,817), SLVT 3.29% and
``core_clk`` 230.5 ps and 31.4 ps, and the flat and view-error figures below
still use that layout.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - utilization, partition
     - 56.10%, 4.0000 (200.880 x 50.220 um)
     - pass
   * - utilization, top
     - 52.15%, 4.0000 (911.520 x 227.880 um), widest channel 9.990 um
     - pass
   * - cell shares, partition
     - hold buffers 7.19% (4,609), SLVT 3.44%
     - pass
   * - cell shares, top
     - hold buffers 7.69% (4,077), SLVT 1.04%
     - pass
   * - clock tree, partition
     - core_clk 228.4 ps, skew 30.1 ps; tx_clk 90.2 and 9.0 ps; rx_clk 166.6
       and 17.7 ps
     - pass
   * - clock tree, top
     - partition pins 313.2 ps, top skew 62.1 ps
     - pass
   * - clock tree, flat
     - insertion 514.5 ps, skew 62.1 ps, partition pins 318.6 ps, top share
       62.1 ps, widest partition 31.4 ps
     - pass
   * - skew schedule
     - SRAM lead -68.1 ps at worst against -80 ps, 11.9 ps off
     - pass
   * - four-state reset
     - 51 outputs, none unknown after reset
     - pass
   * - scan shift
     - partition 6 of 6 chains (8,773 stages), top 52 of 52 (74,622 stages)
     - pass
   * - view error
     - setup at SS 48.4 ps optimistic (bound 115 ps), hold at FF 11.6 ps
       (bound 20 ps), 9,172 pins
     - pass
   * - flat timing
     - ``core_clk`` setup +15.1 ps and hold +12.1 ps at SS, hold +2.5 ps at
       FF; shift hold +34.9 ps at SS and +5.7 ps at FF
     - pass

Self-test
---------

``make own-selftest`` makes each bad input from the flow's own data
(``tests/cases/own/make_inputs.tcl``) and requires the check to fail on it for
the reason given. The clock, schedule and hold cases use a quick tree with hold
repair on the placed partition. In the run on commit ``60feeb1`` all twelve
cases of that time ended as expected. ``scan-top-cut`` and
``view-error-old-views`` were added later and run on their own (see Scan shift
and View error).

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected failure
   * - ``utilization-outline``
     - the partition's floorplan on a 3:1 die
     - ``FAIL aspect``
   * - ``utilization-channel``
     - the top's floorplan with ``u_port1`` 6 um further south
     - ``FAIL channels`` (15.990 um)
   * - ``clock-tree-no-tree``
     - the placed partition, which has no clock tree
     - the check stops: core_clk drives every sink from its port
   * - ``clock-tree-late``
     - one register clocked through eight more buffers
     - ``FAIL core_clk_skew``
   * - ``skew-schedule-unmet``
     - a schedule with an offset that no tree builds
     - ``FAIL crc_lead``
   * - ``skew-schedule-no-reason``
     - a schedule line without its reason
     - the check stops at that line
   * - ``cell-shares-hold``
     - hold repair at 40 ps of margin
     - ``FAIL hold_buffers``
   * - ``cell-shares-slvt``
     - every cell swapped to its SLVT twin
     - ``FAIL slvt``
   * - ``hold-names``
     - none: hold repair of this OpenROAD on two flops
     - must pass, every added cell named ``hold<N>``
   * - ``xreset-no-reset``
     - a copy of the RTL with no reset asserted
     - ``p0_xbi_ready`` unknown
   * - ``scan-cut``
     - chain 0 opened at its middle flop
     - ``FAIL chain0``, all 256 bits unknown
   * - ``scan-top-cut``
     - the top's chain 50 opened at its middle flop (``u_rst.rst_n``, stage
       579), and ``u_port5.scan_in[4]`` opened at the top
     - 50 of 52 chains, exactly chains 34 and 50 broken
   * - ``flat-timing-late-input``
     - the functional constraints with ``p0_xbi_slot`` arriving 1500 ps
       after the edge
     - ``FAIL func_slow_core_clk_setup``
   * - ``view-error-old-views``
     - the views before their arcs are moved
     - ``FAIL`` on setup at SS or hold at FF
   * - ``port-windows-short``
     - the shift constraints with every port's transmit inputs given 3.6 ns of
       the 4 ns
     - ``FAIL port windows: 16 of``
