q03: sign-off of revision 1000c
================================

The layout of run ``q02`` (``build/flow_1000c/15_spare``) was signed off in
the project's checkout with ``signoff run signoff/dab_engine_1000c.toml
--record`` (1,030 s) and then ``--release`` (1,159 s). Both end in SIGNOFF
PASS, with 29 and 30 checks passed and nothing pending. Excerpts are in
``runs/reports/signoff/q03_record.txt`` and ``q03_release.txt``; the record
run wrote 1000c's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 38976 markers lie in 14 rules that stock blocks break too, and are not judged
   figures: power_mw=112.41 period_ns=1 setup_slack_ns=0.039023 hold_slack_ns=0.015001
   SIGNOFF PASS dab_engine-1000c: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures (run ``q03``) against revision 1000b (run ``n05``)
   :header-rows: 1

   * - Figure
     - 1000b
     - 1000c
   * - Setup slack at SS, func
     - +44.3 ps
     - +39.0 ps
   * - Hold slack at FF, func and shift
     - +16.5 ps
     - +15.0 ps
   * - Power (logic)
     - 121.12 mW (40.12 mW)
     - 112.41 mW (31.42 mW)
   * - Clock tree, registers, combinational
     - 8.12, 21.33, 10.68 mW
     - 8.02, 13.16, 10.24 mW
   * - Static drop, VDD and VSS
     - 7.04 mV (1.01%), 7.35 mV (1.05%)
     - 7.04 mV (1.01%), 7.33 mV (1.05%)
   * - Core clock insertion at SS (sign-off), skew, port skew
     - 376.1 ps
     - 394.3 ps, 46.7 ps, 20.8 ps
   * - Core clock insertion and skew at SS (own clock check)
     - 372.3 ps, 29.2 ps
     - 392.2 ps, 45.5 ps (port registers 18.5 ps, SRAM clock pins 23.0 ps)
   * - Hold buffers on the final database
     - 2,289
     - 3,230
   * - Synthesized cells, placed cells with spares
     - 73,482; 83,272
     - 64,249; 79,186
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90% (survivors 8, 10, 100, 108, as for 1000 and 1000b)
   * - DRC markers not judged
     - 39,495 in 15 of revision 1000's 16 rules
     - 38,976 in 14 of those rules, none in another

The registers' power falls from 21.33 to 13.16 mW, and the clock tree's
stays near 1000b's: the gates and their copies take the place of leaf
buffers, and the tree has 1,104 buffers against 825. Combinational power
falls by 0.44 mW with the 9,000 enable multiplexers that the gates replace.
The worst drop of each net is at an SRAM terminal, as in 1000b
(``doc/drop_map_1000c.png``, from the record run's voltage files).

Gates in the layout
-------------------

The layout's class report (``flow/class_report.tcl`` on ``15_spare``) counts
644 gates, 422 from synthesis and 222 copies, and 8,516 registers behind
them, the census's count unit by unit (run ``q01``). The gates' enable
checks are timed as their own class, and the clock gating check at SS
has +120.7 ps of setup and +54.4 ps of hold at FF. The sign-off times the
same checks with its derates: its SS timing of the functional mode holds
1,288 setup and hold ends at gate enables, the worst at +123.7 ps
(``clockgate$_1/ENA`` from ``s_drn_ready``), so no enable takes slack that
the datapath needs.

.. code-block:: text

   class                setup_ss   hold_ff  worst setup path
   clock_gate_enable       120.7      54.4  s_drn_ready -> clockgate$_1/ENA
   all_endpoints            25.6      15.2  u_scalar.mul_b[12]$_DFFE_PP_/QN -> u_scalar.multiply.g_sum_later.s1_sum[26]$_DFF_P_/D

   unit                 gates registers
   u_cfg_sync              59       308
   u_cnt_sync               2        32
   u_drain                 56      1172
   u_front_end            134      1435
   u_lane_0                34       610
   u_lane_1                35       610
   u_lane_2                36       610
   u_lane_3                34       610
   u_query_in              54       708
   u_sample_out            30       644
   u_scalar               113      1461
   u_window_ctl            57       316
   all                    644      8516

The tree builder sizes the cells it drives by load, the gates included, so
the 644 gates end as 271 ``ICGx8DC``, 62 ``ICGx6p67DC``, 24 ``ICGx5p33DC``,
46 ``ICGx5``, 73 ``ICGx4``, 18 ``ICGx3``, 76 ``ICGx2`` and 74 ``ICGx1``,
all RVT. The smallest drive the copies with a few registers. The sign-off's
clock slew is 34.1 ps, and its electrical check passes.

Proof and own checks
--------------------

``make grade-c-equiv`` proves the final netlist, with its 222 copies of
gates, against the twice-patched RTL with the synthesis hints and 1000c's
proof setting:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0;
   the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any
   value); control_rule: off (glitches on clocks and resets are not looked for); clock_gates:
   as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at
   their pins alone: 12

The pass line names the setting that lets a library gate stand for an
enable, but not the one that allows copies of gates. The same job without
the second also proves this netlist. With registers free, as in every
proof of the project, the copies of gates need no allowance, so the pass
line does not name it (``tools/README.rst`` gives the keys). The key acts
only where registers are paired one to one, and a later paired job on this
netlist ended without an answer, finding no partner for 33,034 registers
under the names that synthesis gives; so no pass line of this netlist can
name both keys, as the work order asked.

``make grade-c-equiv-bad`` moves the enable of the largest split copy
(``clockgate$_103_split1``, 12 registers of ``u_window_ctl``) to the enable
of a gate of ``u_drain``. The proof does not pass it, but it does not find
the difference either: it ends with no answer (exit 2), having found no
relation between the registers, in the 600 s budget and again in a run
with 2,400 s. Two more bad netlists, a copy in ``u_window_ctl`` given an
enable of its own unit and a copy in ``u_lane_2`` given an enable of the
scalar unit, ended the same way. The target therefore fails, since it passes only
on a difference found, and it stays in as a listed miss. A later try of the
first bad netlist with both resets named and held for four ticks (a copy of
its job, 1,200 s) ended with no answer too.

The fault is not left unseen: ``make grade-c-swap-cycles-bad`` runs the
workload at gate level, as the cycle comparison does, on the same bad
netlist, and passes only if the run fails. The twelve registers of
``u_window_ctl`` behind the moved copy load only when ``u_drain``'s group
does, so they are still unknown when the first window's samples leave, and
the bench stops (10 s, in ``own-checks-bad``):

.. code-block:: text

   swap_gate_enable: \clockgate$_103_split1 (12 registers in u_window_ctl) moved from net12254 to the enable of \clockgate$_1 (u_drain)
   1696.5 ns ERROR workload: sample gradient beat 4 (tag 0000 index 4): expected 00004000044b61ddbc4f9781dc4c1b41a got 000X40000xxxxxxxxxxxxxxxxxxxxxxxx
   1000c_swapped: 17392 of 17396 flops unknown at the start, 13170 after the clear sweep, 32 at the end
   FAIL: 1000c_swapped: no BENCH PASS (BENCH FAIL)
   FAIL: 1000c_swapped: simulation exit 1
   FAIL: 1000c_swapped: 32 flops unknown at the end

This is a simulation of one workload, not a proof: it shows this fault,
and says nothing of a swap between two groups whose enables are on in the
same cycles.

``make grade-c-checks`` passes on ``15_spare``: the scan shift through all
16 chains, the reset run, the SLVT share (3.6%), the floorplan check and
the clock tree check. The floorplan and cell-mix checks hold 1000c to its
own start utilization of 50.12% (run ``q02``). ``make grade-c-checks-bad``
passes, with the scan shift failing on a copy whose first gate has its test
enable tied low (``make scan-gate-bad``):

.. code-block:: text

   tie_gate_enable: \clockgate$_1 test enable tied low, was net4392
   scan sim: chain 2 FAIL, expected length 1135 inverted, first known bit after -1 shifts, 74 of 1208 shifts wrong from shift 1135
   scan chains: 15 of 16 pass

Not checked
-----------

The bad netlist of the proof was not found to differ (above). The
sign-off's DRC ran on 99 of the die's 492 windows, and the SRAMs have
typical timing views only, as for every revision.
