p01: first placement
====================

The first integrated RTL, at ``CHANNELS_PER_CYCLE`` 2, was synthesized and
placed on the designed strip through scan stitching and detailed placement,
with ``repair_design`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, CPC 2 and CPC 1
     - 81,422 and 76,951
   * - Registers, CPC 2
     - 17,973
   * - Cell area, CPC 2
     - 11,441.6 um2
   * - Core
     - 408.7 by 113.9 um, 52.0% starting utilization
   * - Worst setup slack, TNS
     - -164.1 ps, -15.3 ns
   * - Worst hold slack
     - +11.9 ps

The misses were logic depth, not wire. Worst slack by unit:

.. code-block:: text

   u_front_end             -164.1   step decode and operand select, then multiplier stage 1
   u_scalar                -140.4   the same pattern
   u_lane_1.scatter         -90.6   adder stage 2 from the read word
   u_lane_1.dot             -70.5   adder stage 2 of the pair sum
   u_lane_0.scatter         -50.8

Seventeen of the twenty worst paths ran from ``u_front_end.step`` to
``u_front_end.wide_multiply.s1_product``, through 14 levels of operand
selection (about 615 ps) ahead of the multiplier.

Decisions. The cell counts set ``CHANNELS_PER_CYCLE`` to 1, which comes
nearer the planned 52,000 cells (76,951 against 81,422); both counts are far
above the estimate, because the front end and scalar unit alone hold about
17,500 cells. The operand selection moves a cycle earlier and the adders'
stages are rebalanced in the RTL, rather than left to timing repair. A trial
``repair_timing`` on this database reached +36 ps with no TNS in 16 s, by
restructuring 625 cones, which shows the misses are local.
