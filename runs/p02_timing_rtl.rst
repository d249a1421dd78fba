p02: front-end and scalar timing in the RTL
===========================================

The flow of commit ``2be5f2f`` placed the CPC 1 netlist with a worst setup
slack of -95.9 ps at SS. The misses sat in the front end and the scalar
unit, as in ``p01``: operand selection ahead of the multipliers, and the
second stage of the FP32 adders. The path lists of that run were not kept,
only its worst slack.

The RTL of commit ``93ba829`` registers the operand selection a cycle
earlier in both units and rebalances the adders' two stages. Latency grows by
one cycle in each unit, inside the slot, so the sample rate is unchanged. The
same commit also carries the fixes of the reset review (geometry captured on
the core side, sample-out last flag reset), which do not touch the timing
paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``2be5f2f``)
     - After (``93ba829``)
   * - Worst setup slack, placed, ideal clocks
     - -95.9 ps
     - -32.9 ps
   * - Total negative slack, placed
     - not kept
     - -116.4 ps
   * - Bench sample rate
     - 99.67%
     - 99.67%

The placed misses left are within the 57 ps that the plan gives timing repair
after the tree:

.. code-block:: text

   -32.9  u_scalar.add_b[23]$_DFFE_PP_/QN -> u_scalar.add.s2_raw[24]$_DFF_P_/D
   -22.2  u_front_end.select_y$_DFF_P_/QN -> u_front_end.add.s2_raw[14]$_DFF_P_/D
   -15.3  u_scalar.multiply.g_sum_later.s1_carry[6]$_DFF_P_/QN -> u_scalar.multiply.product[20]$_DFF_P_/D

These were repaired after the tree in ``p03``, with no further RTL change.
