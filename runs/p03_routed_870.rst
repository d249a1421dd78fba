p03: routed to GDS at 870 MHz
=============================

The frozen RTL (commit ``93ba829``) went through every stage to the merged
GDS with the flow of commit ``b157376``: the designed clock trunk, timing
repair after the tree with the SDC sourced again (20 ps setup margin), global
and detailed routing, antenna repair, fill and the GDS merge. Each stage
saved its database under ``build/flow``. The run was repeated from a clean
build folder on the frozen commit, at 8 threads, and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold, FF (ps)
     - Cells
     - Area (um2)
   * - Detailed placement (ideal clocks)
     - -32.9
     - -0.116
     - +11.7
     - 84,296
     - --
   * - Clock tree and repair
     - +39.4
     - 0
     - +15.0
     - 83,351
     - 12,915.8
   * - Global route
     - +32.5
     - 0
     - +15.0
     - 84,252
     - 13,006.8
   * - Detailed route
     - +38.6
     - 0
     - +15.2
     - 86,228
     - 13,163.2
   * - Final (extracted)
     - +38.4
     - 0
     - +15.3
     - 86,228
     - 13,163.2

Global routing left two gcell edges over their adjusted capacity and no
antenna violation. Detailed routing ended with no router violation. SLVT
cells are 2.4% of the total, far below the flow's 20% aim.

The clock trees, from the flow's clock report at the final stage:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew port_off      bar   over
   core_clk  slow      17032    361.0    373.0    383.6     22.6      6.1     57.5      0
   core_clk  fast      17032    196.9    208.4    218.2     21.3      8.0     57.5      0
   apb_clk   slow        360    167.4    168.9    170.6      3.3      1.7    500.0      0
   apb_clk   fast        360     84.1     85.9     88.4      4.2      2.5    500.0      0

The 12 SRAM clock pins lie within 12.2 ps of the registers' mean. The worst
setup path at the final stage runs through a lane's scatter adder:

.. code-block:: text

   392.3  392.3   clock network delay (propagated)
    85.2  477.6 v u_lane_3.channels_late[1][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
                  41.0   slack (MET)

The cell count (86,228 placed, 72,791 synthesized) is well above the planned
52,000, and under the ceiling of 104,000. ``CHANNELS_PER_CYCLE`` = 1 is the
nearer of the two settings (``p01``). The count is high because the front end
and scalar unit hold about 17,500 cells and every flop is a scan flop.
Timing repair, the clock trees and hold buffers added 18% to the synthesized
count.
