q02: revision 1000c, synthesis with register gates and the tree through them
=============================================================================

Revision 1000c synthesizes the twice-patched copy again at 1.0 ns with the
gate settings of the census (run ``q01``) and lays it out in revision
1000's outline, macro columns, pins and pin order with revision 1000b's
five levers, in ``build/flow_1000c`` (``make grade-c``, settings in
``scripts/grade_settings.mk``). This record covers the synthesis, its
proof, the split of the gates and the tree builds that were judged before
routing. The sign-off of the routed layout is run ``q03``.

Synthesis and proof
-------------------

The netlist has 64,249 cells and 17,396 registers, 9,233 cells fewer than
revision 1000's, because 422 gates replace the enable multiplexers of
8,516 registers. Synthesis estimates the clock missed by 43 ps (revision
1000's by 50 ps), which layout repair closes as it did for revision 1000.
Synthesis ties the gates' test enables low, so
``scripts/gate_test_enable.py`` moves all 422 to ``scan_en`` and keeps the
netlist from synthesis beside it. The proof of that netlist against the
twice-patched RTL, with revision 1000c's own proof setting, passed
(``make grade-c-synth-equiv``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, test_mode=0; ... clock_gates: as_enables
   (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 12

The gates start 50.12% of the frozen outline, against 52.23% for revision
1000, so the floorplan and cell-mix checks take the revision's own start
(``FLOORPLAN_UTILIZATION``, 52% for every other revision).

Split of the gates
------------------

After global placement, ``flow/gate_split.tcl`` (sourced by the scan
stitch stage when ``GATE_SPLIT_SPAN`` is set) halves the registers of a gate
at the median of their longer side until each part spans at most the set
half-perimeter, and gives each further part a copy of the gate on the same
clock, enable and test enable, placed at the middle of its registers. The
leaves of revision 1000b's tree span a median 11.7 um and a 90th percentile
of 19.7 um for about 29 registers.

Tree builds
-----------

Every build used the released tree stage, which balances through the gates
with no list of tree nets. The gates stand as leaves (run ``q01``). Each was
judged on the tree stage's own clock report (``8_cts/clock.rpt``, placement
estimate of the wires), before routing.

.. list-table:: Tree stage, core clock at SS (bars: mean at most 400 ps, skew and port registers 50 ps)
   :header-rows: 1

   * - Build
     - Gates after split
     - Mean, ps
     - Skew, ps
     - Port registers, ps
     - Tree buffers
   * - 1000b
     - 18 unit gates
     - 384.4
     - 30.3
     - 16.5
     - 825
   * - no split (``build/c_nosplit``)
     - 422
     - 406.0
     - 35.7
     - 18.9
     - --
   * - split at 30 um (1000c)
     - 644
     - 400.2
     - 47.7
     - 23.0
     - 1,104
   * - split at 20 um
     - 854
     - 397.7
     - 51.1
     - 18.9
     - 1,052
   * - gates taken off the tree and hung on the net above the nearest leaf
     - 854
     - 452.8
     - 590.9
     - 89.5
     - 484

The builder puts every gate behind a leaf buffer of its own level, with
free registers in the same clusters, and balances the gated registers
against the free ones (mean 400.8 and 399.7 ps in the 30 um build), so the
tree comes out about 16 ps later than 1000b's. The split shortens it by
6 ps against the unsplit gates. At 20 um the split took another 2.5 ps off
the mean but raised the skew over the bar. Hanging the gates on the leaves'
input nets after the build, as the tree stage hangs the SRAMs, loaded those
nets with up to dozens of gate pins that the builder had not sized, and was
dropped (the change to the tree stage was not kept).

The 30 um build was routed, because its skew stays within the bar and the
placement estimate reads the mean about 12 ps above the routed layout
(1000b: 384.4 at the tree stage, 372.3 routed). Routed, its core clock has
a mean of 392.2 ps, a skew of 45.5 ps and port registers within 18.5 ps of
the mean at SS (``12_final/clock.rpt``), and the sign-off reads 394.3 ps
(run ``q03``).

Routing and ECO
---------------

The global route ends with 7 gcell edges over their adjusted capacity,
each with free tracks, and no overflow; the router ends with no violation.
The flow's slack on ``12_final`` is +25.6 ps setup at SS and +15.2 ps hold
at FF. The sign-off's slack run before the first ECO round read +39.0 ps
setup and +15.0 ps hold, no end under the 2 ps target, so the round changed
nothing. The spare stage laid 96 clusters of 15 cells, with every register
within 19.52 um of the nearest spare of each kind (limit 20 um). The build
from synthesis to spares took 15 minutes at 8 threads.

Rebuilt in a clean clone
------------------------

In a fresh clone of commit ``43f8d66`` with an empty build folder,
``make signoff`` rebuilt every stage of the eight revisions. All 54 stage
DEFs of the clone, 1000c's included, equal the checkout's byte for byte, so
the released revisions rebuild the same DEFs with the new settings and
scripts. That run had not finished its sign-off runs when this record was
written, and is not a release record.

Not checked
-----------

The builds at 20 um and with the gates on the leaves' input nets were
judged at the tree stage only and not routed. The 30 um span was chosen
from two values.
