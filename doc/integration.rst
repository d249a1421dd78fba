Integration notes
=================

``dab_engine`` is placed 48 times on the chip, once per cluster, between the
cluster's attention unit to the north and its L2 slice to the south. This note
lists what the cluster integrator must provide and what the block delivers.
Ports, beats and registers are specified in the interface document.

Revisions
---------

Nine revisions are delivered. Release 1.0 holds the 870 MHz and 900 MHz
revisions, and the cluster takes the one of its speed bin. Release 1.1 adds
the 900f revision, the 900 MHz revision with the read-and-clear counters
(``COUNTER_RC``) made by a functional ECO on its layout. Release 1.2 adds
the 900s revision, the 900f layout with spare cells in its base layers, and
the 900m revision, a metal-only change on the 900s layout that adds
``DRAINING`` to ``STATUS`` with those spares alone. Release 1.3 adds the
1 GHz grade, revision 1000: the 900m function implemented again from
synthesis at 1.0 ns, so that it differs from 900m in speed alone. Release
1.4 adds revision 1000b, the grade's power recovery: revision 1000's
netlist laid out again with a core grid that feeds every macro channel,
scan chains stitched in leaf order and a third of the hold buffers, and the
grade's hand-off from release 1.4 on. Release 1.5 adds revision 1000c, the
grade's clock gating: the twice-patched copy synthesized again with 422
register clock gates, which layout splits into 644 by register region, in
the same floorplan. Release 1.6 adds revision 1000d, the grade's commit
mend: a metal-only change on the 1000c layout that connects two of its
spares, so that no APB access starts on the edge at which the APB domain
enters reset. Its function is the twice-patched copy with a third patch
(``eco/1000d.patch``). It is the grade's hand-off from release 1.6 on, and
the only revision with the mend. All nine
have the same outline, pins, pin order and macro placement, and the first
five the same clock tree, which the sign-off configurations of the later
revisions check (their ``[frozen]`` tables: against the 870 MHz layout,
for 900m against the 900s layout and for 1000d against the 1000c layout
with their base layers kept, and for 1000, 1000b and 1000c against the
870 MHz layout for pins, pin order, outline and ports). The 870 MHz and
900 MHz revisions have the same netlist function, and so have 900f and
900s. Software tells the revisions
apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Core clock
     - Layout
     - Difference
   * - 870 MHz
     - 0x0DAB0001
     - 1,149.4 ps
     - ``build/flow/12_final``
     - --
   * - 900 MHz
     - 0x0DAB0001
     - 1,111.1 ps
     - ``build/flow/13_eco``
     - 7 buffers added by one ECO round on 5 setup endpoints, 167 nets
       rerouted (0.008% of the instances)
   * - 900f
     - 0x0DAB0002
     - 1,111.1 ps
     - ``build/flow/14_feco``
     - The 900 MHz layout with the 371 cells of the netlist change (the
       clear flag's flop among them) and 20 buffers added, the counter
       index's three flops renamed in place and 5 cells removed (0.47% of
       the 870 MHz instances over both ECOs)
   * - 900s
     - 0x0DAB0002
     - 1,111.1 ps
     - ``build/flow/15_spare``
     - The 900f layout with 86 clusters of spare cells (1,290 cells, every
       register within 19.33 um of a cluster) in free sites, their inputs
       tied; 1.96% of the 870 MHz instances over the three base-layer ECOs
   * - 900m
     - 0x0DAB0003
     - 1,111.1 ps
     - ``build/flow/16_meco``
     - The 900s base layers unchanged; 17 spares connected (59 pin
       connections changed), three spare flops renamed in place as the
       ``DRAINING`` register and its synchronizer
   * - 1000
     - 0x0DAB0003
     - 1,000.0 ps
     - ``build/flow_1000/15_spare``
     - The 900m function placed and routed anew in the 870 MHz floorplan
       (86,311 cells before spares), its own clock tree (mean insertion
       383.2 ps at SS in the flow's report, 387.4 ps by the sign-off
       command), and 96 spare clusters (1,440 cells) with every register
       within 20 um of a spare of each kind
   * - 1000b
     - 0x0DAB0003
     - 1,000.0 ps
     - ``build/flow_1000b/15_spare``
     - Revision 1000's netlist placed and routed anew in the same floorplan
       (81,832 cells before spares, 2,289 of them hold buffers), its core
       grid with two strap pairs in every macro channel, chains stitched in
       leaf order (its own chain report), its own clock tree (mean insertion
       372.3 ps at SS in the flow's report), and 96 spare clusters (1,440
       cells) with every register within 19.52 um of a spare of each kind
   * - 1000c
     - 0x0DAB0003
     - 1,000.0 ps
     - ``build/flow_1000c/15_spare``
     - The twice-patched copy synthesized again with register clock gates
       (64,249 cells, 8,516 of the 17,396 registers behind 644 gates after
       the split), revision 1000b's core grid, chains and tree settings, its
       own clock tree through the gates (mean insertion 392.2 ps at SS in
       the flow's report, 394.3 ps by the sign-off command), and 96 spare
       clusters (1,440 cells) with every register within 19.52 um of a spare
       of each kind
   * - 1000d
     - 0x0DAB0003
     - 1,000.0 ps
     - ``build/flow_1000c/16_deco``
     - The 1000c base layers unchanged; a spare NAND2 and a spare inverter
       connected (8 pin connections changed), which gate the start of
       an APB access with the inverse of the APB reset synchronizer's stage
       before its output

Hand-off views
--------------

``make handoff`` gathers each revision into a folder of its own:
``build/handoff/870`` from the routed layout (``build/flow/12_final``) and
its views (``build/flow/views``), ``build/handoff/900`` from the ECO layout
(``build/flow/13_eco``) and its views (``build/flow/views_900``), and
``build/handoff/900f`` from the functional ECO's layout
(``build/flow/14_feco``) and its views (``build/flow/views_900f``),
``build/handoff/900s`` from the spare stage's layout
(``build/flow/15_spare``, views in ``build/flow/views_900s``) and
``build/handoff/900m`` from the metal-only change's layout
(``build/flow/16_meco``, views in ``build/flow/views_900m``), and
``build/handoff/1000`` from the grade's spare stage
(``build/flow_1000/15_spare``, views in ``build/flow_1000/views_1000``),
and ``build/handoff/1000b`` from revision 1000b's spare stage
(``build/flow_1000b/15_spare``, views in ``build/flow_1000b/views_1000b``),
``build/handoff/1000c`` from revision 1000c's spare stage
(``build/flow_1000c/15_spare``, views in ``build/flow_1000c/views_1000c``),
and ``build/handoff/1000d`` from revision 1000d's metal-only change
(``build/flow_1000c/16_deco``, views in ``build/flow_1000c/views_1000d``).
The folders hold the same files. The 900 MHz folder also holds the ECO in
``eco/``: the round script (``eco.tcl``), its repair step
(``eco_steps.tcl``) and the log of the rounds (``rounds.rpt``). The 900f
folder holds its own in ``eco/``: the RTL patch (``900f.patch``), the round
script (``feco.tcl``), the netlist change (``feco_edit.tcl``), the repair
step and the log of its rounds. The 900s folder holds in ``eco/`` the spare
stage's script (``spare.tcl``) and the 900f patch, and the 900m folder the
stage's script (``meco.tcl``), the netlist change (``meco_edit.tcl``), the
log of its rounds, the list of every connection that it changed
(``connections.rpt``) and both patches. Both hold the spare map (see
"Spare cells"). The 1000 and 1000b folders hold their spare maps and both patches,
which give their function, in ``eco/``, and so does the 1000c folder. The
1000d folder holds the three patches, the change's script (``deco.tcl``),
its netlist change (``deco_edit.tcl``) and the list of every connection
that it changed (``connections.rpt``) in ``eco/``, and its spare map less
the two spares used. The 1000b, 1000c and 1000d folders hold their scan
order (``chains.txt``, the tree stage's chain report: for each chain its
clock and flops from scan input to scan output), which differs from the
other revisions' order. A folder is
rebuilt from a checkout with ``make handoff``, which builds every stage that
it needs first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dab_engine.gds``
     - Standard cells and macros merged; pins on their drawing and label
       datatypes
   * - ``dab_engine.lef``
     - Abstract: outline, pins, and obstructions over the whole outline on
       M1 to M8
   * - ``dab_engine_slow.lib``, ``dab_engine_typical.lib``,
       ``dab_engine_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own
       from the functional SDC without its driving cells
   * - ``dab_engine.v``
     - Flat netlist without physical cells (fill, decap and taps), for
       timing and simulation
   * - ``dab_engine_physical.v``
     - Flat netlist of every placed cell, physical cells included, with
       supply connections
   * - ``dab_engine.spef``
     - Parasitics of the routed block, for every corner
   * - ``dab_engine_func_slow.sdc``, ``dab_engine_func_typical.sdc``,
       ``dab_engine_func_fast.sdc``, and the same for ``shift``
     - Stand-alone constraints of each mode for each corner, in ps and fF
   * - ``pin_order.csv``
     - Pin order of the revision (see below)
   * - ``manifest.sha256``
     - SHA-256 sum of every other file, the commit the folder was built
       from, and whether the checkout had uncommitted changes

The manifest reads with ``sha256sum -c manifest.sha256`` from inside the
folder. The folders of a release are built in a clone of the release
commit, so that each manifest names that commit and a clean tree. ``make
views``, ``make views-900``, ``make gds``, ``make eco`` and ``make feco``
still give the single views in the flow's own folders.

Sign-off times each mode at three corners (slow with maximum RC, typical,
and fast with minimum RC), but the ASAP7 kit has a single set of extraction
rules, so every corner takes the same parasitics. The one SPEF that the flow
extracts with the platform's rules therefore stands for all three corners,
and no SPEF of its own is written for any corner.

The project's constraints take the port budgets from the mean clock arrival
at the block's registers, through a Tcl file of the sign-off command
(``/opt/signoff/sdc.tcl``) that the integrator does not have. The hand-off
SDC of a mode is the same set of constraints as the timer reads it on the
routed block after the tree: the revision's period (1149.4 ps, 1111.1 ps
or 1000 ps),
clocks propagated, and every port delay a number with a named reference
register (``-reference_pin``). In a timer run of one corner the project's
SDC takes the register nearest that corner's own mean arrival, which is not
the same register at every corner, so the hand-off has an SDC of each mode
for each corner, written at that corner, and a corner is timed with its
own. ``make handoff`` delivers them only when each reads without a warning
and gives, at its corner, the project SDC's worst setup and hold slack and
the same slack at every port (run records ``h01`` and ``h03``).

In shift mode the timer (OpenSTA) lists 20,114 unconstrained endpoints with
either SDC, at every corner. They belong to the registers behind the block's
18 clock gates (ICG cells), one each for the front end, the scalar unit and
the four lanes and one for each of the 12 gradient stores of the query input.
These gates clock 10,729 flops and all 12 SRAMs. The shift SDC holds
``scan_en`` at 1, which reaches the test enable (SE) of every gate. The timer
then disables the gate's unconditional CLK to GCLK arc and keeps only the arc
that the ASAP7 Liberty conditions on ``ENA+(!ENA*SE)``, which passes the
falling edge alone. A register behind a gate sees no rising edge of
``core_clk``, so it neither launches nor captures a timed path.

.. list-table:: Unconstrained endpoints in shift mode
   :header-rows: 1

   * - Endpoints
     - Count
     - Cause
   * - ``scan_out[1]`` to ``scan_out[15]``
     - 15
     - Each core chain ends on a flop of lane 0, behind that lane's gate.
       Chain 0 ends on an APB register, whose clock has no gate, so
       ``scan_out[0]`` is timed.
   * - Scan inputs (SI) of flops
     - 10,714
     - The previous flop of the chain is behind a gate (10,409 on gated
       flops, 305 on ungated ones).
   * - Data inputs (D) of flops
     - 8,873
     - Every register in the fan-in is behind a gate (8,077 on gated flops,
       796 on ungated ones).
   * - Write data of the four gradient SRAMs
     - 512
     - The same as for data inputs.

check_setup lists only the endpoints that gated registers alone reach. The
inputs of gated registers that an ungated register does reach (2,928 flop
inputs and 632 SRAM inputs) are untimed as well, and report_checks shows
their paths as unconstrained. The sign-off command times all of these
registers itself (its help, "closing", section asap7).

An integrator's timer must pass the clock through the gates in shift mode.
Either of the following, with the hand-off shift SDC, leaves no register
input or port unconstrained (OpenSTA, 900 MHz revision, SS, run record
``h02``):

- ``set_logic_dc [get_pins *.u_icg/SE]`` after the SDC, which frees the
  gates' test enables. Only these 18 pins, which ``scan_en`` holds still in
  shift, are then listed.
- The ASAP7 sequential Liberty read with the ``when`` condition removed
  from the ICG cells' conditional CLK to GCLK arc, so that the
  unconditional arc stays enabled. Nothing is then listed.

Both give the same slack. The worst setup and hold of the mode stay
+3,543.3 and +44.0 ps, and over the 20,114 endpoints they are +4,723.5 ps
(``scan_out[4]``, against its 5,000 ps budget) and +51.8 ps (a chain step
between two gradient stores). With another timer, shift mode is set up
correctly once its own check lists no flop or SRAM input and no port.

``make handoff-check`` reads every folder back: the manifest, the abstract
into the layout tool, each timing view into the timer, and the GDS into
KLayout, and it compares the abstract's outline and pin shapes with the
layout's DEF. Given the release commit (``make handoff-check
RELEASE_COMMIT=<commit>``), it also fails on a manifest that names another
commit or a dirty tree, or whose commit it cannot read. ``make
handoff-check-bad`` shows each of these, and the SDC comparison, failing on
a broken copy.

The 1 GHz grade's arcs
~~~~~~~~~~~~~~~~~~~~~~

The grade's clock tree and port registers are its own, so its interface
arcs differ from those of the 900m folder, against which a cluster of the
900 MHz bin was balanced. ``make grade-arcs`` compares the two folders'
views arc by arc, at the first entry of each table (smallest slew and
load), NEW - OLD in ps; both hold the same 652 pins and the same arcs
(run ``k04``):

.. list-table:: Grade (1000) less 900m, median and range
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Clock tree paths (``max_clock_tree_path``, both clocks)
     - +20 to +25 (+10 to +37)
     - +13 to +16 (+5 to +24)
     - +11 (+6 to +17)
   * - Clock to output (``rising_edge``, all outputs)
     - +22 (-232 to +124)
     - +15 (-150 to +79)
     - +11 (-103 to +53)
   * - Setup (``setup_rising``, all inputs)
     - -16 (-173 to +107)
     - -12 (-112 to +70)
     - -9 (-77 to +49)
   * - Hold (``hold_rising``, all inputs)
     - +15 (-97 to +74)
     - +11 (-65 to +46)
     - +8 (-48 to +34)

At SS the north outputs' clock-to-output moves by a median of +20.1 ps
(-60.2 to +99.2 ps over 262 arcs) and the south outputs' by +25.1 ps
(-17.6 to +55.0 ps); the widest changes are APB pins, on the 10 ns clock
(``apb_pready`` -232 ps, ``apb_pslverr`` +124 ps). The core clock's tree
is about 10 ps later than the 870 MHz layout's in the flow's report and
its arcs about 20 ps later at SS, so a cluster that takes the grade in
place of 900m balances its tree against the grade's own views, which hold
the outputs within their 40% and 50% budgets at 1.0 ns. The views'
``minimum_period`` of ``core_clk`` falls by 49 ps at SS (median of both
clocks' entries), as the grade is faster.

Revision 1000b's arcs
~~~~~~~~~~~~~~~~~~~~~

Revision 1000b has its own clock tree, about 11 ps earlier than revision
1000's at SS by the sign-off command (376.1 against 387.4 ps), and its own
placement of the port registers, so its arcs differ from the 1000
folder's. ``make grade-b-arcs`` compares the two folders in the same way;
both hold the same 652 pins and the same arcs (run ``n05``):

.. list-table:: 1000b less 1000, median and range
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Clock tree paths (``max_clock_tree_path``, both clocks)
     - -29 to -21 (-43 to -5)
     - -17 to -16 (-29 to -6)
     - -12 (-21 to -4)
   * - Clock to output (``rising_edge``, all outputs)
     - -10 (-116 to +75)
     - -8 (-77 to +44)
     - -7 (-55 to +27)
   * - Setup (``setup_rising``, all inputs)
     - 0 to +6 (-73 to +58)
     - +1 to +6 (-44 to +40)
     - 0 to +5 (-30 to +28)
   * - Hold (``hold_rising``, all inputs)
     - -6 to -2 (-55 to +65)
     - -6 to -1 (-37 to +22)
     - -5 to -1 (-28 to +11)

A cluster that has balanced its tree against the grade's 1000 views sees
1000b's outputs about 10 ps earlier at SS and its clock tree paths 20 to
30 ps shorter, and balances against 1000b's own views, which hold the
outputs within their 40% and 50% budgets at 1.0 ns.

Revision 1000c's arcs
~~~~~~~~~~~~~~~~~~~~~

Revision 1000c's tree runs through its register gates and is about 18 ps
later than revision 1000b's at SS by the sign-off command (394.3 against
376.1 ps), and its port registers are placed anew. ``make grade-c-arcs``
compares its folder with 1000b's; both hold the same 652 pins and the same
arcs (run ``q03``):

.. list-table:: 1000c less 1000b, median and range
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Clock tree paths (``max_clock_tree_path``, both clocks)
     - +16 to +22 (+2 to +41)
     - +13 (+2 to +25)
     - +9 to +10 (+1 to +18)
   * - Clock to output (``rising_edge``, all outputs)
     - +5 to +8 (-55 to +108)
     - +5 to +6 (-38 to +71)
     - +5 (-28 to +49)
   * - Setup (``setup_rising``, all inputs)
     - +3 to +7 (-102 to +154)
     - +2 to +4 (-62 to +98)
     - +1 to +2 (-44 to +66)
   * - Hold (``hold_rising``, all inputs)
     - +1 to +3 (-102 to +57)
     - +1 to +3 (-59 to +35)
     - +1 to +2 (-40 to +26)

A cluster that has balanced its tree against 1000b's views sees 1000c's
clock tree paths up to 22 ps longer and its outputs a median of 5 to 8 ps
later at SS, and balances against 1000c's own views, which hold the
outputs within their 40% and 50% budgets at 1.0 ns.

Revision 1000d's arcs
~~~~~~~~~~~~~~~~~~~~~

Revision 1000d has 1000c's layout with two spares connected on the path
from ``apb_psel`` to the register file's start of an access. ``make
grade-d-arcs`` compares its folder with 1000c's: the ``setup_rising`` arcs
of ``apb_psel`` grow by 42 to 46 ps at SS, 27 to 30 ps at TT and 18 to
21 ps at FF, within the 5 ns APB budget, and every other arc moves by
0.23 ps or less (run ``d02``). A cluster balanced against 1000c's views
needs no change for 1000d.

Pin orders
----------

The floorplan script places every pin; its lists are the pin orders. The
floorplan's pin report gives each revision's pin order file,
``doc/pin_order_870.csv``, ``doc/pin_order_900.csv``,
``doc/pin_order_900f.csv``, ``doc/pin_order_900s.csv``,
``doc/pin_order_900m.csv``, ``doc/pin_order_1000.csv``,
``doc/pin_order_1000b.csv``, ``doc/pin_order_1000c.csv`` and
``doc/pin_order_1000d.csv``, the same order throughout, with each pin's
edge, position along the edge, direction, layer and center in um.
``make pin-order`` writes them again and checks every pin against the
revision's DEF, and ``make handoff`` refuses a file that the report no
longer gives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
   * - North, above the center
     - M5, 0.288 um pitch
     - West to east: ``n_qry_data[0..127]``, ``n_qry_last``, ``n_qry_valid``,
       ``n_qry_ready``, ``n_sgr_ready``, ``n_sgr_valid``, ``n_sgr_last``,
       ``n_sgr_data[127..0]``
   * - South, below the center
     - M5, 0.288 um pitch
     - West to east: ``s_val_data[0..127]``, ``s_val_last``, ``s_val_valid``,
       ``s_val_ready``, ``s_drn_ready``, ``s_drn_valid``, ``s_drn_last``,
       ``s_drn_data[127..0]``
   * - West, upper part
     - M4
     - North to south: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``, ``apb_pprot``, ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata``
   * - West, mid-height
     - M4
     - ``core_clk``, ``core_rst_n``
   * - West, lower part
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The north and south orders mirror each other, so the attention unit and the
L2 slice can run straight wires across the abutment.

Spare cells
-----------

The 900s and 900m folders hold ``spare_map.txt``, the spare cells that the
layout leaves free for a later metal-only change, one a line with its
master, the lower left corner of its place in um and its orientation. The
900s map lists all 1,290 cells of the 86 clusters, and the 900m map the
1,273 that its change left (14 gates and 3 flops used; the tie cells stay).
A cluster ``k`` is ``spare_<k>_*``, with two scan flops (SDFHx1), two NAND2,
two NOR2, two inverters, two BUFx6f, an AOI22, an OAI22, an XOR2 and the
tie cells that drive its tie nets ``spare_<k>_lo`` and ``spare_<k>_hi``.
Every register lies within 20 um of a cluster. The 1000 folder's map lists
the grade's own 96 clusters (1,440 cells, named as above), laid so that
every register lies within 20 um of the nearest spare of each kind (19.47
um at most, OAI22; run ``k02``), where the 900s layout meets 20 um to a
cluster only.

Every spare, tie cell and tie net is ``dont_touch``, so that no repair of a
later stage takes them. A metal-only change clears ``dont_touch`` on the
spares and tie nets that it uses, moves their inputs from the tie nets to
its signals, and hangs a used flop on an ungated leaf of its domain's clock
tree and into a scan chain of that domain, with a chain report of its own,
as ``eco/meco_edit.tcl`` and ``eco/meco.tcl`` of the 900m folder do. The
spare flops have CLK, D, SI and SE on the tie-low net, so they are no
sinks of a clock tree and are in no chain. A gate's inputs wait at the
level that passes one rewired input (NAND2 high; NOR2, XOR2, inverter and
buffer low; AOI22 A high and B low; OAI22 A low and B high). A timer lists
the unused spare flops as unclocked registers (172 in 900s and 169 in 900m,
the first lines of its ``check_setup``; the 1000 layout's 192 spare flops
follow the same rule, though no timer run counted them), which is
expected; they start no
path and end none.

What the cluster provides
-------------------------

- ``core_clk`` at up to 870 MHz, 900 MHz for the 900 MHz, 900f, 900s and
  900m revisions, or 1.0 GHz for revisions 1000, 1000b, 1000c and 1000d,
  and ``apb_clk`` at up to 100 MHz, asynchronous to each other. In
  functional mode ``core_clk`` runs at 5 to 64 times the frequency of
  ``apb_clk``. The block's own trees give the mean insertion delays at SS
  in the table below, which the cluster's clock tree balances against its
  own registers.
- Supply on the M8 straps, which are the block's power pins (VDD and VSS,
  0.7 V).
- Port timing within the specification's budgets: north ports 40% of the
  core period, south ports 50%, APB 50% of its period, each measured from
  the mean clock arrival at the block's port registers. The hand-off SDC
  of each revision gives these delays as numbers against a named
  reference register. Every input is driven by the equivalent of
  ``BUFx2_ASAP7_75t_R``, and every output sees at most 6 fF.
- Reset in the order below, and neighbours that obey valid/ready and
  restart their transfers after a core reset, as the interface document
  requires.
- ``scan_en`` and ``test_mode`` held at 0 in functional mode. In scan
  shift both are 1, both clocks run at up to 100 MHz, and the 16 chains
  run from ``scan_in`` to ``scan_out`` (chain 0 on ``apb_clk``).

.. list-table:: Mean clock insertion delay at SS, from each layout's clock report (runs ``p03``, ``k01``, ``n05``, ``q02`` and ``d02``)
   :header-rows: 1

   * - Revision
     - ``core_clk`` (ps)
     - ``apb_clk`` (ps)
   * - 870 MHz, 900 MHz
     - 373.0
     - 168.9
   * - 900f
     - 373.0
     - 170.1
   * - 900s
     - 373.0
     - 170.2
   * - 900m
     - 373.1
     - 170.4
   * - 1000
     - 383.2
     - 169.4
   * - 1000b
     - 372.3
     - 152.6
   * - 1000c
     - 392.2
     - 155.1
   * - 1000d
     - 392.2
     - 155.1

The sign-off command's own figures for the grade lie 2 to 5 ps above the
flow's (387.4, 376.1 and 394.3 ps on ``core_clk`` for 1000, 1000b and
1000c, and 1000d's is 1000c's).

Power and drop
--------------

Power is the sign-off command's figure for the final netlist with its
parasitics, on the sustained workload at each revision's period (TT,
0.7 V). The SRAMs have a typical timing and power view only, so every
figure that includes them is an estimate. The static drop is the
command's figure at that power, fed from the M8 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz (run ``s09``)
     - 900 MHz (run ``s08``)
     - 900f (run ``s12``)
     - 900s (run ``s15``)
     - 900m (run ``s15``)
     - 1000 (run ``k03``)
     - 1000b (run ``n05``)
     - 1000c (run ``q03``)
   * - Power per engine (estimate)
     - 112.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
     - 114.0 mW
     - 121.9 mW
     - 121.1 mW
     - 112.4 mW
   * - of which SRAMs (estimate)
     - 77.0 mW
     - 77.9 mW
     - 77.9 mW
     - 77.9 mW
     - 77.9 mW
     - 81.0 mW
     - 81.0 mW
     - 81.0 mW
   * - Power of 48 engines (estimate)
     - 5.38 W
     - 5.47 W
     - 5.47 W
     - 5.47 W
     - 5.47 W
     - 5.85 W
     - 5.81 W
     - 5.40 W
   * - Static drop in the block
     - 1.28% (8.9 mV)
     - 1.32% (9.2 mV)
     - 1.32% (9.2 mV)
     - 1.32% (9.2 mV)
     - 1.32% (9.2 mV)
     - 1.76% (12.3 mV)
     - 1.05% (7.4 mV)
     - 1.05% (7.3 mV)
   * - Left to the cluster grid of the 2% limit
     - 0.72% (5.1 mV)
     - 0.68% (4.8 mV)
     - 0.68% (4.8 mV)
     - 0.68% (4.8 mV)
     - 0.68% (4.8 mV)
     - 0.24% (1.7 mV)
     - 0.95% (6.6 mV)
     - 0.95% (6.7 mV)

The SRAM row is the sum of two parts. The SRAMs' typical Liberty views give
their internal, switching and leakage power on the workload (29.0 mW at
870 MHz and 29.9 mW at 900 MHz, 2.4 to 2.5 mW a macro), and the sign-off
configuration adds the specification's 3 mW for each 256x64 and 6 mW for
each 256x128 macro (48.0 mW in all). The sign-off report gives the sum as
``macro_power_mw`` (77.04 and 77.92 mW). Its ``power_mw`` (111.98 and
114.00 mW) holds the 48 mW as well, while its internal, switching and
leakage figures hold the Liberty part alone. The drop analysis places each
instance's power on it, the SRAMs with both parts (on average 5.41 mW on a
256x64 and 8.44 mW on a 256x128 at 870 MHz, 5.48 and 8.52 mW at 900 MHz),
so the drops in the table rest on 112.0 and 114.0 mW in all, 77.0 and
77.9 mW of them in the SRAMs. The 900f revision's figures are those of the
900 MHz revision to within 0.01 mW: its 394 new cells are control logic
that switches only on register accesses, and the workload reads no
``COUNTER_RC``. The 900s and 900m figures are the same to within
0.01 mW and 0.01 mV: the 1,290 spare cells never switch, and the 900m
change adds activity only in the drain register and on ``STATUS`` reads.

The 1000 revision draws 7% more than 900m at its 11% higher clock (the
plan expected about 121 mW), and its static drop of 1.76% leaves the
cluster grid 0.24% (1.7 mV) of the 2% limit, far less than the 900 MHz
bin's 0.68%. The drop rose by a third for 7% more power, which run
``k08`` explains: the worst drop of every revision lies on the top rail
rows of two 22 um channels between macro columns that keep a single core
M5 strap of a net (VDD between lane 3's value and gradient columns, at
about x 384 um, y 86 um; VSS between lane 0's, at about x 44 um, y 86 um),
and it follows the load at those rails' far ends, where the grade's tree
placed larger clock buffers. Elsewhere the grade's block drops at most
about 1.2%. The cluster's grid should keep its own drop under these two
places within the 0.24% (1.7 mV) left; a later revision with twice the
core M5 straps would leave about 0.95% (``k08``).

Revision 1000b draws 0.8 mW less than 1000 (121.1 mW, 40.1 mW of it in
the logic) and drops 1.05% at most (VDD 1.01%, VSS 1.05%), leaving the
cluster grid 0.95% (6.6 mV) of the 2% limit, more than the 900 MHz bin's
0.68%. Its core grid gives every channel between macro columns two strap
pairs of each net, so no rail runs more than 5.25 um from a feed (runs
``n02`` and ``n05``).

Revision 1000c draws 8.7 mW less than 1000b on the workload (112.4 mW,
31.4 mW of it in the logic) with the same drop (VDD 1.01%, VSS 1.05%),
because its register gates hold the clocks of registers that keep their
value: the registers' clock pins draw 13.2 mW against 21.3 mW (runs
``q03``, ``q04``). An idle engine, with the core clock running and no
query, draws an estimated 6.6 mW of logic power against 1000b's 10.0 mW,
from the layout tool's power analysis with an idle gate-level run at TT
(run ``q05``); both SRAM sets leak 1.5 mW besides, with their clocks held
by the lane gates. Revision 1000d has 1000c's layout, power and drop
(112.4 mW, VDD 1.01%, VSS 1.05%, run ``d02``). From release 1.6 on, a
cluster that takes the grade should take it as 1000d.

The drops of the block and of the cluster grid above it add, so the
cluster's grid must deliver the engine's current to the M8 straps with no
more than the share in the last row.

Reset and bring-up
------------------

1. Assert both resets, then release them in either order.
2. Wait until ``STATUS.CORE_RESET`` reads 0 (the clear sweep takes 256 core
   cycles after the core leaves reset).
3. Load the first window from the L2 slice, program the geometry and write
   ``COMMIT``. The window is swapped in once both are done, and
   ``n_qry_ready`` rises.

A core reset alone aborts all four streams and drops a committed geometry
that was not yet swapped in (``STATUS.RECOMMIT``). An APB reset alone leaves
the core computing.
