NAK on the flit that brings a port UP
=====================================

A port in INIT whose far end's first data flit of a new link arrived damaged
went UP on the next data flit, which was ahead of sequence, and sent no NAK: the
receive checker armed the NAK only in UP (Design review, T8). The far end then
sent flit 0 again only after its TIMEOUT, or one flit late if more data
followed. The RTL of cd8b624 arms the NAK on a used data flit ahead of sequence
in any state and keeps the state condition on the bad flit alone. This record
covers the RTL and the bench, and the layout of that RTL as its runs end.

RTL and bench
-------------

The errors run ends with two cases: port 1, then port 4, takes a REINIT while
data streams both ways, and the link model damages the first data flit of the
new link on its way to the far end (port 0, then port 5) while that end is in
INIT (Verification, Link model). ``signoff run signoff/ltl_top.toml --only
design,bench -j 4``, on the RTL of c912262 with the new bench::

    fail run/test=errors: BENCH FAIL 2 errors, first: port 0 went UP on data flit 1 ahead of
        sequence at 13085.7 ns and its next header carries nak 0 ack 255, not a NAK with ack 255
    fail run/test=errors,seed=2: BENCH FAIL 2 errors, first: port 0 went UP on data flit 1
        ahead of sequence at 15066.3 ns and its next header carries nak 0 ack 255, ...

and on cd8b624, 31 of 31 items::

    port 0 went UP on data flit 1 of port 1 ahead of sequence and sent a NAK with ack 255 20.7 ns later
    port 5 went UP on data flit 1 of port 4 ahead of sequence and sent a NAK with ack 255 29.1 ns later
    (seed 2: 32.9 and 32.9 ns)

Two earlier versions of the case were wrong and were mended before the commit.
The first let the link model act on the sender's last data flit of the old
link, before the REINIT took effect, so the far end never saw the new epoch and
took a link reset by its silence rule. The second let a later data flit ahead
of sequence reach the port before its first header, so the RTL of c912262
passed with seed 2; the model now loses the sender's flits until the port has
sent that header.

``signoff run signoff/ltl_port.toml --only lock,design,bench,coverage,mutants
-j 6`` on cd8b624 passed: bench 17 of 17 items, coverage 3 of 3, mutants
28 of 30 and 17 of 20 (93.3% and 85.0%) with the survivors of the earlier
draws. The same run of ``signoff/ltl_top.toml`` passed: bench 31 of 31 items
(41 s of runs, over the 40 s allowed, as before), coverage 3 of 3, mutants
30 of 30 and 20 of 20. ``make own-xreset`` (0 of 51 outputs unknown) and ``make own-cdc``
(6,400 of 6,400 reads at depths 4 and 6) pass on this RTL.

The case's other checks were seen to fail on scratch copies of the bench (only
the two errors runs failed, Verification, Checks seen to fail): with the far
end's header due 10 ns after the flit, "port 0 went UP on data flit 1 ahead of
sequence at 13085.7 ns and started no header within 250 ns" (the message names
the bench's limit), and with the far end's output cut from the damaged flit on,
"port 1 did not start again at flit 0 within 1000 ns of port 0's NAK".

Partition layout
----------------

``make port-final`` then ``make signoff-views`` on cd8b624, from an empty build
folder at eight threads, with the flow of the epoch settle layout; only the
top's synthesis (2 minutes) ran beside it. Synthesis gave 31,026 cells
(30,801 on d5fc05c), 4,717.6 um2, 8,773 flops and 52 clock gates. Detailed
routing took 62 minutes (56 on d5fc05c) and ended with 0 violations. A first
run of the same commit, whose build folder was not kept, gave the same stage
figures and picture, and its abstract LEF was the same file as that of the
epoch settle layout. The flow's reports, functional constraints (core_clk; slack in ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - hold at SS
     - d5fc05c (setup, hold at FF)
   * - placement
     - -0.3 (1 endpoint)
     - +0.6
     - +17.4
     - +0.8, +0.1
   * - clock tree
     - +4.2
     - +9.2
     - +31.5
     - +4.5, +9.6
   * - global route
     - +10.8
     - +9.9
     - +36.1
     - +19.0, +10.0
   * - detailed route
     - -7.0 (1 endpoint)
     - +0.8
     - +27.4
     - +18.5, +3.4
   * - after the ECO (3 cells to LVT)
     - +8.9
     - +0.8
     - +25.0
     - +18.5, +3.4

The ECO's swap took the one setup miss of detailed routing (``u_unpack``'s
``read_slot`` to ``xbe_slot`` family, 127 endpoints at +8.9 ps after it). The
hold margin at FF is 2.6 ps less than on d5fc05c. The flow from synthesis to
the end of its views took 1 h 47 min.

.. image:: ltl_port/nak_up_layout.png


Partition sign-off
------------------

``signoff run signoff/ltl_port.toml --record -j 6`` on a clean clone of
23ee5d0 (RTL of cd8b624), beside the top's flow, took 26 minutes::

    SIGNOFF PASS ltl_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    slack setup/func/SS   0.008887 ns, u_unpack.read_slot[0] to u_unpack.xbe_slot[2]
    slack hold/func/FF    0.002369 ns, xbi_slot[8] to u_xbi.g_vc[1].g_entry[0].stored[8]
    slack setup/shift/SS  0.032909 ns, u_tx_fifo.rd_gray[2] to u_tx_fifo.u_rd_gray_sync.chain[2]
    slack hold/shift/FF   0.002369 ns (the same endpoint)
    ir    drop/VDD 0.40543 % (2.84 mV), drop/VSS 0.35686 %
    power total 13.57 mW (workload, func, TT)
    electrical slew/func/SS worst 0.2901 ns (at most 0.32)
    mutants 28 of 30 and 17 of 20 caught

The lock check reads the locked limits from outside the clone and had none
there; ``signoff lock`` from the working tree passes. The record's 19 figures
are in runs/signoff.csv (cell area 6,268.9 um2, wire 216,934 um, 31,026
cells at synthesis). The bench's twelve runs took 38.4 s of simulation (the
sum of Verilator's wall times), under the 40 s allowed.

The partition's own checks on this layout, with sign-off's extraction, all
pass: ``make own-utilization-port`` 56.10% at the floorplan (target
56 +/- 2), 200.88 x 50.22 um; ``make own-clock-tree-port`` core_clk latest
228.4 ps and skew 30.1 ps over 7,703 registers, tx_clk 90.2 and 9.0 ps, rx_clk
166.6 and 17.7 ps; ``make own-cell-shares-port`` 4,609 hold buffers, 7.19% of
the cell area, and 1,276 of 37,110 cells SLVT (3.44%); ``make own-scan-port``
6 of 6 chains (8,773 stages) return their pattern.

Top on the new views
--------------------

``make top-eco`` in the same build folder, started when the partition's views
were written (the top's synthesis had run beside the partition's flow), at the
top's fixed eight threads (twelve in the detailed router), with the partition's
sign-off beside it for its first 26 minutes. The floorplan, power grid and feed
points are the same as on the epoch settle partition (the same feed-point file),
since the partition's abstract is unchanged. Stage figures at SS (functional
constraints; flow's own parasitics until the ECO), against the epoch settle
partition's:

.. list-table::
   :header-rows: 1

   * - stage
     - this partition
     - epoch settle partition
   * - placement
     - setup -34.5 ps, TNS -1129.0 ps, 90 endpoints (worst in the multicast
       fork's credit counters)
     - -95.0 ps, 42 endpoints
   * - clock tree, after its repair (17 min)
     - setup -42.5 ps, hold -9.18 ps
     - -59.3 ps, +10.0 ps
   * - global route (11 min)
     - 0 overflow; setup -60.1 ps, hold -15.4 ps
     - 0 overflow; -57.6 ps, -5.43 ps
   * - route stage's repair (45 min)
     - setup met; hold -3.22 ps at ``u_port0/xbi_valid`` with 1,245 hold
       buffers (RSZ-0064)
     - -6.15 ps, +14.4 ps with 11 hold buffers
   * - detailed route (49 min, twelve threads)
     - 6 violations after 20 passes, shorts on M2 and M4 against the
       partitions' edges at x = 77.0, 424.8 and 635.6 um
     - 6 violations, at the same edges
   * - flow's final report
     - setup -81.9 ps, TNS -6.07 ns
     - -78.5 ps, TNS -4.23 ns

The hold repair before the detailed route put in 1,245 buffers, against 11 on
the epoch settle partition. The new fast view asks 53 to 77 ps of hold at
``xbi_valid`` after the clock at its pin, and the repair left that pin at
-3.22 ps. Why this partition's views take so many more top-level hold buffers
has not been traced.

The ECO's first round, at sign-off's extraction of the renamed database:
setup met and hold -5.55 ps after the SRAM lead step (leads 46.3 to 82.7 ps,
no delay buffer added, 8 taken out); 8 buffers on 18 nets for slew, 2 cells
swapped to a faster threshold for 5 setup endpoints, and 19 hold buffers, after
which hold read +5.02 ps; 290 nets, 6 of them from the detailed route's
violations, to route again.
The first round's route (mode 3, one try) ended with 6 violations against
the keep-outs, which stay for the second round, and the flow's report read
setup +2.02 ps.

The second round, at sign-off's extraction of the first round's database with
the partition's views 10% early: hold -9.36 ps; the first slew repair put
1 buffer in 11 nets and left 57 nets within 5% of the limit whose loads are
partition pins; 194 hold buffers took hold to +6.25 ps (RSZ-0064 on the
margin); the second slew repair put 147 buffers in 80 nets and left one net
(``net18225``, 33 loads) within 5% of the limit; setup read +1.95 ps. Its
route of 1,592 nets, with the keep-outs taken out at its end, ended after its
passes with 7 violations on the partitions' edges: 5 shorts on M2 at
x = 77.0, 424.8 and 635.6 um and an M6 spacing and end-of-line at
x = 275.9 um, each between a net and the obstructions there.
The flow's report after the second round read setup +5.75 ps. The stage from
the partition's views to the end of the ECO took 4 h 29 min.

.. image:: ltl_top/nak_up_eco.png
   :alt: ltl_top on the partition of cd8b624 after the ECO's second round

The picture is the top after the ECO (``build/ltl_top/eco/results/6_final.def``,
drawn by ``flow/ltl_top/picture.py``): SRAMs in orange, standard cells in
green, the partitions as grey outlines.

``signoff run signoff/ltl_top.toml --only sdc -D routed=build/ltl_top/results
-j 2`` on the routed top before the ECO (54 minutes)::

    input_delay/shift fail p0_tx_rst_n, scan_in[4]: [-0.4146, 3.585] ns against the mean clock arrival at SS
    output_delay/shift fail p0_ptx_data[0], p0_ptx_data[100], p0_ptx_data[101] and 128 more: [0.4146, 4.415] ns
    SIGNOFF PARTIAL ltl_top (not signed off): 0 passed; open: sdc

Top sign-off
------------

``signoff run signoff/ltl_top.toml --record -j 14`` on a clean clone of
9ccd52b, started at the end of the ECO, took 50 minutes::

    OPEN  electrical   11 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs 7 of 7, ir 2 of 2, mutants 2 of 2, routing 6 of 6, drc 3 of 3
    sdc open input_delay/shift: p0_tx_rst_n, scan_in[4]: [-0.4639, 3.536] ns against the mean clock arrival at SS
    sdc open output_delay/shift: p0_ptx_data[0], ... and 128 more: [0.4639, 4.464] ns
    SIGNOFF OPEN ltl_top (not signed off): 26 passed; open: electrical, sdc

From its reports: setup +5.95 ps at SS and hold +3.53 ps at FF (+14.7 ps at SS)
in both modes; IR drop 1.37% on VDD (9.56 mV) and 1.80% on VSS (12.6 mV); the
open electrical items are slew/func/FF and slew/shift/FF,
``u_mgmt.answer_data[147]$_DFF_P_/SE  0.320000  0.320724  -0.000724 (VIOLATED)``
(0.3127 ns at SS), a load of ``net18225``.

The top's own checks on the ECO's database, with that run's extraction:
``make own-clock-tree-top`` partition pins 310.0 ps, skew 53.7 ps (pass);
``make own-clock-tree-flat`` insertion 513.1 ps, skew 69.1 ps, partition pins
317.7 ps (pass); ``make own-cell-shares-top`` 4,528 hold buffers, 8.41% of the
cell area, SLVT 1.02% (pass); ``make own-utilization-top`` 52.15% (pass);
``make own-skew-schedule``::

    FAIL sram_lead: 16 sinks, worst u_win5_1.u_sram.u_macro/clk at -64.4 ps from the mean of 138 references (spread 33.1 ps), target -80 within 15 ps

and ``make own-port-windows``::

    FAIL port windows: 2683 of 4827 port delays short of [0, 4] ns: input core_rst_n on core_clk: [-0.0118, 3.9882] ns; ...
    mean clock arrival core_clk 0.4639 ns

``make own-flat-timing`` passed every clock and corner but one (core_clk setup
+7.5 ps and hold +14.7 ps at SS)::

    FAIL func_fast_core_clk_hold: WNS -1.7 ps, TNS -1.7 ps over 1 endpoints
    FAIL shift_fast_core_clk_hold: WNS -1.7 ps, TNS -1.7 ps over 1 endpoints

and ``make own-scan-top`` passed: 52 of 52 chains (74,798 stages).
