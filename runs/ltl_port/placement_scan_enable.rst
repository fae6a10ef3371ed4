ltl_port placement: repair spent on scan_en paths
==================================================

The first placements (RTL at dee093e, ``make port-place``) read a flow SDC that left
``scan_en`` free, so that the flow would also see the shift paths. ``scan_en`` has an
input delay on each of the three clocks, and the flow SDC bounded only the core to
PCS crossings. Its rx_clk delay therefore reached tx_clk flops as a synchronous path
between two clocks with no common period, and its core delay reached every SE pin
through a tree of 8,708 sinks. Setup repair after global placement spent its time on
those paths and never reached the real ones::

    [WARNING STA-1010] No common period was found between clocks tx_clk and rx_clk.
    [INFO RSZ-0094] Found 8508 endpoints with setup violations.
        0* | ... | -863.175 | ... | u_tx_fifo.rd_index\[2\]$_SDFFE_PP0P_/SE
    final | ... | -798.433 | ... | u_tx_fifo.rd_data\[2\]$_DFFE_PP_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 216 seconds: repair_timing -repair_tns 100 -setup -verbose

Bounding ``scan_en`` between the clocks in the flow SDC removed the -800 ps paths,
but the repair still worked on SE pins (-28 ps at ``u_unpack`` buffer flops, reached
through the 8,708-sink tree after the 376 ps input delay).

Signoff's functional mode holds ``scan_en`` low and its shift mode holds it high, so
no mode times a path into an SE pin. The SI pins of the SDFH cells keep their setup
and hold checks with ``scan_en`` held low (checked on the stitched database: 8,708
SI endpoints, worst hold slack 1.6 ps before the tree), so a free ``scan_en`` bought
nothing. The flow now reads ``constraints/ltl_port_func.sdc`` itself.

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS
     - A: scan_en free
     - B: scan_en free, bounded between clocks
     - C: functional SDC
   * - RTL
     - dee093e
     - dee093e
     - 1239ff6
   * - endpoints failing before setup repair
     - 8,508
     - 3,716 still failing late in the repair, SE pins first
     - 7
   * - setup repair time
     - 216 s
     - not kept
     - 5 s
   * - core_clk WNS / TNS, functional SDC
     - -51.5 / -3,629.8 ps
     - -0.6 / -3.2 ps
     - -1.1 / -1.1 ps
   * - core_clk failing endpoints
     - 266
     - 7
     - 1
   * - synthesis to detailed placement
     - not kept
     - 9 min 11 s
     - 6 min 36 s

In run A the worst path ran from ``u_unpack.read_slot[0]`` through a chain of place
buffers (fanout 13, 13, 60, 37, 44) into the 14-way slot mux of ``xbe_slot``. The
repair that would have sized that tree had been used up on the SE pins.

Not checked here: hold after the clock tree, and the shift mode's own paths, which
need a built tree and are outside the placement flow.
