q01: census of register clock gating, before revision 1000c
===========================================================

Revision 1000b misses its logic power target because the clock pins of
registers that hold their value take most of the grade's logic power, and
only 18 unit gates stand in the tree. Before the gated revision was built,
a trial synthesis of the twice-patched copy at 1.0 ns with register clock
gating on was read unit by unit, together with the workload's activity at
every register. ``make grade-c-census`` (``scripts/grade_c.mk``) makes the
trial in ``build/census/trial`` with the gate settings that revision 1000c
then took (``ICGx5_ASAP7_75t_R`` by name, at least 4 and at most 24
registers a gate, none on the synchronizers, the reset synchronizers or the
APB domain), a second trial without the kept-register setting in
``build/census/nokeep``, the workload on both the trial's netlist and
revision 1000's synthesized netlist with a probe that counts the clock
edges at every register (``scripts/clock_probe.py``), and the report
``build/census/census.rpt`` (``scripts/gating_census.py``). The whole
target took 113 s. The figures below are from that report.

Gates and registers by unit
---------------------------

Synthesis gated 8,516 of the 17,396 registers with 422 gates. No enable
kept its multiplexer for lateness or lack of timing. The kept-register
setting, which pairs registers by name for the proof and the sign-off's
logic check, keeps the multiplexer of 194 bits (38 in each lane and 42 at
the top, by the tool's notes), and sets of fewer than 4 bits keep theirs on
84 bits (8 in each lane and 52 at the top). Without the setting synthesis
drops 787 registers and gates 8,420 bits, fewer than with it, so the
grade's register setting stands and 1000c needs no register setting of
its own.

.. list-table:: Registers by how they load, trial synthesis (run ``q01``)
   :header-rows: 1

   * - Unit
     - Gates
     - Gated
     - Enable kept
     - Every cycle
     - Left out
   * - ``u_query_in``
     - 35
     - 708
     - 54
     - 1,688
     - 0
   * - ``u_front_end``
     - 69
     - 1,435
     - 9
     - 302
     - 0
   * - ``u_scalar``
     - 67
     - 1,461
     - 5
     - 218
     - 0
   * - ``u_lane_0`` to ``u_lane_3``, each
     - 34
     - 610
     - 8
     - 823
     - 0
   * - ``u_drain``
     - 56
     - 1,172
     - 41
     - 10
     - 0
   * - ``u_sample_out``
     - 30
     - 644
     - 134
     - 7
     - 0
   * - ``g_lane_pipe[0]`` to ``[3]``
     - 0
     - 0
     - 0
     - 626, 624, 624, 624
     - 0
   * - ``u_window_ctl``
     - 14
     - 316
     - 36
     - 5
     - 0
   * - ``u_cfg_sync``
     - 13
     - 308
     - 3
     - 0
     - 0
   * - ``u_value_load``
     - 0
     - 0
     - 33
     - 141
     - 0
   * - ``u_cnt_sync``
     - 2
     - 32
     - 1
     - 0
     - 0
   * - ``u_regs`` (APB domain) and synchronizers
     - 0
     - 0
     - 0
     - 0
     - 371
   * - All
     - 422
     - 8,516
     - 348
     - 8,161
     - 371

"Enable kept" registers are the kept bits above, the small sets and the
eight 32-bit event counters, whose increment enable sits beside a
synchronous clear. "Every cycle" registers have no enable in the RTL. In
``u_query_in`` 1,560 of them are the gradient store behind its 12 unit
gates of the RTL, which are on in 0.8% of the cycles; the rest of that
column are the lanes' arithmetic pipelines, the lane pipes and the two
beat buffers.

Activity and reachable gain
---------------------------

The workload runs 36,943 core clock cycles from the release of the core
reset. A gated register's gain is its clock edges before (revision 1000's
netlist, under the unit gates) less its edges behind the new gate, at the
breakdown's clock pin power of an idle register (0.895 uW at 1 GHz, run
``n01``). A gate's own clock power is put at 1.92 uW: the internal power at
its clock pin with the enable off, which the kit's tables put at 0.58 of a
register's 0.61 units, and its 2.19 fF clock pin switched at 0.7 V.

.. list-table:: Reachable gain on the workload (run ``q01``)
   :header-rows: 1

   * - Unit
     - Clock on before
     - Clock on gated
     - Registers gain, uW
     - Gates, uW
     - Net, uW
   * - ``u_scalar``
     - 0.896
     - 0.042
     - 1,116.9
     - 128.8
     - 988.1
   * - ``u_front_end``
     - 0.897
     - 0.039
     - 1,101.5
     - 132.7
     - 968.8
   * - ``u_drain``
     - 1.000
     - 0.013
     - 1,035.2
     - 107.7
     - 927.6
   * - ``u_query_in``
     - 1.000
     - 0.016
     - 623.5
     - 67.3
     - 556.2
   * - ``u_sample_out``
     - 1.000
     - 0.011
     - 570.0
     - 57.7
     - 512.3
   * - ``u_lane_0`` to ``u_lane_3``, each
     - 0.965
     - 0.250
     - 390.4
     - 65.4
     - 325.0
   * - ``u_window_ctl``
     - 1.000
     - 0.000
     - 282.8
     - 26.9
     - 255.8
   * - ``u_cfg_sync``
     - 1.000
     - 0.000
     - 275.6
     - 25.0
     - 250.6
   * - ``u_cnt_sync``
     - 1.000
     - 0.000
     - 28.6
     - 3.8
     - 24.8

The gates reach 5.78 mW against the 3.28 mW by which revision 1000b is
above the target. The registers that load every cycle outside the
synchronizers and the APB domain see a clock edge without a change of value
for a share of the workload that bounds what RTL enables could add at 4.41
mW, most of it in the lanes' arithmetic pipelines and the lane pipes, which
are busy units. In the idle units (front end, scalar unit, drain, query
intake, sample output, window control, value load) these registers add up
to about 0.6 mW.

The three power attempts were named from these lines before the revision
was built: the gates from synthesis alone; with an RTL patch that adds
enables to the registers of the idle units that load every cycle; with a
least group width of 2 in place of 4 for the 84 bits in small sets. The
second and third come only if the first misses.

Gate against a leaf buffer
--------------------------

From the kit's tables at an input slew of 50 ps, with 0.477 fF a register
clock pin and 4 fF of wire:

.. code-block:: text

   21 registers, 14.0 fF: SS gate 59.7 ps, BUFx12 52.1 ps, difference +7.6 ps; TT slew 31.5 ps
   24 registers, 15.4 fF: SS gate 61.6 ps, BUFx12 53.0 ps, difference +8.6 ps; TT slew 34.0 ps
   30 registers, 18.3 fF: SS gate 65.5 ps, BUFx12 54.9 ps, difference +10.6 ps; TT slew 38.9 ps

The gate exceeds a BUFx12 leaf by less than the 24 ps left under the 400 ps
bar, so each gate stands at a leaf and drives its registers directly. At
the bound of 24 registers its slew at TT stays within the 50 ps leaf aim.
The smallest gate, ``ICGx1``, would give about 100 ps of slew at TT at this
load.

Not checked
-----------

The gain is an estimate from clock edges. It leaves out the leaf nets'
switching and the tree's own change, which the sign-off's power run of the
layout measures (run ``q03``). Wire capacitance at a gate is an assumed
4 fF. The census reads one workload.
