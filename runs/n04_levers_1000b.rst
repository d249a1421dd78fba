n04: the levers of revision 1000b, apart and together
======================================================

Revision 1000b lays out revision 1000's synthesized netlist again in the
same outline, macro columns and pins, with the levers that the breakdown of
run ``n01`` pointed to. Each lever is a setting of the stages, named in
``LEVERS`` (``scripts/grade_settings.mk``), and unset for every released
revision. Every lever was built on its own in a folder of its own
(``make GRADE=1000b FLOW=build/lever_NAME LEVERS=NAME final``), all of them
together in ``build/flow_1000b``, and each build's routed layout
(``12_final``, before ECO rounds and spares) was given to the sign-off
command's power check (``--only power``, with ``--only power,ir`` for the
grid), on the workload at TT. Logic power is ``power_mw`` less
``macro_power_mw`` of the same run.

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Lever
     - Setting
     - Reason
   * - grid
     - ``CORE_GRID=channels``: two VDD/VSS pairs of M5 straps a quarter of
       the channel in from each halo edge (run ``n02``)
     - No channel rail more than 5.25 um from a strap of its net
   * - chains
     - ``SCAN_RESTITCH=1``: chains stitched again in the tree stage, in leaf
       and place order (run ``n03``)
     - 3,750 of revision 1000's hold buffers sat on shift links between
       leaves
   * - hold
     - Flow hold margin 10 ps (from 15), the kit's delay buffers HB3 and HB4
       allowed to hold repair (``HOLD_BUFFERS``), ECO rounds padding only
       where the sign-off puts an end under 2 ps
     - The endpoint comparison of run ``n01`` (9.5 ps keeps every
       functional end at +2 ps); 1,017 of 1000b's hold buffers pad input
       ports, whose minimum input delay is 0 against a tree of about
       207 ps at FF, about 190 ps each, which BUFx2 at 14 ps a stage turns
       into long chains
   * - clock
     - A fixed slew aim of 50 ps for the leaves (``CLOCK_SLEW_PS``), the
       SRAM clock buffers BUFx12 for their 25 fF clock pins
       (``CLOCK_SRAM_BUFFER``)
     - The tree builder's own aim follows the period (33.1 ps at 1.0 ns,
       37.5 ps at 1.1494 ns)
   * - setup
     - Flow setup margin 2 ps (from 12)
     - The sign-off read about 8 ps above the flow's own setup slack on the
       grade; the target is +10 ps at sign-off

Results
-------

Figures at ``12_final`` of each build; hold buffers are ``hold*`` instances,
setup and hold the flow's own at SS and FF.

.. list-table::
   :header-rows: 1

   * - Build
     - Logic (mW)
     - Clock
     - Registers
     - Combinational
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - 1000
     - 40.93
     - 8.49
     - 21.26
     - 11.18
     - 6,786
     - +32.6
     - +17.2
     - 86,311
   * - grid
     - 41.27
     - 8.50
     - 21.35
     - 11.42
     - 6,788
     - +57.3
     - +17.2
     - 86,307
   * - chains
     - 40.87
     - 8.48
     - 21.38
     - 11.01
     - 3,643
     - +37.9
     - +16.1
     - 83,139
   * - hold
     - 40.55
     - 8.48
     - 21.32
     - 10.75
     - 5,119
     - +38.3
     - +15.6
     - 84,595
   * - clock
     - 40.95
     - 8.16
     - 21.54
     - 11.24
     - 7,186
     - +31.8
     - +16.0
     - 86,835
   * - setup
     - 40.86
     - 8.48
     - 21.34
     - 11.04
     - 6,757
     - +32.4
     - +16.9
     - 86,212
   * - grid, chains, hold, clock
     - 40.24
     - 8.14
     - 21.31
     - 10.80
     - 2,301
     - +26.6
     - +17.0
     - 81,814
   * - all five (1000b)
     - 40.12
     - 8.12
     - 21.33
     - 10.68
     - 2,289
     - +30.4
     - +17.0
     - 81,832

The grid alone gives a static drop of 1.05% (VDD 7.22 mV, VSS 7.36 mV)
against revision 1000's 1.76% (12.32 mV, 11.15 mV), with the router's
global routes over their adjusted capacity on 3 gcell edges in both, every
one with free tracks. The power of a single lever moves by up to 0.35 mW
where the lever has no power intent (the grid, +0.34 mW): each build is a
new placement and repair, so a lever's own power figure is read against
that spread. The hold buffers are not: chains and the hold lever each take
out about 1,700 to 3,100 buffers, and together 4,497.

Power target
------------

The target is 38.88 mW of logic power (95% of revision 1000's 40.93 mW).
Three attempts were made, each on the full set of levers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Logic (mW)
   * - 1
     - The four levers of the plan (grid, chains, hold, clock)
     - 40.24
   * - 2
     - Attempt 1 with the setup margin at 2 ps (revision 1000b)
     - 40.12
   * - 3
     - Attempt 2 with global placement at a target density of 0.75 (from
       0.62) for shorter wires (run in ``build/dens_try`` with a copy of
       the placement script, not a setting)
     - 39.84

The target density has since become the placement stage's setting
``PLACE_DENSITY`` (0.62 when unset). Attempt 3 was rebuilt from committed
files with it (``make GRADE=1000b FLOW=build/dens_075 PLACE_DENSITY=0.75
final``, then ``--only power`` on its ``12_final``), and gave 120.83 mW, of
which 39.84 mW in the logic, the figure of the copy above.

Recovery by sizing was tried as well, on revision 1000b's tree stage and
on revision 1000: the repair's power recovery at global route
(``repair_timing -recover_power 100`` at the setup margin, thresholds
kept) changed no cell and was taken back as saving no area, and the
routed repair's recovery round changed nothing.

The target is missed by 1.24 mW at the revision's 40.12 mW (attempt 3's
0.28 mW more is within the spread above, so the placement density was not
taken into the revision). What limits it is in the breakdown (run
``n01``): 28.2 of the 40.9 mW are the clock tree (8.5 mW) and the
registers' clock pins (19.7 mW), which a layout moves only through the
leaves' slew; a slower slew saves in the tree and costs in the registers
(the clock lever: -0.33 mW in the tree, +0.28 mW in the registers). The
hold buffers, the lever the plan expected most from, draw 0.99 mW in all,
so halving them gives about 0.4 mW. The largest remaining source is the
8,960 registers of units that are idle for most of the workload (the
front end, scalar, drain, query input, sample output, window control,
synchronizers and the register file), whose clock pins draw 8.0 mW with
0.10 mW of data switching. Gating their clocks is an RTL and synthesis
change, which a layout revision of the same netlist cannot make.

The clock lever
---------------

Three tree builds on revision 1000's placement, compared by the layout
tool's power at TT on the placed tree (``clock`` group, default activity):

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves
     - Mean insertion at SS (ps)
     - Clock group (mW)
   * - Builder's own aim (33.1 ps), revision 1000
     - 663
     - 393.8
     - 10.1
   * - Fixed aim 37.5 ps
     - 819
     - 422.5
     - 10.7
   * - Fixed aim 50 ps (taken)
     - 701
     - 384.5
     - 9.8
   * - Leaf cell BUFx6f, builder's aim
     - 1,281
     - 404.6
     - 11.7
   * - Leaf cell BUFx6f, aim 45 ps
     - 1,090
     - 389.4
     - 10.7

A fixed aim changes how the builder clusters the sinks as well as the leaf
size: at 37.5 ps it built more leaves and went over the 400 ps bar, and a
BUFx6f leaf cell needed far more leaves. The 50 ps aim is the one build
that saves in the tree and keeps every bar; at sign-off it gives -0.33 mW
in the tree and +0.28 mW in the registers, so it is kept for the bars'
room and not for power.

Released stages
---------------

With every setting unset, the stage scripts of this release rebuilt the 28
stage DEFs of the released revisions byte for byte (``make -j2 final eco
feco spare meco grade`` on the built folders after the scripts changed, 30
minutes, every ``dab_engine.def`` compared with ``sha256sum``).

Not checked
-----------

The lever builds carry no ECO rounds and no spares; their power is that of
the routed layout. The clock lever's trees were compared by the layout
tool's power at default activity, the levers themselves by the sign-off's.
Placement density 0.75 was built once, from a copy of the placement script.
