n01: where the grade's power and hold buffers go, before revision 1000b
========================================================================

Revision 1000 signs off at 1.0 ns with 121.93 mW, of which the macros
take 81.00 mW and the logic 40.93 mW, and carries 6,786 hold buffers. The
power recovery revision 1000b is to find about 2 mW of logic power and
half of the hold buffers. This record breaks both down, so that the
levers can be chosen before anything changes. It reads the grade's whole
sign-off run (``build/signoff/dab_engine-1000``: ``power/instances.tsv``
and ``power/clocks.log`` at TT on the workload, ``timing/{func,shift}/FF/sta.tsv``)
and its layout (``build/flow_1000/15_spare``), and the 870 MHz tree
(``build/flow/8_cts``) for comparison. No layout and no sign-off run was
made again.

``make grade-breakdown`` (``scripts/breakdown.mk``) runs
``flow/hold_compare.tcl`` on the layout in memory (the layout tool's timer
on ``15_spare`` with its SPEF, the func SDC at ``CORE_PERIOD_PS=1000``,
``flow/timing.tcl``'s corners and ``read_constraints``, so ``scan_en`` and
``test_mode`` are free, as the flow's repair sees them; nothing is written
back), then ``scripts/grade_breakdown.py``, which writes
``build/breakdown_1000/breakdown.rpt`` and prints it. It also writes
``hold_chains.tsv`` (each hold buffer chain: its source, endpoints, class,
and leaves) and ``endpoints.tsv`` (every endpoint's slack in the flow and
at sign-off). The whole target runs in 15 s.

Power by group
--------------

The groups add up to the sign-off's figure. ``macro_power_mw`` is the
macros' own lines in ``instances.tsv`` (33.00 mW) plus the configured
``power.macro_mw`` of the limits file (3 mW for each of the 8
``fakeram_256x64``, 6 mW for each of the 4 ``fakeram_256x128``: 48.00 mW),
which the sign-off's power check adds to each macro's instance.

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Largest
   * - Clock trunk
     - 5
     - 0.026
     - 0.046
     - 0.071
     - BUFx12 each
   * - Clock tree, upper levels
     - 117
     - 0.489
     - 0.753
     - 1.242
     - 91 BUFx12, 1.081
   * - Clock tree, leaves (drive register clock pins)
     - 672
     - 2.473
     - 4.489
     - 6.962
     - 449 BUFx12, 5.637; 208 BUFx6f, 1.304
   * - SRAM clock buffers (``*_clock_buffer``)
     - 12
     - 0.053
     - 0.143
     - 0.197
     - 9 BUFx12 at 17.0 uW
   * - Clock gates
     - 18
     - 0.016
     - 0.005
     - 0.022
     -
   * - Registers
     - 17,396
     - 19.667
     - 1.591
     - 21.262
     - 16,774 SDFHx1, 20.224
   * - Combinational
     - 55,558
     - 3.109
     - 5.047
     - 8.199
     - INVx1 0.997, AO32x1 0.800
   * - Hold buffers (``hold*``)
     - 6,786
     - 0.584
     - 0.409
     - 0.994
     - BUFx2 0.597, BUFx4 0.397
   * - Other repair buffers
     - 5,747
     - 0.254
     - 1.724
     - 1.984
     - ``rebuffer*`` 1.334, ``max_length*`` 0.506
   * - Macros, own lines
     - 12
     - 31.237
     - 0.214
     - 32.998
     - 2.73 to 2.79 each
   * - Macros, configured
     - 12
     -
     -
     - 48.000
     -
   * - Total
     -
     -
     -
     - 121.931
     - report.json 121.931

The clock rows add up to 8.493 mW, the sign-off's ``clock_power_mw``;
registers are its ``sequential_power_mw``. Leakage is 1.603 mW, of which
the macros take 1.547; the logic cells leak 0.056 mW (SLVT 0.040, RVT
0.010, LVT 0.006): threshold recovery has nothing to find.

The tree is a third of the logic's power, and its leaves most of that:
their output nets (the register clock pins and the wire) switch 4.49 mW,
their own internal power is 2.47 mW. Against the 870 MHz tree the grade
has twice the BUFx12 leaves:

.. code-block:: text

   tree mix, 870 MHz tree (build/flow/8_cts/dab_engine.def) against 1000:
     upper: BUFx12 76 -> 91; BUFx4 1 -> 3; BUFx6f 25 -> 11; BUFx8 7 -> 12
     leaf : BUFx12 220 -> 449; BUFx4 1 -> 0; BUFx6f 149 -> 208; BUFx8 253 -> 15
     sram clock buffers: BUFx12 6 -> 9; BUFx6f 6 -> 3
   leaf fanout (register clock pins and others per leaf, mean): BUFx12 30.0; BUFx6f 17.5; BUFx8 18.3

With the trunk the counts are 307 BUFx12 in the 870 MHz tree and 554 in
the grade's ``15_spare`` (the brief's 556 was counted elsewhere).

The registers' 21.26 mW is nearly all internal power at the clock pins:
8,960 flops in ``u_front_end``, ``u_scalar``, ``u_drain``, ``u_query_in``,
``u_sample_out``, ``u_window_ctl``, the synchronisers and ``u_regs`` draw
8.02 mW of internal power (0.89 uW each at 1 GHz) against 0.10 mW of data
switching on the workload, and only 18 clock gates stand in the tree.

Hold buffers by mode and class
------------------------------

Each chain of ``hold*`` buffers is followed to its load pin (3,746 chains).
Where the load is a gate, not a register, the flow timer's worst path
through the chain names the endpoint (573 chains); 41 chains have neither.
A chain whose endpoint is a flop's SI pin is a shift link. 2,965 of the
2,981 buffered links start at the capture flop's predecessor in
``6_scan_stitch/chains.txt``, and the other 16 at a ``scan_in`` port.

.. code-block:: text

   by mode: shift (scan links) 3750 buffers, functional 3036 buffers
   class (launch unit -> capture unit)         chains buffers    mW
   shift link                                    2981    3750 0.130
   functional port -> u_query_in                  136     535 0.024
   functional port -> u_value_load                132     508 0.225
   functional u_lane_2 -> u_lane_2                153     328 0.051
   functional u_lane_1 -> u_lane_1                153     312 0.050
   functional u_lane_0 -> u_lane_0                148     298 0.048
   functional u_lane_3 -> u_lane_3                143     272 0.042
   functional g_lane_pipe[1] -> u_lane_1          135     246 0.151
   functional g_lane_pipe[2] -> u_lane_2          119     235 0.183
   functional g_lane_pipe[0] -> u_lane_0           61      71 0.052
   functional g_lane_pipe[3] -> u_lane_3           35      42 0.026
   (the rest: 189 buffers in 164 chains of 22 unit pairs, 0.012 mW)

Every buffered shift link goes from one clock leaf to another. None of the
11,219 links within a leaf has a buffer, and without buffers their slack
would be at least +19.0 ps. Of the 6,044 links between leaves, 2,965
carry 3,680 buffers. The leaves' nominal skew is small (FF arrivals,
capture minus launch: mean +0.1 ps, from -7.1 to +10.0 ps). What such a
link loses is the timer's common path pessimism credit, which beyond a
shared leaf covers less of the tree. Without their buffers the links
between leaves would have a median slack of +18.5 ps (worst -16.0 ps);
within a leaf the median is +27.3 ps. The shift buffers draw little on
the workload (0.035 uW each) because a link toggles only with its flop's
Q. The functional ones draw 0.864 mW, most of it on the SRAM write data
(``port -> u_value_load``) and on the lane pipes into the lanes.

Hold slack: the flow against the sign-off
-----------------------------------------

``hold.rpt`` lists only the five worst paths of each group, but the
sign-off's ``sta.tsv`` has every endpoint's slack (36,212 in func, 36,208
in shift), so every endpoint was compared. The flow's worst is +17.18 ps
and the sign-off's +14.34 ps. Each endpoint is compared in its own mode:
SI pins in shift, the rest in func. Where an endpoint appears in both
modes they agree, except at two: the D pins of the two reset
synchronisers' ``hold`` flops, which differ by -6.4 and +2.0 ps (func
minus shift).

.. code-block:: text

   sign-off minus flow (ps), endpoints whose flow slack is under 30 ps
   functional D      n   768, mean -0.36, worst -5.27, p0.1 -4.58, p1 -3.13
   sram inputs       n   281, mean -2.14, worst -7.55, p0.1 -7.40, p1 -6.02
   shift links (SI)  n 11648, mean -0.57, worst -3.05, p0.1 -2.18, p1 -1.57
   (all endpoints: functional D worst -17.0 at a flow slack of 147 ps; output ports +1.4 to +21.6)
   functional endpoints with flow slack < 30 ps: 1049; difference worst -7.55, p0.1 -7.00, p1 -5.26, mean -0.84
   flow margin for +2 ps at sign-off: M = 2 - difference: 9.5 ps (covers all 1049 near-critical
   functional endpoints seen), 9.0 ps (99.9%), 7.3 ps (99%)

The sign-off's three worst endpoints are SRAM write data pins
(``u_lane_1.g_value[1].sram.macro/wd_in[31]`` at +14.34 ps, where the
flow's timer reads +20.00 ps). The SRAM inputs are the class on which the
two timers differ most. A functional hold margin of 9.5 ps in the flow
would keep every one of the 1,049 near-critical functional endpoints at or
above +2 ps at sign-off. No endpoint of the sample falls outside that, so
by the rule of three the share that would is under 0.3% with 95%
confidence. This assumes that the difference belongs to the endpoint's
wires and cells, not to its slack. Without the SRAM inputs, 7.5 ps would
do for the flops' D pins. For the shift links 5.5 ps would do (worst
difference -3.05 ps).

Levers
------

The margin lever is judged path by path. A buffered endpoint's slack
without its hold buffers is its flow slack less their cell delay and input
wire (mean 17.7 ps a buffer at FF). At margin M the path keeps its largest
buffers until it reaches M again, and a buffer goes only if no path
through it keeps it. The estimate already finds 2,063 buffers surplus at
the flow's own 15 ps. They came from repair on earlier stages' wires, from
whole buffers, and from the estimate's own error, so only what a lower
margin adds is counted as its gain.

.. code-block:: text

   margin                                      free shift func free beyond M 15    mW mW beyond M 15
   M 2 ps everywhere                           5051  3517 1534             2988 0.479          0.269
   M 5 ps everywhere                           4586  3115 1471             2523 0.445          0.234
   M 8 ps everywhere                           3852  2529 1323             1789 0.375          0.164
   M 15 ps everywhere                          2063  1185  878                0 0.211          0.000
   M 5.5 ps on SI, 10 ps elsewhere (section 3) 4243  3017 1226             2180 0.371          0.160

.. list-table:: Expected gain of each lever
   :header-rows: 1

   * - Lever
     - Hold buffers
     - Power
     - Note
   * - (a) Hold margin 15 to 8 ps (to 5.5 on SI and 10 elsewhere)
     - 1,789 fewer (2,180)
     - 0.16 mW
     - 8 ps is under the 9.5 ps that the functional endpoints need for
       +2 ps at sign-off; the split margin is safe by section 3
   * - (b) Scan chains stitched again in clock-leaf order
     - About 2,860 fewer (of the 3,680 on links between leaves)
     - 0.10 mW
     - The 16 chains hold 1,369 (chain, leaf) groups: 1,353 leaf crossings
       instead of 6,044, at today's 0.61 buffers a crossing; fewer still if
       each chain takes whole leaves and crosses from later to earlier
       leaves
   * - (c) Leaf BUFx12 to BUFx6f, down to the 870 MHz tree's 220
     - --
     - 0.19 to 0.54 mW (all 449 leaves: 0.37 to 1.06 mW)
     - Internal power only: the leaf nets' switching stays, and the two
       masters have the same input pin capacitance (1.20 fF), so the
       levels above gain nothing. The low figure is at the same load per
       sink. The nine SRAM clock buffers as BUFx6f gain 0.03 mW. Slew and
       latency at 1.0 ns must be checked again
   * - (d) Half of the hold buffers removed
     - 3,393 fewer
     - 0.01 to 0.98 mW, about 0.50 on average
     - The half matters: the shift links' 3,750 draw 0.130 mW, the
       functional 3,036 draw 0.864 mW
   * - Threshold recovery
     - --
     - 0.056 mW of logic leakage in all
     - Out of this revision

So half of the hold buffers can come from the scan chains ((b), with (a)'s
shift margin adding some more), but that is worth about 0.1 mW. The hold
buffers together draw only 1 mW. Between them, the levers above give
about 0.5 to 0.9 mW. The rest of the 2 mW is not in the hold buffers or
the thresholds. The breakdown shows two other sources. The larger is the
clock power of registers whose data hardly switches (8.0 mW at their
clock pins, plus their leaves' share of the 7.0 mW of leaf power). Gating
those units' clocks while idle is a change of the RTL or synthesis, not
of the layout. The other is the repair buffers, 1.98 mW (``rebuffer*``
1.33 mW, ``max_length*`` 0.51 mW), mostly switching, which setup and slew
repair at 1.0 ns put there.

What was not measured
---------------------

No lever was tried. Every figure is an estimate from the layout as it
stands. Removing a buffer also changes its driver's load, and a new
layout would repair again on new wires. The margin estimate takes the
timer's worst path of each endpoint alone: the 61 buffers on no worst
path count as freed only when sure (one is). The flow timer's clock
arrivals (``flow_clock.tsv``) are the earliest over its corners, which is
FF. The per-sink step in (c) is a scaling, not a Liberty look-up. The
power of each group is from the sign-off's TT run on the workload. No
other corner was measured, nor how often the idle units' clocks could
stop in the workload.
