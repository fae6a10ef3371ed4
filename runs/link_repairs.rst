Link repairs layout
===================

Tests written from the ports found four faults of the partition's link logic
and two of the constraints (Design review, Found by tests from the ports, T1 to
T6). They were mended together, and the partition was laid out again from an
empty build folder at eight threads. This record covers the RTL, the
constraints and the new partition layout. The top has not been rebuilt on it
yet.

RTL and bench
-------------

The RTL changes are in ``ltl_txframe``, ``ltl_rxcheck`` and ``ltl_cdc_fifo``
(ac698c6). The bench gained the link model's restart and link-field checks and
sweeps that place a NAK, a timeout or a re-init at each phase of a flit, plus
the init flits of a held epoch and the first echo after going UP. On the RTL
before the repairs, ``signoff run signoff/ltl_port.toml --only design,bench``
failed four runs, each on its fault::

    fail run/test=errors: BENCH FAIL 14 errors, first: port 6 restarted at data flit 225 after flit 229,
        and flit 224 had not been acknowledged to it when the restart started
    fail run/test=reset_core: BENCH FAIL 20 errors, first: port 3 stayed UP through 57 init flits of
        the epoch 0 that it holds, without echo, from port 2
    fail run/test=deadlink: BENCH FAIL 20 errors, first: port 0 went UP at 1108.3 ns and started no
        flit echoing its far end within 250 ns, KEEPALIVE 3000
    fail run/test=errors,seed=2: BENCH FAIL 18 errors, first: port 1 restarted at data flit 150 after
        flit 154, and flit 149 had not been acknowledged to it when the restart started

On the repaired RTL the same command passed all twelve runs in 24.4 s of
simulation. The own check ``own-cdc`` passed on the repaired FIFO and failed on
the earlier one (198 of 208 reads counted at depth 4 with bit 0 of the read
pointer 400 ps late). The message model passed with the new epoch rule, and its
variant with the old rule failed as expected (Protocol models).

Constraints
-----------

Shift mode at both levels leaves ``scan_en`` free. Its budget on each clock
first met the crossing bounds at the flops of the other clocks, -4500 ps on the
placed partition, so every path from the port is held to the shift period. A
per-clock bound through the port served the timer, but the CI gate's exception
check found no path through a port, so the bound is written from the port.

The TX FIFO pointer bounds of 200 ps first named the synchronizer's first
stage, which has no name of its own in the netlist, and then the pointer flops.
The scan swap after the floorplan makes new instances, and the floorplan's
written constraints then held the bounds without their cells::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 2601 STA-0562

The partition's floorplan hook now reads the constraints again after the swap,
and the bounds are set only once the pointer flops are scan flops. At
placement the read pointer took 113.8 ps of its 157.7 ps (200 ps less setup).

Partition layout
----------------

The first route of the new partition passed every sign-off check up to slack,
which failed hold in shift mode on the SE pins:

.. code-block:: text

    FAIL  slack        27 of 30 items passed
        fail hold/shift/FF: -0.023749 ns (at least 0), scan_en to u_link.link_up$_SDFF_PP0_/SE;
            23 of 26351 endpoints miss, by 0.188 ns in all

No repair had seen these paths, since the flow's constraints hold scan_en low.
The path ran from the port through one BUFx16f to flops whose clock came 35 ps
after the mean arrival. The clock tree stage of both levels now repairs hold on
scan_en's paths with its case analysis lifted and its setup left out meanwhile:
42 endpoints, 1 buffer, worst hold +10.0 ps at the stage.

.. list-table:: Partition, first route and after the scan_en hold repair
   :header-rows: 1

   * - figure
     - first route
     - with the repair
   * - setup at SS after placement, after the tree, at global route
     - +3.8, -6.0, +18.6 ps
     - +3.8, as first, +18.6 ps (placement kept)
   * - global route overflow
     - 0
     - 0
   * - routed setup at SS, hold at FF (flow's extraction)
     - +29.4 ps, +4.0 ps
     - +28.0 ps, +4.9 ps
   * - ECO (threshold and slew swaps)
     - 0 cells
     - 0 cells
   * - shift hold at FF (sign-off)
     - -23.7 ps, 23 endpoints
     - +4.9 ps
   * - ``signoff run --record``
     - stopped after slack failed
     - SIGNOFF PASS, 27 checks

The ECO did not run at first on the second route, since its stamp held only the
routing stage's files. The stamp now holds every earlier stage's, as the top's
does. Run afterwards, it swapped no cell, and the final netlist and DEF were
byte for byte those that sign-off had judged.

The partition's whole ``signoff run signoff/ltl_port.toml --record -j 6``
(flow and RTL of a4c5c77, shift constraints of dbcbff4) gave SIGNOFF PASS:

.. code-block:: text

    PASS  bench        17 of 17 items passed, 531 s
    PASS  slack        30 of 30 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 1234 s
    SIGNOFF PASS ltl_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Partition figures, this layout against the second clean build
   :header-rows: 1

   * - figure
     - second clean build
     - link repairs
   * - setup at SS, hold at FF (both modes)
     - +9.1 ps, +1.8 ps
     - +27.6 ps, +4.9 ps
   * - TX FIFO pointer bound (shift and functional, SS)
     - not bounded
     - +29.2 ps of 200 ps
   * - cells at synthesis, placed
     - 30,706, 37,057
     - 30,672, 36,396
   * - cell area, wire
     - 6,277.7 um2, 214,109 um
     - 6,212.9 um2, 214,387 um
   * - IR drop, power
     - 0.39%, 14.24 mW
     - 0.39% (2.73 mV), 14.21 mW
   * - hold buffers, SLVT (own check)
     - 7.70% (4,889), 3.46%
     - 6.80% (4,282), 3.52%
   * - core_clk insertion and skew (own check)
     - 230.2 ps, 30.2 ps
     - 231.2 ps, 33.0 ps
   * - tx_clk, rx_clk insertion and skew (own check)
     - 87.5 and 7.5 ps, 167.5 and 20.0 ps
     - 86.4 and 8.6 ps, 166.5 and 24.4 ps

The other own checks passed too: utilization 55.83%, scan 6 of 6 chains (8,755
stages), no unknown control output after reset, and ``own-cdc`` 4 of 4 runs.

Top
---

The top was started on the partition's views as soon as they were written. Its
placement read -61.3 ps at SS on 28 endpoints, outside the placement target
of about -47 ps (the clean builds placed at -16.2 and -32.4 ps), and the clock
tree stage's repair left -52.3 ps and hold +2.75 ps. Its new scan_en hold
repair found 1,233 endpoints and inserted 23 buffers. Global routing ended
without overflow, at -19.6 ps of setup and -8.33 ps of hold at global-route
parasitics before the detailed route session's repair (the second clean build
read -40.5 and -11.0 ps there, the seventh route -10.6 and -16.9 ps). The
detailed route, the three ECO rounds and the top's sign-off had not finished
when this record was written, so the top is not signed off on this partition.

.. code-block:: text

    4_1_cts.log (scan_en hold repair)
    [INFO RSZ-0046] Found 1233 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    5_1_grt.log (final congestion report)
    Total         19239957       1948681           10.13%             0 /  0 /  0
