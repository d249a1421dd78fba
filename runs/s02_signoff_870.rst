s02: whole sign-off at 870 MHz, recorded
========================================

``signoff run signoff/dab_engine.toml --record`` ran on the routed GDS of
``p03``, built from a clean build folder, with the listings that ``s01``
lacked. Every check passed but ``record``, which failed only because the
pending row that waited for this run was still in ``signoff/pending``:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dab_engine:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dab_engine-870 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed, and ``s04`` repeats the whole run with it gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, both modes
     - +49.2 ps
   * - Hold slack, SS and FF
     - +15.3 ps
   * - Synthesized cells, cell area
     - 72,791, 13,163 um2
   * - Die, core
     - 46,874 um2, 44,644 um2
   * - Power (workload, TT)
     - 112.0 mW, an estimate, since the SRAMs have only typical views and the
       power the plan gives them
   * - Coverage
     - 99.8% of lines (1,272 of 1,274), 99.8% of branches
   * - Mutants
     - 26 of 30 (86.7%), 18 of 20 in control logic (90%)
   * - Gate-level simulation
     - 22 of 22 items

Notes that the run printed, each a limit of what was checked:

- DRC ran on 99 of the die's 492 windows, and 37,265 markers in 15 rules that
  stock blocks also break were not judged.
- The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. ASAP7
  has no LVS deck, so LVS traced metal and vias to the cells' pins and
  extracted no device.
- The ``rtl`` check is not a full proof: 4 of 53,648 compare points
  (``u_front_end.corner_pixel[k][4]``) rest on 20,000 random cycles.
- Paths through the SRAMs are estimates, since their timing views are
  typical only.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench run catches it
   * - 5
     - ``u_lane_3.gather.enable`` stuck at 1
     - ``enable`` is read only for the read strobe, so a disabled corner's
       slot reads its words too. A write still takes the port first, and the
       dot unit forces a disabled corner's sum to +0 (``dab_dot.sv``,
       ``tree_enable``), so only SRAM activity differs.
   * - 8
     - ``lane_retired[0]`` stuck at 0 in ``retired | lane_retired``
     - ``all_retired`` also ORs in the live flags, and the lanes retire in the
       same cycle because they run in lockstep, so the held bit is never
       needed.
   * - 10
     - ``u_scalar.count[0]`` stuck at 0
     - Outside assertions the count feeds only the unit's clock-gate enable.
       A missing tick comes only when no input, result or step is pending,
       where the registers hold anyway, and an extra tick changes only the
       adder's output while ``res_valid`` is 0, which the sample output
       ignores.
   * - 20
     - reset value of ``u_cnt_sync.u_request_sync.q`` inverted
     - The false request lasts one cycle after reset and raises
       ``count_ack`` once. ``core_busy`` is 1 through the whole clear sweep,
       which contains that pulse, and the APB side ignores the acknowledge
       while it sees the core busy. The stale snapshot is overwritten before
       any acknowledge that can be read.
   * - 100
     - bit 31 of ``count_out_of_window`` stuck at 0
     - The counter needs 2^31 out-of-window samples to reach that bit.
   * - 108
     - ``u_front_end.gate_force`` stuck at 0
     - The bench runs in two states, where a flop that missed its reset edge
       holds a known value and shows nothing. The four-state reset
       simulation did not catch it either, since the front end's unknown
       state reaches no port while the engine is idle. It now checks that the
       control state of the front end, the scalar unit and the lanes is known
       once the clear sweep ends, and fails on this change
       (``make reset-sim-bad``: ``u_front_end.ready_valid unknown``).

The reasons for 5, 8, 10, 20 and 100 come from reading the RTL, not from a
proof. They mark 5, 8, 10 and 20 as equivalent at the ports, and 100 as out
of any bench's reach. Mutant 108 is caught by the project's reset
simulation, outside the sign-off command.
