dab_engine plan
===============

``dab_engine`` computes the backward pass of multi-scale deformable attention
for one 32-channel head, over a resident value window of up to 128 pixels on
four feature levels. It is one flat block in ASAP7 with 12 SRAM macros. The
core clock runs at 870 MHz (1.1494 ns) in the first revision and at 900 MHz
(1.1111 ns) in the second, which is a timing ECO on the frozen layout of the
first. The ports, beat formats and registers are in the interface document.

Data flow
---------

Each sample passes the front end, four lanes and the scalar unit. The front
end turns the location into four corners, their bilinear weights and bank
addresses. Corner k lands in the lane whose bank matches its pixel parity, so
the four corners of a sample always fall in four different lanes. Each lane
reads its corner's 32 value channels, forms the dot sum with the output
gradient, and adds coefficient times output gradient into its gradient bank.
The scalar unit combines the four dot sums into the three sample gradients.

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Function
   * - ``dab_query_in``
     - 1
     - Query stream intake, parser, three output-gradient buffers, sample queue, output-gradient broadcast
   * - ``dab_front_end``
     - 1
     - Location to corners, weights, coefficients, flags and lane commands; issues one sample per slot
   * - ``dab_lane``
     - 4
     - One bank parity: ``dab_gather``, ``dab_dot``, ``dab_scatter`` and the lane's three macros
   * - ``dab_scalar``
     - 1
     - Attention-weight and location gradients from the four dot sums
   * - ``dab_sample_out``
     - 1
     - Result buffer and north output register
   * - ``dab_value_load``
     - 1
     - Value load intake, beat count, writes to the shadow buffer
   * - ``dab_drain``
     - 1
     - Drain reads in bank order, drain buffer and south output register
   * - ``dab_window_ctl``
     - 1
     - Clear sweep, swap, window end and drain sequencing
   * - ``dab_regs``
     - 1
     - APB4 register file and the APB sides of both handshakes
   * - ``dab_cfg_sync``, ``dab_cnt_sync``
     - 1 each
     - Core sides of the commit and counter handshakes
   * - ``dab_sram_value``, ``dab_sram_grad``
     - 8, 4
     - Macro wrappers
   * - ``dab_clock_gate``, ``dab_sync``, ``dab_reset_sync``
     - --
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers

Slots
-----

The lanes run in lockstep. A sample occupies all four lanes for one slot of
32 / ``CHANNELS_PER_CYCLE`` cycles (16 at 2). Slots start on even cycles of a
free-running phase bit. A flagged sample (invalid or out of window) still
takes a slot, with every lane disabled, so that results leave in sample order.

In slot cycle i the output-gradient broadcast carries channels
``CHANNELS_PER_CYCLE * i`` onwards. A lane reads value word w at slot cycle
2w (CPC 2) and gradient word w at an even cycle, and writes the gradient word
five cycles after its read. Two scatter accesses of one lane to one word are
therefore at least 16 cycles apart, so no read meets a write in flight. An
assertion in each scatter unit checks this.

The front end starts a slot when the previous slot ends, a prepared sample
waits, the window is active, and the sample output buffer has a free entry for
the result.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest, ties to even,
with the following rules. The reference model applies exactly the same ones,
and its results are bit-exact with the RTL.

- A subnormal operand is read as zero of the same sign. BF16 becomes FP32 by
  appending 16 zero bits.
- The exact result is rounded to 24 significant bits with an unbounded
  exponent. A rounded result below 2^-126 in magnitude becomes zero with the
  sign of the result. One of 2^128 or more becomes infinity.
- An exact zero sum is +0, except that (-0) + (-0) is -0. a - b is a + (-b).
- Any NaN operand, infinity minus infinity, and zero times infinity give the
  canonical NaN 0x7FC00000.

For a sample of level l with map width W and height H, location
(``loc_x``, ``loc_y``) and attention weight A (written ``mul``, ``add``,
``sub`` for the rounded operations):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - x
     - ``sub(mul(loc_x, W), 0.5)``; y alike with H
   * - x0
     - floor(x), clamped to -2 .. 16,384; an infinite x clamps
   * - lx
     - ``sub(x, floor(x))``, rounded like every other operation (exact for
       x >= 0, and for x < 0 it can round up to 1.0); 0 when x is infinite
   * - hx
     - ``sub(1.0, lx)``; ly, hy alike
   * - corner k = (dy, dx)
     - pixel (x0 + dx, y0 + dy), on the map when 0 <= X < W and 0 <= Y < H
   * - w_00, w_01, w_10, w_11
     - ``mul(hy, hx)``, ``mul(hy, lx)``, ``mul(ly, hx)``, ``mul(ly, lx)``
   * - c_k
     - ``mul(A, w_k)``
   * - p_i (dot, i = 0 .. 15)
     - ``add(mul(g_2i, v_2i), mul(g_2i+1, v_2i+1))``
   * - S_j (j = 0 .. 3)
     - ``add(add(add(p_j, p_j+4), p_j+8), p_j+12)``; the first term is taken as it is, not added to zero
   * - D_k
     - ``add(add(S_0, S_1), add(S_2, S_3))``; +0 for a corner off the map
   * - attention-weight gradient
     - ``add(add(mul(w_00, D_00), mul(w_01, D_01)), add(mul(w_10, D_10), mul(w_11, D_11)))``
   * - x gradient
     - ``mul(mul(A, W), add(mul(hy, sub(D_01, D_00)), mul(ly, sub(D_11, D_10))))``
   * - y gradient
     - ``mul(mul(A, H), add(mul(hx, sub(D_10, D_00)), mul(lx, sub(D_11, D_01))))``
   * - gradient word update, channel c of corner k
     - ``G = add(G, mul(c_k, g_c))``

A sample whose ``loc_x`` or ``loc_y`` is NaN or infinite is invalid. A sample
with a corner on the map and outside the window is out of window. Both return
+0 for all three gradients and write nothing. Otherwise a corner off the map
reads as zero (D_k = +0) and is not written. Within a gradient word, sample
contributions are added in sample order.

Internal interfaces
-------------------

These are the boundaries between the front end, the lanes and the scalar unit
on one side and the stream, window and register logic on the other.
``CPC`` stands for ``CHANNELS_PER_CYCLE``. All signals are in the core domain
and every valid is reset; data is not.

.. list-table:: ``dab_query_in`` to ``dab_front_end``: samples
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``smp_valid``, ``smp_ready``
     - 1, 1
     - Handshake
   * - ``smp_window_end``
     - 1
     - A window-end token; the other fields are don't care
   * - ``smp_loc_x``, ``smp_loc_y``
     - 32, 32
     - FP32 location
   * - ``smp_weight``
     - 16
     - BF16 attention weight
   * - ``smp_level``
     - 2
     - Level
   * - ``smp_buffer``
     - 2
     - Output-gradient buffer of the query (0 to 2)
   * - ``smp_tag``, ``smp_index``, ``smp_last``
     - 16, 4, 1
     - Query tag, sample index, last sample of the query

.. list-table:: ``dab_front_end`` to lanes (the same to all four, each lane picks its own fields)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cmd_valid``
     - 1
     - Slot start, one cycle, on an even cycle
   * - ``cmd_window_end``
     - 1
     - With ``cmd_valid``: no sample; the lanes answer ``lane_retired`` once every earlier write has retired
   * - ``cmd_enable``
     - 4
     - Per lane: gather and scatter this corner
   * - ``cmd_pixel``
     - 4 x 5
     - Per lane: pixel index in the bank
   * - ``cmd_coef``
     - 4 x 32
     - Per lane: coefficient c_k, FP32
   * - ``bcast_valid``
     - 1
     - Output-gradient channels present, from ``dab_query_in``
   * - ``bcast_data``
     - 16 CPC
     - Channels CPC i to CPC i + CPC - 1 in slot cycle i, BF16

The front end asks ``dab_query_in`` for the broadcast with ``issue_valid``,
``issue_buffer`` (2) and ``issue_release`` (the query's last sample, which
frees the buffer after the slot). ``bcast_valid`` starts in the cycle after
``issue_valid``, and the front end raises ``cmd_valid`` in that same cycle, so
command and channels leave the center aligned. The top inserts the same
number of register stages (``LANE_STAGES``) on every lane's inputs and
outputs, so the lanes stay in lockstep.

.. list-table:: Lane ports besides the command
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``active_buffer``
     - in
     - 1
     - Value buffer that gathers read
   * - ``load_valid``, ``load_buffer``, ``load_addr``, ``load_data``
     - in
     - 1, 1, 8, 64
     - Value write into the shadow buffer
   * - ``drain_valid``, ``drain_addr``
     - in
     - 1, 8
     - Drain read of a gradient word; the lane writes +0 there one cycle later
   * - ``drain_data_valid``, ``drain_data``
     - out
     - 1, 128
     - Drained word, a fixed number of cycles after ``drain_valid``
   * - ``clear_valid``, ``clear_addr``
     - in
     - 1, 8
     - Clear-sweep write of +0
   * - ``dot_valid``, ``dot_sum``
     - out
     - 1, 32
     - D of the lane's corner, once per sample slot (+0 when disabled)
   * - ``lane_retired``
     - out
     - 1
     - Answer to a window-end command
   * - ``lane_active``
     - in
     - 1
     - Clock-gate enable request from the window logic (reset, sweep, drain, load)

.. list-table:: ``dab_front_end`` to ``dab_scalar`` and the scalar result
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``side_*``
     - --
     - Per issued sample, in order: w_00 .. w_11, hx, lx, hy, ly, ``mul(A, W)``, ``mul(A, H)``, x0 and y0 parity, flags, tag, index, last
   * - ``res_valid``
     - 1
     - Result to ``dab_sample_out``
   * - ``res_data``, ``res_last``
     - 128, 1
     - The sample gradient beat as it leaves the engine
   * - ``issue_valid``
     - 1
     - From the front end, one per sample (not for a window end): ``dab_sample_out`` counts it against its free entries
   * - ``issue_allow``
     - 1
     - To the front end: the window is active and the result buffer has room

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup and hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 1.1494 ns (1.1111 ns after the ECO)
     - 10 ns
     - 35 ps, 8 ps
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps

The two clocks are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` are 0, in ``shift`` mode both are 1. Timing is signed off at SS
(0.63 V, 100 C) for setup and hold and at FF for hold, with 5% on-chip
variation on cells and nets and 10% on the SRAM macros, whose only timing view
is typical.

Only two kinds of signal cross between the domains. Configuration crosses
from APB to core, and counter snapshots from core to APB, over four-phase
request and acknowledge handshakes whose request and acknowledge pass
two-flop synchronizers. Within the clock ratio below, the data of each is held
stable by the protocol while the request is high, so it crosses as qualified
data. The core's reset and sweep state crosses to the APB domain through one
more synchronizer.

In functional mode ``core_clk`` must run at 5 to 64 times the frequency of
``apb_clk`` (8.7 to 10 times at the rated clocks). The lower bound comes from
APB resets. The core side of a commit or counter handshake follows a change
of its request within four core cycles, one of them for a metastable first
stage, and at 5 times that is less than one APB cycle. So the core copies a
commit's geometry before an APB reset can clear it, and the acknowledge of a
handshake that an APB reset cut has fallen before the first access after the
reset. The upper bound comes from core resets. The core's reset and clear
sweep lasts at least 258 core cycles, which at 64 times spans four APB
cycles, so the APB side's two-flop synchronizer of ``CORE_RESET`` sees it.
Outside the ratio the handshakes can lose a commit's geometry, return one
counter's snapshot for another, or leave ``SLOT_FULL`` at 1 until an APB
reset.

Each reset pin passes a two-flop synchronizer whose flops assert
asynchronously, and then two plain flops, so the domain's reset is asserted
and released on its own clock and every reset path is timed. The
synchronizer's flops are the only ones with an asynchronous reset and are not
scanned. In ``test_mode`` the synchronizer is bypassed. Every other flop
resets synchronously, so every flop has a scan equivalent.

Clock gates (``ICGx1``, test enable from ``scan_en``) stop each lane, the
front end, the scalar unit and the query intake buffers when idle. Each
gate's enable is also asserted while its domain is in reset and during the
clear sweep, because the flops behind it reset synchronously and need clock
edges to do so.

Full scan has 16 chains. Chain 0 holds the APB-clock flops, chains 1 to 15
the core-clock flops, balanced in length and stitched in placement order
after global placement. ASAP7's scan flop has only an inverted output, so
the data inverts at each element of a chain. No chain ends on a synchronizer's
first stage.

The design is one flat level. There is no hierarchy of hardened blocks, so
flat timing across levels does not apply.

Clock trees
-----------

The core clock enters at mid-height on the west edge. A trunk of fixed
buffers, whose wires have twice the width and spacing on the clock layers
(M4 to M7), runs along the center line to a
hub between the lane channels, where one buffer for each side drives the lane
clock gates of that side and a third drives the center. Each lane gate sits in
its lane's channel, so that mirrored lanes are reached alike. The tree builder
balances the trees below the gates against each other. The SRAMs are taken
off the clock before the tree is built and then hung on the register tree,
each through a buffer of its own beside its clock pin, so that every SRAM is
clocked with the registers around it. The APB clock has a tree of its own
over the register file.

The SDC refers every port delay to the registers' mean clock arrival
(``at_mean_arrival``), so the insertion delay cancels on a port path, apart
from the port register's offset from the mean and the OCV on the tree. A
south output leaves its register next to the pin with 540 ps at 870 MHz
(520 ps at 900 MHz, 465 ps at 1 GHz) for that offset, the register's
clock-to-output delay (about 85 ps for SDFHx1 at SS), its pin wire and one
gate, and a north output with 100 ps more. The 400 ps bar on the mean
insertion delay is therefore not a port budget. It bounds the interface
arcs of the hand-off timing views, against which the cluster balances its
own tree, and every revision keeps its tree near the 870 MHz layout's
373 ps. Skew is held to 5% of the period (and never under 30 ps), the same
bar that sign-off applies to the port registers.

.. list-table:: Clock tree budgets
   :header-rows: 1

   * - Item
     - Budget
     - ``core_clk``, run ``p03``
     - ``apb_clk``, run ``p03``
   * - Mean insertion delay at SS
     - 400 ps
     - 373.0 ps
     - 168.9 ps
   * - Skew over all registers, SS and FF
     - 5% of the period (57.5 ps, 55.6 ps at 900 MHz; 500 ps for ``apb_clk``)
     - 22.6 ps, 21.3 ps
     - 3.3 ps, 4.2 ps
   * - Port registers off the mean, SS and FF
     - the same
     - 6.1 ps, 8.0 ps
     - 1.7 ps, 2.5 ps
   * - SRAM clock pins off the registers' mean
     - the same
     - within 12.2 ps
     - --

``scripts/check_clock.py`` holds the flow's clock report to these budgets.

Size
----

The first plan estimated about 52,000 placed cells from 8,500 um2 of cell
area. The design is larger. Synthesis of the frozen RTL at
``CHANNELS_PER_CYCLE`` 1 gives 72,791 cells (81,422 at 2, run ``p01``, so 1
stays the setting), and 86,228 cells are placed in the 870 MHz layout (run
``p03``). The corrected plan is therefore about 72,800 synthesized and about
86,200 placed cells, with the specification's ceiling of 104,000 unchanged.
The table comes from the frozen RTL synthesized with its units kept whole
(``make size-report``). The flat netlist that the flow takes is 4% smaller,
because synthesis optimizes across the units' borders.

.. include:: unit_size.rst

The estimate and the design differ in three places.

- The floating-point units are larger than estimated. The front end and
  the scalar unit hold 19,090 cells between them, mostly their two-stage
  FP32 multipliers and adders with operand selection, and the four lanes'
  dot units and scatter adders another 32,636.
- Registers are 17,392 of the synthesized cells (24%) and 47% of the cell
  area (5,073 um2 before the scan swap). The query store, the lane
  pipeline stages and the drain hold their data in flops, and every flop
  becomes a scan flop after the floorplan.
- Layout adds 13,437 cells to the synthesized netlist. Hold repair adds
  6,876 buffers with the flow's 15 ps margin, the clock trees 732
  buffers and the port buffers 623. Timing and slew repair adds a net
  5,200 cells.

Neither count is padded or cut to meet the estimate. The README lists the
placed cells against the corrected plan, with the original estimate beside
it.

Floorplan
---------

The die is a strip of aspect 3.5 with its long edges north and south, between
the attention unit and the L2 slice. Its outline was sized once, at RTL
freeze, for a starting utilization of 52%: the synthesized standard-cell area
of the frozen netlist, every flop counted as its scan twin, plus the macro
area (11,236 um2), over the core area. The core is inset 2.16 um from the die
edge, a common multiple of the row height and the M4 pitch, so that macro pins
land on tracks. The flow settings hold the die size and the inset as numbers,
and the floorplan script places into that outline. It stops when a core side
is not a whole number of sites or rows, and it reports the starting
utilization that the netlist it reads gives, so a later synthesis result
moves the utilization and not the outline.

From west to east the strip holds the register file, lanes 0 and 1, the
center, and lanes 2 and 3. A lane is a column of its two value macros
(mirrored, pins facing east), a channel for its logic, and a column of its
gradient macro (unrotated, pins facing west). The columns are 84 um tall and
flush with the south core edge, and neighbouring lanes stand back to back.
The channel, the register file's column and the center are sized for the
same cell density, the lanes counting the rows above their macros. Global
placement holds each lane's logic and the register file inside their columns,
and the fences are removed before detailed placement so that clock, port and
repair buffers can go anywhere.

.. list-table:: Floorplan of the frozen netlist (CPC 1, run ``p03``)
   :header-rows: 1

   * - Item
     - Value
   * - Cell area with scan twins, macro area
     - 11,977.8 um2, 11,235.8 um2
   * - Core, die
     - 400.356 by 111.510 um, 404.676 by 115.830 um
   * - Rows above the macro columns
     - 27.5 um
   * - Lane width
     - 55.5 um (two 16.72 um columns and a 22.1 um channel)
   * - Center width
     - 173.2 um

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North, above the center
     - ``n_qry_*``, ``n_sgr_*``
     - 262
   * - South, below the center
     - ``s_val_*``, ``s_drn_*``
     - 262
   * - West
     - ``apb_*``, clocks, resets, ``scan_*``, ``test_mode``
     - 126

North and south pins are on M5 at a pitch of 0.288 um, with the handshakes
innermost, so each edge needs 75.2 um of the center. West pins are on M4:
APB at the top, ``core_clk`` and ``core_rst_n`` at mid-height, where the clock
trunk starts, and the test pins below.

Broadcasts to the lanes (the output-gradient channels and the lane commands)
and the lanes' results pass ``LANE_STAGES`` (2) register stages, equal for
every lane so that the lanes stay in lockstep. The farthest lane is about
200 um from the center. A repeater goes in where a wire's own delay reaches a
buffer's, about 130 um on M4 and M5 at SS, which is the optimum given in
the review of interconnect optimization techniques, section 3 (Repeater
Insertion).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018, rows
     - Cell rails
   * - M5
     - vertical
     - 0.216 at 10.8
     - Core straps
   * - M5 over macros
     - vertical
     - 0.216 at 5.4
     - Macro straps over the macros' M4 rails
   * - M6
     - horizontal
     - 0.288 at 10.8
     - Core straps
   * - M7
     - vertical
     - 0.544 at 10.8
     - Core straps
   * - M8
     - horizontal
     - 1.6 at 10.8
     - Supply pins, fed by the cluster's grid

The static drop budget is 2% of 0.7 V, 14 mV per rail. The grid was sized for
4 uA/um2 of logic current (twice the estimate from the placed design at 20%
activity) and 6.1 uA/um2 over the macros (3 mW per value macro, 6 mW per
gradient macro). Summed level by level (rails 0.9 mV, vias from M2 to M5
0.6 mV, M5 1.3 mV, M6 0.8 mV, M7 0.5 mV, upper vias 2.4 mV) that gives about
6.5 mV, under half the budget. The placed design of run ``p01`` read 7.5 mV on
VDD and 8.1 mV on VSS (1.1% and 1.2%) at 87.8 mW in the flow's own estimate;
the sign-off figure comes from the workload's activity after routing. Vias
between M6 and M8 use a cut pitch of 0.34 um by 0.08 um, which keeps the
deck's via spacing.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - 870 MHz
     - 900 MHz
   * - Period
     - 1,149.4 ps
     - 1,111.1 ps
   * - Setup uncertainty
     - 35 ps
     - 35 ps
   * - North port delay (40%)
     - 459.8 ps
     - 444.4 ps
   * - South port delay (50%)
     - 574.7 ps
     - 555.6 ps
   * - Left for logic, register to register (5% OCV, flop overhead about 80 ps)
     - about 975 ps
     - about 940 ps

Every data and valid port is registered next to its pin, so a north port path
has 655 ps and a south one 540 ps at 870 MHz for its pin wire and one gate.
The 900 MHz step removes 38 ps from every path, so the 870 MHz flow repairs
setup with a 20 ps margin, and SLVT is held to 20% of cells there, leaving
the ECO room under the 25% limit.

Timing ECO
----------

The 900 MHz revision is made by ECO rounds on the routed 870 MHz database
(``flow/eco.tcl``, ``make eco``), whose RTL and scripts stay as they are.
Each round reads the layout before it at 1,111.1 ps, locks every placed
cell, repairs setup and hold on extracted wires with the margins below,
routes the changed nets again, fills, and fails on any router DRC
violation. The sign-off command's slack check then times the round's
layout, and the rounds stop as soon as it passes, after three at most.
Every round is logged in ``rounds.rpt`` of the ECO stage. A round may
resize, change threshold and add buffers, but it rebuilds no logic, moves
no placed cell and leaves the clock tree alone. It pads no hold endpoint
that meets the margin. The specification allows the rounds 4% of the
870 MHz instances in all (3,449 of 86,228), which the 900 MHz sign-off
configuration holds as a goal.

Sign-off times setup at SS and hold at FF with the uncertainties of the
specification (35 ps and 8 ps) and 5% OCV, and the project's SDC applies
the same, so the flow's timer starts from the same budget. What remains
is the difference between the two timers' delay calculation and
extraction. It was measured per endpoint on the routed 870 MHz layout at
1,111.1 ps (run ``e01``).

.. list-table:: Sign-off slack less the flow's slack, same endpoint
   :header-rows: 1

   * - Check
     - Endpoints compared
     - Least
     - Median
     - Most
   * - Setup at SS, all
     - 35,892
     - -11.5 ps
     - +2.8 ps
     - +53.4 ps
   * - Setup at SS, flow slack under 100 ps
     - 371
     - +3.9 ps
     - +12.4 ps
     - +26.5 ps
   * - Hold at FF, all
     - 35,889
     - -14.5 ps
     - -0.7 ps
     - +22.7 ps
   * - Hold at FF, flow slack under 50 ps
     - 28,218
     - -7.7 ps
     - -0.7 ps
     - +21.5 ps

Each margin covers the largest amount by which sign-off was harsher than
the flow at any endpoint, rounded up to a whole picosecond: 12 ps for setup
and 15 ps for hold. The near-critical endpoints show a smaller gap today
(sign-off kinder on setup by at least 3.9 ps, harsher on hold by at most
7.7 ps), but an endpoint that the repair touches can take the gap of any
other, so the bound over all endpoints is used. The hold margin equals the
flow's own, and the difference lies in the padding: the flow's hold repair
also pads endpoints that meet the margin, and the ECO's does not.

Functional ECO
--------------

The 900f revision of release 1.1 adds the read-and-clear counters and the
new ``ID`` to the 900 MHz revision. The RTL and testbench changes are one
patch, ``eco/900f.patch``, which make applies to a copy of ``rtl/`` and
``tb/`` under ``build/feco``, so that release 1.0 still rebuilds from its own
sources. The copy is synthesized whole for the sign-off command's
equivalence check, and the layout change is the stage ``14_feco``
(``flow/feco.tcl``, ``make feco``) on the routed 900 MHz database.

The netlist change was derived by hand from the patch and is written out in
``flow/feco_edit.tcl``. Every changed register gets gates in front of its
data pin, so that its old logic stays as it is, and every existing cell
keeps its name, master and place:

- Each of the 256 counter flops: bits 1 to 31 take their old data ANDed
  with the counter's inverted clear, and bit 0 takes its old data XORed with
  the clear ANDed with the old count bit, which outside a reset is the event
  of the cycle.
- The clear of each counter is decoded from the synchronized request, the
  acknowledge, the core's reset, the clear flag and the index, beside the
  counter.
- On the APB side a read-and-clear starts as a counter read does, where it
  used to end at once with an error, and an ``ID`` read loads 0x0DAB0002.
- The counter index is no longer reset, so its data logic is rebuilt and
  its three flops take the name that synthesis of the patched RTL gives
  them, in place. The clear flag is a new scan flop on an ungated leaf of
  the APB clock tree, stitched into chain 0 behind the index, and the stage
  writes its own chain report.

New cells are placed at the cell they serve and legalized with every other
cell locked, buffers go on the new nets only, the changed nets are routed
again, and the layout is filled. Each round then repairs at the timing
ECO's margins (12 ps setup, 15 ps hold), because the new paths come without
hold repair of their own, and is judged by the 900f configuration's slack
check, as the timing ECO's rounds are. The 4% goal of that configuration
counts both ECOs against the 870 MHz instances.

Spare cells
-----------

The stage ``15_spare`` (``flow/spare.tcl``, ``make spare``) adds clusters of
spare cells to the routed 900f layout, so that a later change can be made in
the metal layers alone. Every existing cell keeps its name, master and place,
and the scan chains and the clock tree stay as they are.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cells
     - Master
     - Use
   * - ``flop_0``, ``flop_1``
     - SDFHx1
     - A new register, on the design's own flop master
   * - ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``
     - NAND2x1, NOR2x1
     - Any small function, as a tree of either
   * - ``inv_0``, ``inv_1``
     - INVx1
     - A change of polarity, of a flop's QN among others
   * - ``buf_0``, ``buf_1``
     - BUFx6f
     - A repeater on a rewired net that runs far, or hold delay
   * - ``aoi``, ``oai``
     - AOI22x1, OAI22x1
     - A two-way select or a gated term in one cell
   * - ``xor``
     - XOR2x1
     - A comparison or a conditional inversion, which takes four NAND2
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - The cluster's two tie nets

Every master is RVT, and the gates take the x1 size, the smallest that
synthesis uses. The buffer is BUFx6f because a rewired net may have to cross
a lane. At SS and a 20 ps input slew it rises in 49 ps into 23 fF, the load
of a 130 um wire on M4 or M5 at the flow's repeater distance, against 62 ps
for BUFx4f, for 1.12 fF of input.

Cluster ``k`` is named by three digits, counted from the bottom grid row and
west to east. Its cells are ``spare_<k>_<cell>`` with the names of the table,
and its tie nets are ``spare_<k>_lo`` and ``spare_<k>_hi``. Other scripts
find the spares by these names. Every input is on one of the two tie nets,
and every output is left open. A flop has CLK, D, SI and SE on the low net,
so it is never clocked, is no sink of a clock tree and is in no chain. A gate
input waits at the level that lets a single rewired input through: both
NAND2 inputs high, the NOR2, XOR2, inverter and buffer inputs low, the
AOI22's A pins high and B pins low (a NAND2 of its A pins), and the OAI22's A
pins low and B pins high (a NOR2 of its A pins). Every spare and tie cell and
both tie nets carry dont_touch, so that repair in a later stage neither
resizes, removes nor buffers them.

The clusters must put every register of the design (17,393 flops) within
20 um Manhattan of one, measured from the register's center to the mean of
the cluster's cell centers. The standard-cell area is the band of full rows
above the macro columns, 26 um tall, and six stretches between the columns
below it: the register file's column (4.00 um of rows), the four lane
channels (19.87 um each) and the center (170.96 um). A column of clusters
``q`` apart at the middle of a stretch of width ``w`` reaches
``w/2 + q/2``. A staggered grid, whose rows lie ``q`` apart with alternate
rows offset by half the pitch ``p``, reaches ``(q + p/2) / 2``, where a
square grid reaches its full pitch. The grid is laid out for 19 um, and the
last micron is kept for the spread of a cluster's cells about its point.

The channels bound ``q`` to 2 x 19 - 19.87 = 18.13 um. Below the band, six
rows 15.51 um apart start at the core's bottom edge, and the last stops half
a spacing short of the band, so that a channel's top cluster reaches the
band too. The band has three rows 12.96 um apart, at its bottom row, its
middle and its top row. The pitch may then be up to 2 (38 - 15.51) = 45.0 um,
and nine pitches over the core width give 44.48 um. A stretch up to 22.49 um
wide (38 - 15.51) takes one cluster a row at its middle. In a wider one, a
row whose last point falls more than half a pitch short of an end gets a
cluster at that end.

.. list-table:: Spare clusters of the 900f layout (``spares.rpt``)
   :header-rows: 1

   * - Item
     - Value
   * - Clusters
     - 86 (29 in the band, 27 in the center, 24 in the channels, 6 in the
       register file's column)
   * - Cells
     - 1,290, which is 1.47% of the 87,911 standard cells
   * - Area
     - 173.0 um2 of the 18,765 um2 of rows free before the stage (0.9%)
   * - Reach at the grid points, expected
     - 18.87 um
   * - Reach to a cluster, measured
     - 19.33 um (``u_query_in.beat_data[100]``)
   * - Extent of a cluster
     - At most 5.1 um wide and 5.7 um tall, the tallest in the register
       file's column

An open area of the same 32,195 um2 of rows would need about 45 clusters,
each reaching a diamond of 722 um2, and the narrow stretches take most of
the difference. The reach to the nearest spare cell of each kind is
reported too, since a change may need more cells of one kind than a
cluster holds.

.. list-table:: Reach to the nearest spare cell of each kind
   :header-rows: 1

   * - Kind
     - Reach (um)
     - Kind
     - Reach (um)
   * - Flop
     - 19.87
     - Buffer
     - 20.17
   * - NAND2
     - 20.44
     - AOI22
     - 20.17
   * - NOR2
     - 20.49
     - OAI22
     - 21.90
   * - Inverter
     - 19.28
     - XOR2
     - 20.06

The stage reads the ECO's database, removes the fill and locks every placed
cell. Each cell of a cluster, widest first so that the flops sit nearest the
point, goes on the free sites nearest its grid point, within ten rows either
side and 8 um, and the search widens to forty rows where the rows are full,
as in the register file's column. ``detailed_placement`` then moves no cell,
``check_placement`` passes, and only the tie nets are routed, incrementally
and with the ECO stages' router options. The fill is put back with the fill
stage's cells, and the router's DRC check must find no violation. The stage
stops when a register lies beyond the reach of every cluster, and ``make
spare-bad``, which forces an 80 um pitch (28.0 um), passes only when it does.
The stage takes under a minute. The sign-off command's slack
check on its layout gives +25.4 ps of setup and +15.3 ps of hold slack, as
on the 900f layout, and the flow's own setup slack at SS moves from 12.8 to
12.3 ps. ``make spare-picture`` draws the clusters over the 900f layout.

.. image:: layout_900s_spares.png

Metal-only change
-----------------

The 900m revision of release 1.2 is a metal-only change on the 900s layout:
``ID`` reads 0x0DAB0003, and ``STATUS`` bit 3 shows ``DRAINING``. Its RTL and
testbench changes are a second patch, ``eco/900m.patch``, which make applies
after ``eco/900f.patch`` to a fresh copy under ``build/meco``. The copy is
synthesized whole for the sign-off command's equivalence check, and the
layout change is the stage ``16_meco`` (``flow/meco.tcl``, ``make meco``) on
the 900s database.

No register of the drain unit spans a whole drain: its read state falls when
the last read is issued, while up to nine beats can still wait in the drain
buffer and the output register. The patch therefore adds a core register
that holds the OR of the drain's busy state and ``s_drn_valid``, cleared by
the core reset, and a two-flop synchronizer into the APB domain that no
reset clears, as the core-busy synchronizer is not.

The netlist change was derived by hand from the patch and is written out in
``flow/meco_edit.tcl``. It uses only spares, each the nearest unused one of
its kind to the logic that it serves, and it changes only connections:

- The drain register's data is the drain's busy state (read state and the
  four outstanding-count bits) or the output register's valid, ANDed with
  the inverted core reset. Two NAND2, one NOR2, a third NAND2, an inverter
  and an AOI22 beside the read sequencer compute it, and a spare buffer
  carries the valid flop's inverted output from the south edge.
- The register's output crosses to the register file through an inverter
  and spare buffers, no stretch longer than 100 um, below the 130 um
  repeater distance derived under "Floorplan".
- The synchronizer's two flops and an inverter between them sit beside the
  ``STATUS`` read logic. A NOR2, an AOI22 and an inverter put the
  synchronized state into bit 3 of the read data register at the start of a
  ``STATUS`` read, from the start-of-read net of the 900f change and the
  status decode of release 1.0.
- The identifier's bit 0 is no longer masked on an ``ID`` read: the mask
  input of the 900f change's gate moves to the tie-high net of the nearest
  cluster.

Each spare that the change uses leaves ``dont_touch`` first, because the
database refuses to connect a pin of a ``dont_touch`` instance. Its inputs
leave their tie nets for the signals above. Each used spare flop is hung on
the ungated leaf of its domain's clock tree nearest to it, takes the name
that synthesis of the twice-patched copy gives its register, so that the
equivalence proof pairs the two, and is stitched into a chain of its
domain: the drain register into one of the shortest core chains, which
keeps them within one flop of each other, and the synchronizer's two flops
as neighbouring links of chain 0, so that no chain ends on a first stage.
The stage writes its own chain report, which the revision's scan check
reads, the list of changed connections and the map of the spares that it
leaves free.

Only the nets whose pins changed are routed again, and the stage fails on
a router DRC violation or on any instance, fill and taps included, that it
added, removed, moved or resized. Rounds would repair by rewiring spares
at the timing ECO's margins, judged by the 900m configuration's slack
check; the first round met them, so none is scripted. The configuration's
frozen table starts from the 900s layout and keeps the base layers, with
the three renamed flops under both names, so the instance share of all
ECOs together is the 900s figure.

A 1 GHz speed grade
-------------------

The cluster's next product bin runs the engine at 1.0 GHz. The 900 MHz
revisions are ECOs of a layout built for 870 MHz and leave +25.4 ps at
1,111.1 ps, so 1.0 GHz, 111.1 ps less a cycle, is a gap of about 86 ps that
no ECO on that layout closes. Revision ``1000`` is the block implemented
again from synthesis at 1.0 ns, with the 900m function (the twice-patched
copy, ``ID`` 0x0DAB0003), in the 870 MHz layout's outline, macro columns
and pin order, so that it drops into the same slot of the cluster. Its
stages are the released flow's scripts, run by a sub-make in their own
folder (``make grade``, ``build/flow_1000``); its period, repair margins,
ECO configuration and spare rules are settings of the revision
(``scripts/grade_settings.mk``), which the released stages do not read, so
they rebuild exactly (run ``k01``: 8_cts to 16_meco gave the same DEF as
release 1.2). The floorplan stage takes its macro columns from the 870 MHz
floorplan's report (``FLOORPLAN_COLUMNS``), since columns sized from the
grade's own, 1% larger netlist moved every macro by a site and every
north and south pin by 48 nm. Its configuration is ``signoff/dab_engine_1000.toml``, which
includes the specification's limits at 1.0 ns.

.. list-table:: Budgets at 1.0 ns
   :header-rows: 1

   * - Item
     - 900 MHz
     - 1 GHz
   * - Period
     - 1,111.1 ps
     - 1,000.0 ps
   * - Register to register, after 35 ps uncertainty, flop overhead and 5% OCV
     - about 940 ps
     - about 830 ps
   * - South port: 50% outside, 35 ps uncertainty, so left for the port
       register's offset from the mean, its clock-to-output (about 85 ps
       for SDFHx1), its pin wire and one gate
     - 520 ps
     - 465 ps
   * - North port (40% outside)
     - 631 ps
     - 565 ps
   * - Mean insertion delay at SS; skew, port registers and SRAM clock pins
     - 400 ps; 55.6 ps
     - 400 ps; 50 ps

Port paths are not at risk: the port registers stand beside their pins and
the insertion delay cancels (see "Clock trees"). The register paths are.
The flow's timer gives the worst path of each class on the routed 900 MHz
layout at 1,111.1 ps, and on the grade's layout at 1.0 ns
(``flow/class_report.tcl``, run ``k01``):

.. list-table:: Worst setup slack at SS by class, flow timer (run ``k01``)
   :header-rows: 1

   * - Class (endpoints)
     - 900 MHz layout at 1,111.1 ps, extracted
     - Grade placed, ideal clocks, before repair
     - Grade routed at 1.0 ns, extracted
     - What closes it
   * - Scalar unit's FP32 adder (``u_scalar.add``)
     - +12.8 ps
     - -28.9 ps
     - +40.7 ps
     - Synthesis at 1.0 ns and repair with SLVT on its cone
   * - Lanes' scatter multipliers (``scatter.g_multiply``)
     - +12.8 ps
     - -49.5 ps
     - +33.7 ps
     - The same; its cells sit in the lane channel above the loop
   * - Scatter loop's FP32 add (``scatter.add_low``, ``add_high``, ``hold``)
     - +48.1 ps
     - -22.4 ps
     - +41.3 ps
     - The same; placement keeps the loop in the lane channel beside its
       gradient macro, whose read port starts the loop's SRAM path
   * - Lanes' dot multipliers (``dot.g_multiply``)
     - +18.6 ps
     - -105.4 ps
     - +37.0 ps
     - The same; the worst class at placement, not in the first list
   * - Front end's multipliers; its adder
     - +28.0 ps; +14.7 ps
     - -32.3 ps; -60.6 ps
     - +36.2 ps; +32.6 ps
     - The same
   * - SRAM inputs; SRAM read data
     - +293.4 ps; +48.1 ps
     - +239.2 ps; -4.1 ps
     - +138.6 ps; +55.9 ps
     - Not at risk once repaired
   * - North and south outputs; inputs
     - +174.7 ps; +64.3 ps
     - +90.9 ps; +45.7 ps
     - +97.3 ps; +68.6 ps
     - Not at risk

The means, in the order in which they were judged at placement and global
route before any routing:

1. Threshold. Synthesis maps to RVT and LVT, and timing repair may use SLVT
   on the setup-critical cones up to the flow's aim of 20% of cells (the
   specification's limit is 25%); flops, latches and clock gates stay RVT.
   This alone closed every class: after the tree and repair the placed
   layout met 1.0 ns with +25.7 ps at SS (flow timer, scan flops, clock
   gates, OCV and uncertainty in), with 4.1% SLVT, and global routing left
   no overflow; the routed layout has +32.6 ps and 5.7% SLVT.
2. Placement of the loops and the layers of the long nets. The placer
   already keeps the scatter loop's cells in the lane channel beside their
   gradient macro, and the broadcasts to the lanes run east-west on M6,
   the horizontal layer that the macros leave free, with M5 and M7 for the
   vertical runs, as the review of interconnect optimization techniques,
   section 3 (Repeater Insertion), and Routing Methodology for Minimizing
   Interconnect Energy Dissipation, section 2.1 (Optimizing the
   configuration of the routing grid), describe for long nets. The layer
   report of the routed grade (``scripts/net_layers.py``, nets that span
   100 um or more, run ``k01``) gives 71% of their east-west length on
   M6 and 88% of their north-south length on M5 and M7; no layer rule was
   needed on top of the router's choice.
3. Useful skew or port offsets: no path report asked for them, so the tree
   is built as for the released revisions.
4. Hold. The flow keeps the 15 ps hold margin: sign-off was harsher than
   the flow at FF by at most 14.5 ps at any endpoint of the 870 MHz layout
   (run ``e01``, "Timing ECO"), and an endpoint that repair touches can
   take the gap of any other. Hold repair added 6,786 buffers, against
   6,876 in the 870 MHz layout. The setup margin is the ECO's 12 ps, the
   largest amount by which sign-off was harsher than the flow on setup;
   the 20 ps that the 870 MHz flow kept for the step to 900 MHz are not
   needed, since no step follows.

The floorplan (outline, macro columns, pin order) is the 870 MHz layout's;
no macro moved. The clock tree keeps the released bars. Its mean insertion
at SS came out at 383.2 ps, 10.2 ps over the 870 MHz layout's 373.0 ps and
within the 400 ps bar, with 24.4 ps of skew and the port registers within
8.6 ps of the mean (bar 50 ps). The tree builder aims at a clock slew that
follows the period, so at 1.0 ns it builds smaller leaf clusters (663 leaf
buffers, against 620). On the first build, whose tree reached 393.9 ps,
two trees with a fixed slew aim of 45 and 55 ps in place of the builder's
own lowered the mean insertion at the tree stage by 10 and 14 ps, tripled
the tree's own skew and cost 12 ps of setup slack after the stage's
repair, so neither is used. The integration notes give the difference of
the interface arcs from the 900m views.

Timing repair and the tree took the layout from 73,494 synthesized cells
(17,396 registers) to 86,311 placed ones at the final stage, against
86,228 for the 870 MHz layout. One ECO round at the timing ECO's margins,
judged by the grade's own sign-off slack check (+42.2 ps setup, +14.3 ps
hold at FF), found nothing to repair and changed no cell (``13_eco``).

Spares. The grade's base carries spares by the 900s recipe, but every
register is within 20 um of the nearest spare of each kind, not only of a
cluster. The kinds of one cluster stand up to a few microns from its
center, so the grid is laid for a smaller cluster reach. The same spare
stage on the grade's last ECO round, at four grid settings:

.. list-table:: Spare grids on the grade (run ``k02``)
   :header-rows: 1

   * - Grid laid for a cluster reach of
     - Clusters
     - Reach to a cluster
     - Worst kind, reach
   * - 20 um (the 900s grid)
     - 86
     - 19.39 um
     - OAI22, 20.93 um (the flop, AOI22, XOR2 and both ties also over 20 um)
   * - 19 um (used)
     - 96
     - 18.15 um
     - OAI22, 19.47 um
   * - 18.5 um
     - 106
     - 17.97 um
     - NAND2, 19.20 um
   * - 17.5 um
     - 108
     - 16.67 um
     - OAI22, 18.17 um

The 19 um grid meets the rule with the fewest cells (96 clusters, 1,440
cells, 1.64% of the standard cells). The stage holds every kind, the ties
included, to 20 um and stops otherwise; ``make grade-spare-bad`` sees it
stop on the 900s grid.

Function. The grade carries the 900m function without a third patch: the
layout closes every class, so no class needed one. The testbench and the
case data are the locked copies; release 1.3.1 corrects the read_clear
run's stimulus in the 900f patch, which changes no RTL (run ``k06``). The grade's netlist is
proved equal to the twice-patched RTL (``make grade-equiv``), and its
workload at 1.0 ns gives the 34,925 cycles of every other revision
(``make cycles-check``, run ``k04``).

Sign-off (run ``k03``). Every layout, timing, power, drop, frozen,
equivalence and RTL check passes at 1.0 ns with the specification's
limits: +42.2 ps setup at SS, +14.3 ps hold at FF, 121.9 mW (the plan
expected about 121 mW) and a static drop of 1.76% (limit 2%). In release
1.3 the read_clear run that the 900f patch adds fell short of two of its
own stimulus guards at 1.0 ns, since its reads are 10 ns APB accesses and
its traffic and drain releases were set in core cycles (design review G5
and G6); the grade's verdict was OPEN. Release 1.3.1 corrects the run's
stimulus (run ``k06``), and revision 1000 signs off with coverage and
mutants measured at 1.0 ns (runs ``k07`` and ``s19``).

The static drop. The plan expected about 1.4%, the 900m layout's 1.32%
scaled by the power. That holds for the well-fed part of the die (about
1.1% to 1.2% in the grade), but not for the worst drop (run ``k08``): it
lies on the top rail rows of the two channels between macro columns that
keep a single core M5 strap of a net, VDD between lane 3's value and
gradient columns and VSS between lane 0's, where the strap phase cuts the
straps at both macro halos and every rail runs about 10 um from its only
feed. A rail fed from one point drops with the moment of its own load, and
the grade's tree put BUFx12 SRAM clock and leaf buffers at those rails'
far ends, so the worst drop is 1.76% on VDD and 1.59% on VSS, against 1.32%
and 1.20% in the 900m layout on the same grid. The corrected expectation
for this grid is the starved rails' load moment, not the die's power. The
layout tool's drop solver, asked on the grade's layout in memory, finds
that moving the M5 phase gives no gain and that halving the core M5 pitch
would bring the block's worst drop to about 1.05%, set by the SRAM
terminals, at twice the core M5 strap metal and a new layout; that is left
to a later revision (run ``k08``).

Power recovery of the 1 GHz grade
---------------------------------

Revision 1000 met 1.0 ns with room it does not use: +42.2 ps of setup
slack, +14.3 ps of hold at FF bought with 6,786 hold buffers, leaves of
BUFx12 where the 870 MHz tree has BUFx8, and a static drop of 1.76% from
two macro channels that keep one core M5 strap of a net. Revision 1000b
(release 1.4, configuration ``signoff/dab_engine_1000b.toml``) lays out
revision 1000's synthesized netlist again, in the same outline, macro
columns and pins, with the ``[frozen]`` table of revision 1000, spares by
the grade's recipe and the tree's bars as released. Revision 1000 stays as
released.

The levers were chosen from a breakdown of revision 1000's sign-off run
(run ``n01``) and are settings of the stages, each unset for the released
revisions, which rebuild the same DEFs:

- Core grid (``CORE_GRID=channels``). Every macro channel and the rows
  above each macro column get two VDD/VSS pairs of M5 straps a quarter of
  the span in from each halo edge, so that no rail is more than 5.25 um
  from a strap of its net; uniform straps inside a span are dropped. The
  straps take 28 of a channel's 415 M5 tracks, against 22 to 30 on
  revision 1000's grid. The grid was judged before routing by the cell
  terminals' drop per channel in the layout tool's solver against
  revision 1000's grid with the same power (worst cell 8.33/7.70 mV
  against 15.44/13.72 mV, run ``n02``); a uniform 5.4 um pitch reads lower
  but takes twice the M5 tracks.
- Chains stitched again in the tree stage (``SCAN_RESTITCH``), between the
  tree and hold repair, in leaf and place order, balanced and ending on no
  synchronizer's first stage. The stage writes its own chain report, which
  the spare stage, the scan check and the hand-off read (run ``n03``).
- Hold. The flow's hold margin is 10 ps, from the endpoint comparison of
  flow and sign-off at FF (9.5 ps keeps every functional end at +2 ps),
  and hold repair may use the kit's delay buffers HB3 and HB4, which pad
  the input ports' misses of about 190 ps in a third of the cells. The ECO
  rounds' hold margin is a revision setting; for 1000b the sign-off's slack
  run on the routed layout comes first, and a round pads only where the
  sign-off puts an end under 2 ps.
- Clock tree. The leaves aim at a fixed 50 ps slew rather than the
  builder's own aim, which follows the period, and the SRAM clock buffers
  are BUFx12 for their 25 fF pins.
- Setup. The flow's setup margin is 2 ps, since the sign-off reads about
  8 ps above the flow on the grade and the target is +10 ps.

Threshold recovery is left out, because the logic cells leak 0.056 mW in
all at TT.

.. list-table:: Targets at sign-off, revision 1000b against 1000 (runs ``n04``, ``n05``)
   :header-rows: 1

   * - Target
     - Revision 1000
     - Revision 1000b
     - Met
   * - Static drop at most 1.2% on each rail
     - 1.76% / 1.59%
     - 1.01% / 1.05%
     - yes
   * - Hold buffers at most 3,393, hold at least +2 ps at FF in both modes
     - 6,786, +14.3 ps
     - 2,289, +16.5 ps
     - yes
   * - Logic power at most 38.88 mW
     - 40.93 mW
     - 40.12 mW
     - no
   * - Setup slack at least +10 ps at SS
     - +42.2 ps
     - +44.3 ps
     - yes
   * - No overflow at global route, no new DRC class
     - none, 16 unjudged rules
     - none, 15 of those rules
     - yes

The logic power target was missed after three attempts (the plan's four
levers, 40.24 mW; with the setup margin, 40.12 mW; with a denser
placement, 39.84 mW, within the spread of one layout to another). The
clock tree and the registers' clock pins take 28.2 of the 40.9 mW, and a
layout moves them only through the leaves' slew, which trades one against
the other. The largest source left is the clock pins of the 8,960
registers in units that are idle for most of the workload (8.0 mW), which
only clock gating in the RTL can remove. Setup slack stays at +44.3 ps,
since the repair does not give it back: recovery by sizing changed no
cell (run ``n04``).

From release 1.4 on, revision 1000b is the grade's hand-off: it has the
same function, netlist, outline and pins as revision 1000, with a third
of its hold buffers, 0.8 mW less logic power and 0.7% more supply margin.

Clock gating of the 1 GHz grade
-------------------------------

Revision 1000b's power recovery left its logic power 3.28 mW above the
grade's target, and the cause was the clock pins of registers that hold
their value: only 18 unit gates stand in the tree, at the lanes and whole
units, and they are on whenever their unit has any work. Revision 1000c
(release 1.5, configuration ``signoff/dab_engine_1000c.toml``) synthesizes
the twice-patched copy again with register clock gates and lays it out in
revision 1000's outline, macro columns, pins and pin order, with the
``[frozen]`` table of revision 1000, revision 1000b's five levers and
spares by the grade's recipe. The function and the RTL are unchanged.
Revisions 1000 and 1000b stay as released.

Synthesis gates every register group whose enable it can turn into a
gate: one kit gate, ``ICGx5_ASAP7_75t_R``, named by its exact name, at
least 4 and at most 24 registers a gate, and none on the synchronizers, the
reset synchronizers or the APB domain, where a gate could lose a request
toggle or hold a reset. The bound of 24 registers keeps the gate's slew at
TT at 34 ps at its load, within the 50 ps leaf aim, where the smallest gate
would give about 100 ps. Gating is named rather than automatic, so that
synthesis keeps the hints that the proof needs. The gates' test enables
are driven by ``scan_en`` (synthesis ties them low, and a step after
synthesis moves them), so that scan shift opens every gate. The grade's
kept-register setting stays: it keeps the multiplexers of 194 bits, and
without it synthesis drops 787 registers and gates fewer bits.

The census of a trial synthesis (run ``q01``) gated 8,516 of 17,396
registers with 422 gates and put the reachable gain at 5.78 mW on the
workload. The gate's delay at SS exceeds a BUFx12 leaf's at the same load
by 7.6 to 8.6 ps, less than the 24 ps between revision 1000b's mean
insertion (376 ps at sign-off) and the 400 ps bar, so each gate stands at a
leaf and drives its registers directly. An RTL patch was to add enables to
the idle units' registers that load every cycle (about 0.6 mW by the
census), and a least group width of 2 was the third attempt. Both were to
follow only if the gates from synthesis missed the target, and neither was
needed.

After global placement the scan stitch stage splits each gate whose
registers span more than 30 um (half-perimeter) into copies, each placed
among the registers of one region. The tree stage builds the tree as
released, balancing through the gates. It puts each gate behind a leaf
buffer and balances gated and free registers together, which costs about
16 ps of insertion against revision 1000b at the tree stage; the split
takes 6 ps of that back (run ``q02``). The gates' enable checks are timed at
SS with the sign-off's derates like any setup path.

The netlist is proved against the RTL with a proof setting of revision
1000c's own (``EQUIV_CLOCK_GATES=enables``), which lets a library gate stand
for the enable of its registers and lets registers take copies of a gate;
the released revisions' proofs do not set it.

.. list-table:: Targets at sign-off, revision 1000c against 1000 and 1000b (runs ``q03``, ``q04``)
   :header-rows: 1

   * - Target
     - Revision 1000
     - Revision 1000b
     - Revision 1000c
     - Met
   * - Logic power at most 36.84 mW (90% of 1000's)
     - 40.93 mW
     - 40.12 mW
     - 31.42 mW
     - yes
   * - Setup slack at least +10 ps at SS, with the gates' enable checks
     - +42.2 ps
     - +44.3 ps
     - +39.0 ps
     - yes
   * - Hold slack at least +2 ps at FF in both modes; hold buffers at most 3,393
     - +14.3 ps, 6,786
     - +16.5 ps, 2,289
     - +15.0 ps, 3,230
     - yes
   * - Static drop at most 1.2% on each rail
     - 1.76% / 1.59%
     - 1.01% / 1.05%
     - 1.01% / 1.05%
     - yes
   * - No overflow at global route, no new DRC class
     - none, 16 unjudged rules
     - none, 15 of those rules
     - none, 14 of those rules
     - yes
   * - Mean insertion at most 400 ps at SS, skew within 50 ps (sign-off; own clock check)
     - 387.4 ps; 383.2, 24.4 ps
     - 376.1 ps; 372.3, 29.2 ps
     - 394.3 ps; 392.2, 45.5 ps
     - yes

From release 1.5 on, revision 1000c is the grade's hand-off: it has the
function, outline and pins of revisions 1000 and 1000b, 8.7 mW less logic
power than revision 1000b on the workload, and the same drop, at the cost
of 941 more hold buffers and 18 ps more clock insertion at SS.

RTL freeze
----------

The RTL is frozen at commit ``93ba829``, the last change to ``rtl/``. Over
every bench run its coverage is 99.8% of lines (1,272 of 1,274) and 99.8% of
branches, against a target of 90% for each (whole sign-off run ``s02``), and
coverage runs in CI from the freeze on. Later RTL changes need a reason from
a report, a review or a failing test.

The outline was derived once from the frozen netlist and is fixed from then
on. With every flop counted as its scan twin the netlist has 11,977.8 um2 of
cells, and with the macros' 11,235.8 um2 at a starting utilization of 52% the
core needs 44,641.5 um2. A die of aspect 3.5 whose core is inset 2.16 um on
every side then has a core height of 111.5 um, rounded to 413 rows of
0.27 um, and a core width rounded to 7,414 sites of 0.054 um. That gives the
following outline, which ``flow/settings.tcl`` holds as numbers
(``die_width``, ``die_height`` and ``core_margin``).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Box
     - Width (um)
     - Height (um)
     - Area (um2)
     - Aspect
   * - Die
     - 404.676
     - 115.830
     - 46,873.6
     - 3.494
   * - Core
     - 400.356
     - 111.510
     - 44,643.7
     - 3.590

The starting utilization is 52.00% and the die's aspect is within 0.2% of
3.5. The floorplan script places into the fixed outline and reports the
starting utilization that the netlist gives (``floorplan.rpt`` of the
floorplan stage). A later synthesis result therefore moves the utilization,
not the outline. The floorplan check fails when the utilization leaves 52%
by more than half a point, for every revision up to 1000b (1000 and 1000b
start at 52.23%). Revision 1000c, and 1000d, a metal-only change on its
layout, are held to 1000c's own start of 50.12% instead, because its
register clock gates replace about 9,000 enable multiplexers in the same
outline, and reaching 52% would take cells added to reach a size. Both miss
the required 52% start, which the README lists. The specification's limits hold the die area between
46,850 and 46,900 um2.

