ltl_top: first floorplans, grid and partition stand-in views
==========================================================

``make top-floorplan`` on 6 threads, top RTL and partition RTL as of the first top
synthesis (7,830 cells, 1,159 um2 of the top's own cells at the floorplan). Until the
partition writes its hand-off views, ``make top-port-views`` writes a stand-in LEF and
Liberty per corner from the partition's newest database into ``build/ltl_top/port_views``.
All figures here rest on such a stand-in.

The grid step ran out of memory
-------------------------------

The first run stopped in the grid step after 40 minutes with 39 GB::

    [INFO PDN-0001] Inserting grid: core
    Error: out of memory.Signal 6 received

The same ``pdn.tcl`` took 2 s in a session of its own. The flow's grid step sources
``PDN_TCL`` and then calls ``pdngen`` itself, so the script's own ``pdngen`` built the
grid twice. ``pdn.tcl`` now only defines the grid.

.. list-table::
   :header-rows: 1

   * - grid step
     - time
     - peak memory
   * - pdngen twice
     - stopped at 5 min 40 s (10 GB limit), 40 min unlimited
     - 10 GB, 39 GB
   * - pdngen once
     - 10 s
     - 570 MB

Stand-in views with clock-tree arcs of several ns
-------------------------------------------------

Views written from the partition's placed database, before its clock tree, gave the
top a WNS of -2181 ps on ``core_clk``::

    911.0 ^ u_port0/core_clk (ltl_port)
    -2015.4 -1104.4   macro clock tree delay

The partition's clock nets were still unbuffered behind its clock gates, so the model
counted up to 3.6 ns of clock-tree path. Views from a database before the tree now
drop those arcs (the top's clocks are ideal at placement anyway). A later set from the
partition's global-route database had no arcs at all: the partition uses SLVT tree
buffers, and the view session read only the top's RVT and LVT libraries. The view
script now reads every threshold flavour of the corner. From that database the
clock-tree arcs are 162 ps (slow) and 99 ps (fast).

.. list-table::
   :header-rows: 1

   * - views from
     - pin band
     - core_clk WNS at top placement (ps)
     - failing endpoints
   * - 3_place, clock-tree arcs kept
     - 2.97 um, no rows
     - -2181.4
     - 4526
   * - 3_place, clock-tree arcs dropped
     - 4.86 um, 6 rows
     - -186.1
     - 108

The pin band had no rows
------------------------

With the platform's 2 um between macros and rows, the 2.97 um band (2.16 um of core
margin and 0.81 um above it) kept no row, and the global placer put the port buffers
of the north pins up to 130 um away. ``p0_xbi_slot[46]`` reached its partition pin at
899 ps through two long-wire buffers. The rows now stop 1.08 um from a macro, and the
band is sized for its port buffers (see the floorplan document), 5.40 um in the
latest run.

Not checked
-----------

The grid has not been through an IR analysis, and the vias have not been through the
DRC deck.
