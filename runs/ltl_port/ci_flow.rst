ltl_port CI flow and its checks
===============================

``make ci-flow`` synthesizes the partition and places it through global placement
under ``build/ltl_port/ci``, then runs ``flow/ltl_port/ci_check.tcl`` once per mode on
``3_3_place_gp.odb``. On 8 threads, with the RTL at 1239ff6, the whole target took
5 min 16 s (global placement 159 s of it), and both modes passed::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    ci_check: pass

Each mode's SDC is read alone and the check fails on an STA warning while it is read
(a name that matches nothing), on ``check_setup`` (unclocked or unconstrained
endpoints, missing input delays, loops), on an output that has timing paths but no
constrained one, on an exception that covers no path, on a macro that is not fixed,
leaves the core or overlaps another, on a supply pin that is not on VDD or VSS, and
on a break in either supply grid. Two tool limits shaped it:

* ``check_setup`` did not report ``link_up`` after its output delay was removed, so
  the outputs are checked path by path.
* OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift the
  52 gated groups of flops would read as unclocked. The shift pass holds the SE pins
  of the scan flops at 1 instead of the port.

Seen to fail
------------

``make ci-check-fails`` and ``make check-floorplan-fails`` feed the two checks bad
inputs and pass only when every one is rejected with its own message:

.. list-table::
   :header-rows: 1

   * - bad input
     - line that rejected it
   * - functional SDC plus ``set_load 8 [get_ports no_such_port]``
     - ``FAIL func: [WARNING STA-0366] port 'no_such_port' not found.``
   * - functional SDC without the output delay of ``link_up``
     - ``FAIL func: output link_up is unconstrained``
   * - one cell's VDD pin cut in the placed database
     - ``FAIL _29228_/VDD is not on VDD``
   * - ``MAX_ROUTING_LAYER=M7``
     - ``FAIL routing_layer  MAX_ROUTING_LAYER M7, target M6``
   * - ``scan_en`` moved to the north edge
     - ``FAIL pin_sides  1 misplaced {scan_en on north}``

The partition has no macro, so the macro part of the CI check has never met a
failing case.

Repeatability
-------------

The CI run and a ``port-place`` run of the same RTL wrote bit-identical
``1_2_yosys.v``, ``2_floorplan.odb``, ``3_3_place_gp.odb`` and ``scan_chains.txt``
(equal SHA-1 sums), with NUM_CORES fixed at 8.
