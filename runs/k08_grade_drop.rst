k08: where the grade's static drop lies, and why
================================================

The grade's sign-off gives a static drop of 1.76% (12.3 mV on VDD; limit
2%), where the plan had expected about 1.4% by scaling the 900m layout's
1.32% with the power (121.9 against 114.0 mW gives 1.41%). This record
finds where the worst drop lies and why. It reads the voltage and power
files that the sign-off command's ir and power checks leave for a check of
one's own (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``,
``power/instances.tsv``): of ``signoff run signoff/dab_engine_1000.toml
--only power,ir`` on the grade's layout (``build/flow_1000/15_spare``,
``k02``; 121.93 mW, 1.76%, the figures of ``k03``) and of the same run on
the 900m layout (``build/flow/16_meco``, ``f03``; 114.01 mW, 1.32%, the
figures of ``s16``), both in the project's checkout after the build of
release 1.3.1 (whose layouts are release 1.3's: ``k06``). No layout was
changed (design review T2).

``scripts/drop_map.py`` draws the map and prints the figures below. ``make
grade-drop-map`` runs it on the folders of the grade's and the 900m
layout's whole sign-off runs; here it read the grade's ``--release`` run
of ``k07`` (the same layout and figures) and the 900m run above
(``MECO_SIGNOFF_DIR=build/signoff/meco_ir``), and the release run ``s19``
ran it again in its clean clone.

.. image:: ../doc/drop_map_1000.png

The grade's drop, VDD above and VSS below, in 2 um bins (largest drop of
the terminals in a bin), dark blue for none to red for 90% of the 2% budget
(12.6 mV); macros outlined grey, the M8 strap rows of each net ticked at the
die's edges, the worst terminal of each net crossed white.

Where it lies
-------------

.. code-block:: text

   VDD: worst drop 12.32 mV (1.76% of 0.7 V) at FILLER_311_7074 on M1, (384.26, 86.13) um,
        0.97 um from the nearest VDD strap row (y 85.16); median 1.85 mV, 99.9th percentile 7.24 mV
   VSS: worst drop 11.15 mV (1.59% of 0.7 V) at u_lane_0._15849_ on M1, (44.44, 85.86) um,
        4.70 um from the nearest VSS strap row (y 90.56); median 1.64 mV, 99.9th percentile 7.88 mV
   channel x 24.0 to 46.0 um (22.1 um), y 2.2 to 86.3: VDD 2 M5 straps at x 29.46, 40.26, worst 4.99 mV;
        VSS 1 M5 strap at x 34.86, worst 11.15 mV at (44.4, 85.9)
   channel x 79.5 to 101.6 um: VDD 2 M5 straps, worst 6.28 mV; VSS 2 M5 straps, worst 7.70 mV
   channel x 308.2 to 330.3 um: VDD 2 M5 straps, worst 8.25 mV; VSS 2 M5 straps, worst 6.09 mV
   channel x 363.7 to 385.8 um (22.1 um), y 2.2 to 86.2: VDD 1 M5 strap at x 375.06, worst 12.32 mV at (384.3, 86.1);
        VSS 2 M5 straps at x 369.66, 380.46, worst 5.56 mV

Each net's worst drop is on the M1 rail of the top row of a 22 um channel
between two macro columns, at the macro's top edge (y 86.1), beside a
gradient SRAM's clock buffer: VDD in the channel between lane 3's value and
gradient columns, VSS in the one between lane 0's. Outside the four
channels the worst drop is 7.0 mV on VDD and 7.3 mV on VSS, at value SRAM
terminals. The macros draw 81.0 of the 121.9 mW, but no macro terminal
drops more than 7.3 mV.

Why
---

The cell rows reach the upper grid only through the core grid's M5 straps
(``flow/pdn.tcl``: pitch 10.8 um for each net, the two nets 5.4 um apart,
M1 and M2 rails joined to M5, then M6, M7 and the M8 pins). A core strap
that touches a macro or its 0.5 um halo is cut there. Each channel is
22.1 um wide, room for four straps, but the strap phase (centres at
2.46 um plus multiples of 5.4 um) puts a strap within a fraction of a
micron of both edges of two channels, where it is cut: VDD at 364.26 and
385.86 um in the east channel, VSS at 24.06 and 45.66 um in the west one.
Those channels keep one strap of that net, in their middle, so every rail
row of that net runs about 10 um from its only feed to each macro edge,
where the well-fed channels' rails run at most about 5 um. The two worst
places are exactly these rails' far ends; the other net in the same
channel, with two straps, drops 5.0 and 5.6 mV.

Along the starved rail at y 86.13 in the east channel the drop is 4.6 mV
where the strap crosses it and rises to 12.3 mV at the east end (10.8 mV
at the west end): two thirds of the worst drop is the rail's own length.
A rail fed from one point drops with the moment of its load, the sum of
each cell's current times its distance from the feed, so one row's cells
set it, not the die's power. The top row of each channel holds the SRAM
clock buffers, by the macros' clock pins, and leaf buffers of the lane's
tree:

.. code-block:: text

   rail y 86.13, east channel     east half of the rail       west half
   900m (114.0 mW)                26.5 uW, moment 181 uW*um   28.6 uW, 200 uW*um   rail end drop 8.8 / 9.2 mV
   grade (121.9 mW)               39.2 uW, moment 290 uW*um   27.2 uW, 222 uW*um   rail end drop 12.3 / 10.8 mV

   grade, largest loads on that rail: u_lane_3_g_value_1__sram_macro_clock_buffer BUFx12 17.0 uW at x 365.36,
       u_lane_3_grad_sram_macro_clock_buffer BUFx12 16.9 uW at x 384.16, clkbuf_leaf_39_u_lane_3__01698_ BUFx12
       13.5 uW at x 382.70
   900m: the two SRAM clock buffers at 13.2 uW each and clkbuf_leaf_68 (BUFx6f) 6.8 uW at x 372.22

The grade's tree, built at 1.0 ns, drives the SRAM clocks and its leaves
with BUFx12 where the 900m tree has BUFx6f in places, and one such leaf
buffer was placed at the far end of the starved rail, beside the gradient
SRAM's clock buffer. The east half's moment grew by 60% and its lateral
drop by 70% (4.6 to 7.8 mV), against 7% more power. The same holds in the
900m layout: its worst drops lie in the same two channels (VDD 9.21 mV,
VSS 8.39 mV), while its well-fed channels peak at 7.6 mV. In the grade the
starved channels' worst drops rose by a third (9.21 to 12.32 mV, 8.39 to
11.15 mV) and the well-fed channels' by 5% to 8%, about as the power.

The plan's figure is corrected: the worst drop of this grid is set by the
two starved channels' top rails, so it follows the load moment of one rail
row, not the die's power. For the grade it is 1.76% (VDD) and 1.59% (VSS),
as signed off; a scaling by power holds only for the well-fed channels and
the rest of the die (about 1.1% to 1.2%).

What would lower it
-------------------

No layout of the grade is changed in release 1.3.1. ``make
grade-drop-whatif`` (``flow/drop_whatif.tcl``) asks the layout tool's own
drop solver what a grid change would give: on the grade's layout in
memory it rips up the power grid, makes it again with the power grid
stage's definitions with only the core M5 offset or pitch changed, puts
the power of each instance from the grade's sign-off run on it (with the
configuration's added macro power) and solves both nets, fed at the M8
pins. Nothing is written back. This solver reads higher than the sign-off
command's on the same grid (15.44 against 12.32 mV on VDD, 13.72 against
11.15 mV on VSS; it guesses the resistance of M8, which the LEF does not
give, and joins four SRAM pins' loose metal to their nearest wire), so
only its differences between cases are taken. The channel lines of its
reports count the stage's own straps; the what-if's straps are in the
logs.

.. code-block:: text

   M5 offset 0.3 um, pitch 10.8 um (the stage's grid)
   VDD: worst drop 15.44 mV at u_lane_3_grad_sram_macro_clock_buffer, (384.16, 86.13) um; 99.9th percentile 8.95 mV
   VSS: worst drop 13.72 mV at u_lane_0_grad_sram_macro_clock_buffer, (44.39, 85.86) um; 99.9th percentile 9.11 mV
   M5 offset 1.2 um, pitch 10.8 um (two straps of each net in every channel)
   VDD: worst drop 12.94 mV at u_lane_3_grad_sram_macro_clock_buffer, (384.16, 86.13) um; 99.9th percentile 5.71 mV
   VSS: worst drop 14.42 mV at u_lane_1_grad_sram_macro_clock_buffer, (99.90, 85.86) um; 99.9th percentile 9.50 mV
   M5 offset 0.3 um, pitch 5.4 um (twice the core M5 straps)
   VDD: worst drop 9.47 mV at u_lane_3.g_value[1].sram.macro, (355.35, 65.47) um; 99.9th percentile 3.72 mV
   VSS: worst drop 12.64 mV at u_lane_1.g_value[0].sram.macro, (71.12, 22.94) um; 99.9th percentile 3.72 mV
        every channel's worst cell terminal at most 6.59 mV (VSS, east channel)

Moving the strap phase, the first idea, does not work: an offset of 1.2 um
gives every channel two straps of each net, but with 10.8 um between a
net's straps a channel end can still lie about 10 um from its net's
nearest strap (VDD at 365.16 and 375.96 um leaves the east channel's east
end 9.8 um away), and the new VSS strap at 100.56 um, beside lane 1's
gradient column, does not feed the top row there, which becomes the worst
(14.42 mV). VDD falls by 16% and VSS rises by 5%: no gain.

Twice the core M5 straps (pitch 5.4 um for each net's pair) does: every
cell terminal's drop falls to at most 6.6 mV in this solver (99.9th
percentile 3.7 mV instead of 9.0), and the worst terminals become the
value SRAMs', whose drops do not change (12.61 and 12.64 mV for
``u_lane_1.g_value[0]`` in this solver; 7.3 mV at most in the sign-off's).
Scaled to the sign-off's reading, the cells would drop about 5 mV and the
block's worst would be the SRAM terminals' 7.3 mV, about 1.05%, leaving
the cluster grid about 0.95% of the 2% instead of 0.24%.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected worst drop
     - Cost
   * - Core M5 pitch halved to 5.4 um for each net's pair (``flow/pdn.tcl``)
     - About 1.05% (the SRAM terminals), cells about 0.7%; what-if above.
     - Twice the core M5 strap metal (8% of M5 over the core instead of
       4%) and twice the M2-to-M5 via stacks on the rails, which block M2
       to M4 tracks at each crossing; a new layout: the grade is rebuilt
       from its power grid stage (placement, tree, routing, closure,
       spares, proof, cycles, sign-off, hand-off views). The released
       revisions share the grid but are frozen.
   * - Straps added only in the four channels, along both macro edges
     - Between the two, close to the halved pitch in the channels; not
       tried (pdngen places straps by pitch, so it needs a grid of its own
       for each channel or straps drawn by the script).
     - Up to 16 more M5 straps of 84 um, some 6% of the channels' M5
       tracks; the same rebuild.
   * - No grid change: the SRAM clock buffers and the tree's leaves kept
       off the far ends of the two starved rails
     - The worst rail's moment back to about the 900m's, about 9.2 mV
       (1.3%); not tried.
     - A new placement and tree for the grade, with the SRAM clock pins'
       latency checked again; smallest gain.
   * - Core M5 offset moved (1.2 um)
     - No gain (what-if above).
     - --

The halved pitch is the start of a later job: it gains about 5 mV of the
14 mV budget, at the cost of M5 and via resources that the grade's
routing would have to absorb, which only a rebuild can show.
