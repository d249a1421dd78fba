n02: a core grid that feeds every macro channel
===============================================

Revision 1000 has a static drop of 1.76% at sign-off (12.32 mV on VDD,
11.15 mV on VSS). The worst terminal of each net sits on the top rail row of
a 22 um channel between two macro columns. The core grid's M5 straps are
laid at a 10.8 um pitch from the core edge, and in the two outer channels one
strap of a net falls within the 0.5 um halo of the SRAM grid and is cut. That
channel keeps a single strap of the net, and its rails run about 10 um from
it. The channel grid is meant for revision 1000b, where the target is a drop
of at most 1.2% on each rail at sign-off.

Grid rule
---------

With ``CORE_GRID=channels`` the grid stage finds the macro columns from the
placed macros and takes as a channel every gap between two columns that is at
most 40 um wide, measured between the placement halo edges (1.08 um from
each macro). Four channels of 19.93 um are found. The centre gap (171 um) is
not a channel and keeps the uniform straps. The span above each column,
halo edge to halo edge, is treated in the same way. A strip between a column
and the core edge that is narrower than 10 um is joined to that column's
span. On this floorplan this applies only to the 4 um strip at the west edge.

A span of width w gets n = max(2, ceil(w / 10 um)) pairs of straps, centred
at (2i+1)w/2n from its left edge. Each pair is a VDD strap and a VSS strap
on M5 tracks, 10 tracks (0.48 um) apart. They are 0.216 um wide, as the
uniform straps are. For a channel this puts the pairs a quarter of the
channel in from each halo edge, and no rail lies more than w/4 + 0.24 um
(about 5.2 um) from a strap of its net. Over the macros the straps are cut by the
SRAM grid's halo, so in a column span they feed only the rows above the
macros. Uniform straps whose centre falls inside a channel or a column span
are dropped, not shifted. Every other uniform strap stays at its released
place. A kept uniform strap is therefore at least 3.5 um from a pair, and no
spacing conflict can arise.

Every strap is an ordinary ``add_pdn_stripe`` of the core grid, with
``-nets``, ``-offset`` and ``-number_of_straps``. The M2 and M6 connections
are those of the released grid. The rule lives in ``flow/channel_straps.tcl``,
which both the grid stage and the what-if source. After the grid is built,
the stage fails if any channel or column span has fewer than two straps of a
net.

Checks
------

With ``CORE_GRID`` unset, the grid stage was run on revision 1000's
floorplan in ``build/grid_whatif/flow``. Its DEF and its database are byte
for byte those of ``build/flow_1000/3_pdn`` (DEF sha256 ``ab9909d7…``).
With ``CORE_GRID=channels`` in ``build/grid_whatif/channels``, both nets
were reported connected and the strap count passed
(``build/grid_whatif/pdn_channels.log``). When the same count was run on
revision 1000's own grid, it stopped as it should
(``build/grid_whatif/straps_bad.log``):

.. code-block:: text

   channel straps: fewer than 2 M5 straps of VSS in the channel at x 25.04 um, VDD in the channel
   at x 364.79 um, VSS above the column at x 101.57 um, VDD above the column at x 291.46 um

An unknown ``CORE_GRID`` value stops the stage.

What-if on revision 1000's layout
---------------------------------

``flow/drop_whatif.tcl`` built each grid again on the 15_spare layout in
memory. It used the power of the sign-off run with the added macro power
(``build/grid_whatif/power.tsv``, identical to the file of
``grade-drop-whatif``), and both nets were solved. The case with 1000's own
grid repeats the figures of ``grade-drop-whatif`` exactly. This solver reads
about 25% above the sign-off (15.44 mV against 12.32 mV on VDD), so the
grids are compared only with each other. SRAM terminals are left out
because they read near 12.6 mV on every grid. The figures below are the worst
cell terminal of each net, from ``build/grid_whatif/*.log`` (run ``n02``).

.. list-table:: Worst cell drop per channel, run ``n02`` (mV, VDD / VSS)
   :header-rows: 1

   * - Channel (x, um)
     - 1000 grid
     - Channel grid
     - 5.4 um pitch
   * - 25.04 to 44.96
     - 5.82 / 13.72
     - 6.37 / 6.82
     - 3.90 / 5.76
   * - 80.56 to 100.49
     - 6.89 / 9.52
     - 6.02 / 6.90
     - 4.41 / 4.08
   * - 309.26 to 329.19
     - 9.59 / 6.89
     - 6.93 / 6.91
     - 4.70 / 3.81
   * - 364.79 to 384.72
     - 15.44 / 6.97
     - 8.33 / 7.70
     - 3.76 / 6.59
   * - Rows above the macros
     - 5.55 / 5.00
     - 6.09 / 5.11
     - 3.82 / 2.84
   * - Worst cell of the die
     - 15.44 / 13.72
     - 8.33 / 7.70
     - 5.02 / 6.59
   * - Same, % of 0.7 V
     - 2.21 / 1.96
     - 1.19 / 1.10
     - 0.72 / 0.94

.. list-table:: M5 straps and tracks per channel, run ``n02``
   :header-rows: 1

   * - Channel (x, um)
     - 1000 grid
     - Channel grid
     - 5.4 um pitch
   * - 25.04 to 44.96
     - 2 VDD, 1 VSS, 23 of 415 tracks
     - 2, 2, 28 of 415
     - 4, 3, 55 of 415
   * - 80.56 to 100.49
     - 2, 2, 30 of 415
     - 2, 2, 28 of 415
     - 4, 4, 62 of 415
   * - 309.26 to 329.19
     - 2, 2, 30 of 415
     - 2, 2, 28 of 415
     - 4, 4, 58 of 415
   * - 364.79 to 384.72
     - 1, 2, 22 of 415
     - 2, 2, 28 of 415
     - 4, 3, 54 of 415
   * - Farthest channel rail from its strap
     - 10.27 um
     - 5.25 um
     - 4.87 um
   * - Farthest rail above the macros
     - 5.86 um
     - 6.11 um
     - 3.16 um

A track is counted as blocked where a 24 nm wire on it would come closer to a
strap than the M5 spacing for the strap's width (72 nm). Each strap blocks 7
of the 415 tracks between the halo edges.

Both new grids move the worst cell away from the channels' top corners. The
channel grid halves the worst drop of each net, to 8.33 mV on VDD and 7.70 mV
on VSS. If the ratio between this solver and the sign-off on 1000's grid
(1.25 on VDD and 1.23 on VSS) also holds for the new grid, the sign-off would
read about 6.7 mV (0.95%) and 6.3 mV (0.89%). Both are under the 1.2%
target. The worst VDD cell is still at the top right corner of the east
channel (384.16, 86.13), 4.7 um from its strap. In the rows above the macros
the channel grid is slightly worse than 1000's grid (6.09 mV against
5.55 mV). The column spans next to the centre gap end 12 um from the centre's
first uniform strap of a net.

Recommendation
--------------

The channel grid is recommended for revision 1000b. It meets the target by
the estimate above, and it takes 28 M5 tracks in each channel, where 1000's
grid takes 22 to 30. The centre keeps its uniform straps. The 5.4 um pitch
gives lower drop everywhere, but it doubles the M5 blockage in the channels
(54 to 62 tracks) and across the centre. It remains the fallback if the
channel grid's sign-off drop comes out above 1.2%.

Routed and signed off
---------------------

The channel grid was then built on its own (``build/lever_grid``, run
``n04``) and in revision 1000b (run ``n05``). The global route ends with
the same 3 gcell edges over their adjusted capacity as revision 1000's,
each with free tracks, the router with no violation, and the sign-off's
DRC with markers in 15 of the 16 unjudged rules of revision 1000's and no
other. The sign-off's drop is 1.03% and
1.05% for the grid alone and 1.01% (VDD 7.04 mV) and 1.05% (VSS 7.35 mV)
in revision 1000b, within the estimate above; the worst terminal of each
net is now an SRAM pin, and no channel reads over 6.93 mV.

Not checked
-----------

The sign-off's DRC ran on 99 of the die's 492 windows, as for every
revision. The rows of the
centre gap next to the columns are up to 7.3 um from a VDD strap on every
grid tried, because the rule does not cover the centre gap.

Commands
--------

The grid stage is ``CORE_GRID=channels`` on ``flow/pdn.tcl``. The what-if is
``make grade-grid-whatif`` (``scripts/grid.mk``), and the strap count's bad
input is ``make grade-grid-straps-bad``. In this run both targets' commands
were run by hand with the same arguments. Their ``grade`` prerequisite would
have run the grid stage of ``build/flow_1000`` again after the change to
``flow/pdn.tcl``.
