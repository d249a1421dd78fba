p04: 900 MHz timing ECO on the routed layout
============================================

The second revision runs the core clock at 1,111.1 ps. Its RTL and flow
scripts are those of the 870 MHz revision, and ``flow/eco.tcl`` (``make
eco``) is one ECO round on the routed database of ``p03``. The round reads
the SDC at the shorter period, locks every placed cell, repairs setup with a
10 ps margin and hold with the flow's margin, routes the changed nets
incrementally, fills again, and checks DRC. It writes ``build/flow/13_eco``
with its own DEF, netlist, SPEF and GDS.

At the shorter period the routed 870 MHz layout kept its setup slack above
zero at SS (+10.9 ps in the sign-off command's timing, run with ``--only
slack,sdc``). The repair found 4 endpoints inside its margin and inserted 8
buffers for them. Hold repair found no violation, but padded 1,280 endpoints
whose hold slack was narrow against coupling and variation, which took 1,266
hold buffers. The first detailed-routing pass left 51 violations, and the
next one cleared them.

.. list-table::
   :header-rows: 1

   * - Figure, at 1,111.1 ps
     - Before (``p03``)
     - After
   * - Setup slack, SS (flow)
     - +0.3 ps
     - +13.0 ps
   * - Setup slack, SS (sign-off)
     - +10.9 ps
     - +25.4 ps
   * - Hold slack, FF (flow)
     - +15.3 ps
     - +17.4 ps
   * - Cells
     - 86,228
     - 87,502
   * - Router violations
     - 0
     - 0

The sign-off command's frozen check compared the result with the 870 MHz
DEF: 1,274 cells added, none removed, resized or moved, and 2,647 nets
rerouted, with logic, placement, pins, pin order and outline unchanged.
