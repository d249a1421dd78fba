q05: idle power of revisions 1000b and 1000c, an estimate
=========================================================

This record estimates the power of an idle engine on the final layouts of
revisions 1000b and 1000c. Idle means the core clock running at 1.0 ns and
the APB clock at 10 ns, after reset, with no load, no query and no APB
access. Revision 1000c has the function of 1000b and adds register clock
gates from synthesis (644 ``ICG`` cells named ``clockgate*`` in the final
netlist, after the gate split and the flow's sizing) to the 18 unit clock
gates of the RTL, which are the only gates of 1000b. The figures come from
the layout tool's power analysis at TT with the switching of an idle
gate-level run. They are an estimate and not the sign-off's figure, and no
sign-off run was made for this record.

Method
------

``make idle-power`` (``scripts/idle.mk``) runs three steps for each
revision and prints a table of both, in 30 s. The layouts are read as built
in ``build/flow_1000b/15_spare`` and ``build/flow_1000c/15_spare`` and are
never rebuilt by the target. Revision 1000c's layout is the build present
at the time of the run, before any sign-off run of that revision.

The simulator runs the final netlist (``15_spare``) under
``tests/idle_tb.sv`` with the kit's cell models and the SRAM models, timing
off and every flop starting unknown, as the cycle comparison runs the
netlists. The bench gives both resets as the project's bench does. Both are
low for 60 ns, the APB reset is released first and the core reset at the
next falling core edge. The stream valids, ``scan_en`` and ``test_mode`` are
held low, the readies of the output streams high, and the APB is idle.
After 1,000 core cycles the bench reads STATUS, which must be 0, and ID,
which must be ``0DAB0003``. Twenty cycles later it dumps the nets of the
design's top level for 2,000 core cycles, from 1,134.25 ns to 3,134.25 ns
(2.0 us, 200 APB cycles), and checks on every core edge that the output
valids stay low and ``s_val_ready`` stays high. Each run takes 4 to 6 s.

``scripts/idle_census.py`` reads the dump and the netlist. It checks that
the dump covers the window with 4,000 core clock edges, counts the nets
that switch or stay unknown, names each clock gate closed, open, switching
or unknown by its enable, and counts the registers whose clock switches, by
unit.

``flow/idle_power.tcl`` reads the stage's database and SPEF, the TT
libraries of the three thresholds and the SRAM libraries, and the
functional SDC at ``CORE_PERIOD_PS=1000`` with ``scan_en`` and
``test_mode`` held at 0 and the clocks propagated. It then reads the dump's
window, giving each net's switching to the pins on it. Every pin took its
activity from the dump or from its clock, and none was left unannotated.
The groups are summed from each cell's power. The clock tree is the cells
whose outputs all lie on the clock network, and the clock gates are the
``ICG`` cells. Registers are the flops, latches and reset synchronizer
flops, unused spare flops included. Combinational is every other cell with
a library view, hold buffers, tie cells and spare gates included. The run
takes 5 to 7 s. ``scripts/idle_table.py`` checks that the groups add up to
the report's total, that each gate's output switches in the analysis
exactly where it switches in the dump, and that both count the same
clocked registers.

Results
-------

.. list-table:: Idle power at TT, 1.0 ns core clock, 2,000 cycles (run q05), mW
   :header-rows: 1

   * - Group
     - 1000b
     - 1000c
     - Change
   * - Total
     - 11.525
     - 8.152
     - -3.373
   * - Macros, own lines
     - 1.547
     - 1.547
     - 0.000
   * - Logic (total less macros)
     - 9.978
     - 6.605
     - -3.373
   * - Clock tree with gates
     - 3.305
     - 3.091
     - -0.214
   * - Clock buffers
     - 3.296
     - 2.967
     - -0.329
   * - Clock gates
     - 0.008
     - 0.124
     - +0.116
   * - Registers
     - 6.633
     - 3.477
     - -3.156
   * - Combinational
     - 0.041
     - 0.037
     - -0.004

.. list-table:: Cells and nets in the idle window (run q05)
   :header-rows: 1

   * - Count
     - 1000b
     - 1000c
   * - Registers
     - 17,588
     - 17,588
   * - Registers with a switching clock
     - 6,667
     - 3,487
   * - Clock gates
     - 18
     - 662
   * - Gates with the enable low throughout
     - 18
     - 649
   * - Gates with the enable high throughout
     - 0
     - 13
   * - Gates with a switching or unknown enable
     - 0
     - 0
   * - Gates whose output switches
     - 0
     - 0
   * - Nets in the dump
     - 84,558
     - 80,484
   * - Nets unknown throughout the window
     - 58,643
     - 50,205

In the idle estimate, register gating takes 3.37 mW of revision 1000b's
9.98 mW of logic power, a third. Almost all of it is at the registers'
clock pins (3.16 mW). The tree's buffers take 0.33 mW less, and the
clock pins of the added gates take 0.12 mW.

In revision 1000b all 18 unit gates stay closed when idle. They are the
four lanes, whose branches also clock the SRAMs, the front end, the scalar
unit and the twelve gradient stores of the query input. The clock still
reaches the whole drain (1,223 registers), the sample output (785), the
four lane pipes (2,498), the window control (357), the configuration
synchronizer (313), the value load (174) and 914 of the query input's
registers. The 363 registers of the APB domain see its 100 MHz clock. In
revision 1000c, 649 of the 662 gates have their enable low throughout. The
other 13 have it high, but they sit below the front end's and the scalar
unit's closed unit gates, so no gate output switches in the window. The
clock still reaches the four lane pipes (2,498), the value load (174), the
APB domain (363), and 206 registers of the query input, 141 of the sample
output, 51 of the drain and 41 of the window control. The lane pipes and
the value load have no register gates and make up three quarters of the
clocked registers that remain.

The macros' own lines are leakage alone in both revisions (1.547 mW),
since their clocks pass through the lanes' closed gates. The sign-off adds
a configured power to each macro whatever its activity, 3 mW for each of
the 8 ``fakeram_256x64`` and 6 mW for each of the 4 ``fakeram_256x128``,
48 mW in all. This estimate leaves that power out.

Left unchecked
--------------

The registers without a reset keep their unknown start value until data
reaches them, and no data comes in an idle run. So 58,643 of 1000b's nets
and 50,205 of 1000c's stay unknown for the whole window, and the analysis
takes them as still. A register loop that runs freely from any start value
would switch in silicon and not in this run. No such loop was looked for.
No gate had an unknown enable or output.

The simulation has no timing, so glitches are not counted. The estimate
covers one idle state, after reset with no window loaded. An engine that
falls idle after a workload, with a window loaded and data in its
registers, was not run. Leakage is at TT alone, and the state of the
unknown nets is left to the tool's default. The logic's leakage is about
0.05 mW in all, so that choice moves little. The figures were not compared with a
sign-off power run on the same dump.
