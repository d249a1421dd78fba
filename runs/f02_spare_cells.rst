f02: spare cells of the 900s revision
=====================================

The stage ``15_spare`` (``make spare``, ``flow/spare.tcl``) read the routed
900f database (``14_feco``) and added 86 spare clusters on the staggered
grid that the plan derives under "Spare cells". It took 26 s, GDS merge
included, and a second run gave a byte-identical DEF.

.. code-block:: text

   86 spare clusters of 15 cells, 1290 in all, 1.47% of the 87911 standard cells
   grid: 6 rows 15.51 um apart from the core's bottom, and 3 rows 12.96 um apart from the full rows at 87.615 um
         lattice pitch 44.48 um, one column in stretches up to 22.49 um wide, widest channel 19.872 um

   reach from the 17393 registers, Manhattan from cell center to the nearest, limit 20.0 um to a cluster
   to        reach_um  register
   cluster      19.33  u_query_in.beat_data[100]$_DFF_P_
   flop         19.87  u_query_in.beat_data[100]$_DFF_P_
   nand         20.44  u_query_in.beat_data[101]$_DFF_P_
   nor          20.49  u_query_in.beat_data[100]$_DFF_P_
   inv          19.28  u_scalar.multiply.g_sum_later.s1_carry[39]$_DFF_P_
   buf          20.17  u_query_in.beat_data[100]$_DFF_P_
   aoi          20.17  u_scalar.fifo[1][118]$_DFFE_PP_
   oai          21.90  u_query_in.beat_data[1]$_DFF_P_
   xor          20.06  u_query_in.beat_data[100]$_DFF_P_

The 20 um target holds for the reach to a cluster, measured to the mean of
its cells. Because a cluster's cells spread up to 5.1 by 5.7 um about its
point, the reach to the nearest cell of one kind is up to 1.9 um more
(OAI22, 21.90 um); it is reported, not held to the target. The stage stops
when the reach to a cluster exceeds 20 um: ``make spare-bad`` forces an
80 um pitch, and the stage stops at 28.01 um.

Every existing cell kept its place (86,621 compared before and after), the
detailed placer moved none of the new ones, only the 172 tie nets were
routed, the fill went back with the fill stage's cells, and the router's
DRC check found no violation. All 1,290 spare and tie cells and the 172 tie
nets carry ``dont_touch``.

.. list-table:: Timing of the layout tool, before and after
   :header-rows: 1

   * - Figure
     - 14_feco
     - 15_spare
   * - Setup WNS at SS
     - +12.8 ps
     - +12.3 ps
   * - Hold WNS at SS
     - +44.0 ps
     - +44.2 ps
   * - Hold WNS at FF
     - +15.3 ps
     - +15.3 ps
   * - Standard cells
     - 86,621
     - 87,911

The layout tool's setup WNS at SS moved by 0.5 ps after extraction of the
new wires; its cause was not traced further. The sign-off command's slack
check on the new layout, run with the 900f configuration, gave +25.4 ps of
setup and +15.3 ps of hold slack, the 900f figures, and no warning about
the 172 spare flops (they join its register count, and the clock sinks stay
17,393). Its structure, placement and routing
checks passed on the same layout. The own checks on ``15_spare`` pass, with
the 172 spare flops left out of both chain checks, and ``make
spare-checks-bad`` fails both checks on a spare flop clocked but not
stitched and on a tied flop without the prefix.
