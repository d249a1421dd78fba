k06: the read_clear run's stimulus at every core period
=======================================================

Release 1.3.1 corrects the stimulus of the bench's ``test=read_clear`` run,
which the 900f patch adds (``eco/900f.patch``; ``eco/900m.patch`` follows
with new hunk headers only). The failure of run ``k03`` stands as it was
recorded there: at 1.0 ns the run fell short of its own guard that its
stimulus reached the case that it exists for, while every count that it
checks matched the bench's own.

What was wrong
--------------

Two guards of the run are stimulus guards, and both were written against
one core period, 1.1494 ns, while the run's APB accesses take a fixed 10 ns
per APB cycle.

* ``SAMPLES`` (``COUNTER_RC[0]``): the run reads the counters in a 14-entry
  order, ``SAMPLES`` every other access, for as long as the test data's
  windows run, and asks that at least 20 of the ``SAMPLES`` clears meet a
  sample event during the access. Sample events come only from the test
  data's queries, at most one per 32 core cycles at one channel per cycle,
  and the traffic lasts a fixed number of core cycles, so a faster core
  gives fewer reads while samples flow: 18 at 1.0 ns, 20 at 1.1111 ns, 24 at
  1.1494 ns. This is the miss of ``k03`` (design review G5).
* The drain release around a read-and-clear (``run_drain_clear``): the run
  holds the last beat of a drain and lets it go 0 to 4 core edges after the
  APB edge that raises the request of a read-and-clear of
  ``COUNTER_RC[7]``, and asks that some releases count before the clear and
  some after. The clear follows that APB edge by about as many core edges
  as the release takes to reach the counter, so the boundary lies at the
  first release: at 1.1494 and 1.1111 ns one release counted before the
  clear and four after, and at 1.0 ns none before and five after, which
  fails the guard. Run ``k03`` showed only the first error of the run, so
  this second miss was found here, in the reference runs below (design
  review G6).

The correction
--------------

Inside the two tasks of the run, and nowhere else:

* ``run_read_clear``: while the first window's sample gradient beats flow,
  the run reads and clears ``SAMPLES`` back to back, and then goes on with
  the 14-entry order as before. The ``SAMPLES`` guard is raised from 20 to
  24, the count that 1.1494 ns gave before. The other guards are unchanged:
  at least 24 ``LOAD_ERRORS`` and 8 ``QUERY_ERRORS`` clears with an event
  on every edge, every count against the bench's own, conservation at the
  end, writes refused.
* ``run_drain_clear``: seven releases, counted from the access's first APB
  edge, from three core edges before the edge that raises the request to
  three after it (the request edge is one APB cycle after the first edge,
  in core edges rounded: 10 at 1.0 ns, 9 at 1.1111 and 1.1494 ns). The guard
  that asks for releases on both sides of the clear is unchanged.

Counts at the three periods
---------------------------

``make read-clear-periods`` runs the read_clear run on the RTL of both
patched copies, once with release 1.3's patches (commit ``f3b646d``) and
once with the corrected ones, at 1.0, 1.1111 and 1.1494 ns, in the
simulator, and tabulates the counts (``scripts/read_clear_counts.py``).
Columns: reads of ``COUNTER_RC[0]``; ``SAMPLES`` clears with an event
during the access; ``LOAD_ERRORS`` and ``QUERY_ERRORS`` clears with an event
during the access and with one on every edge; drain releases that counted
before and after the clear.

.. code-block:: text

   side copy  period     RC0 SAMPLES   LOAD_ev  LOAD_all  QUERY_ev QUERY_all  early   late  verdict
   now  900f  1.0        108      31        48        48        12        12      4      3  BENCH PASS
   now  900f  1.1111     120      34        48        48        12        12      4      3  BENCH PASS
   now  900f  1.1494     127      32        48        48        12        12      4      3  BENCH PASS
   now  900m  1.0        108      31        48        48        12        12      4      3  BENCH PASS
   now  900m  1.1111     120      34        48        48        12        12      4      3  BENCH PASS
   now  900m  1.1494     127      32        48        48        12        12      4      3  BENCH PASS
   ref  900f  1.0         95      18        48        48        12        12      0      5  BENCH FAIL
         22933.3 ns ERROR read_clear: too few read-and-clears met an event: 48 LOAD_ERRORS, 12 QUERY_ERRORS on every edge, 18 SAMPLES
         75403.3 ns ERROR read_clear: drain releases around a read-and-clear: 0 before the clear and 5 after, expected some of each
   ref  900f  1.1111     106      20        48        48        12        12      1      4  BENCH PASS
   ref  900f  1.1494     112      24        48        48        12        12      1      4  BENCH PASS
   ref  900m  1.0         95      18        48        48        12        12      0      5  BENCH FAIL
         22933.3 ns ERROR read_clear: too few read-and-clears met an event: 48 LOAD_ERRORS, 12 QUERY_ERRORS on every edge, 18 SAMPLES
         75403.3 ns ERROR read_clear: drain releases around a read-and-clear: 0 before the clear and 5 after, expected some of each
   ref  900m  1.1111     106      20        48        48        12        12      1      4  BENCH PASS
   ref  900m  1.1494     112      24        48        48        12        12      1      4  BENCH PASS
   READ_CLEAR COUNTS PASS

The corrected run gives 31, 34 and 32 ``SAMPLES`` clears with an event (at
least 24 asked, 7 to spare at 1.0 ns), and four releases before the clear
and three after, at every period. The dense phases that give the
``LOAD_ERRORS`` and ``QUERY_ERRORS`` clears are untouched and give the same
48 and 12. The table's script fails when a run of the corrected patches
falls short of these bars or ends without ``BENCH PASS``; the reference's
runs are listed as they ran. ``make signoff`` runs this target, and
``make read-clear-counts-bad`` (in ``make own-checks-bad``) shows the table
failing on release 1.3's logs given as the corrected patches' own and on a
log cut before its ``QUERY_ERRORS`` line:

.. code-block:: text

   fails as it must: short: FAIL: .../short/now_900f_1.0.log: BENCH FAIL: 22933.3 ns ERROR read_clear: too few
       read-and-clears met an event: 48 LOAD_ERRORS, 12 QUERY_ERRORS on every edge, 18 SAMPLES | 75403.3 ns ERROR
       read_clear: drain releases around a read-and-clear: 0 before the clear and 5 after, expected some of each
   fails as it must: cut: FAIL: .../cut/now_900f_1.0.log: counts [0, 5], verdict PASS: the log is incomplete

The applied copies
------------------

``make patch-check`` (``scripts/patch_check.py``) makes both patched copies
from release 1.3's sources and patches and from the working tree's, and
compares them: every RTL file and SRAM model byte for byte (26 files in
each copy, all equal), every hunk of both patches applied at the line that
its header names (``patch`` reports an offset or fuzz and still succeeds,
so any such line fails the check), and each patched bench different only
inside ``run_read_clear`` and ``run_drain_clear``:

.. code-block:: text

   now 900f patch: 42 hunks, each applied at the line that its header names
   now 900m patch: 24 hunks, each applied at the line that its header names
   900f copy: 26 RTL and model files compared byte for byte
   900f copy: reference lines 1400-1403, lines 1400-1412 now, 4 removed and 13 added: run_read_clear
   900f copy: reference lines 1416-1416, lines 1425-1425 now, 1 removed and 1 added: run_read_clear
   900f copy: after reference line 1629, lines 1639-1640 now, 0 removed and 2 added: run_drain_clear
   900f copy: reference lines 1636-1637, lines 1647-1654 now, 2 removed and 8 added: run_drain_clear
   900f copy: reference lines 1658-1658, lines 1675-1675 now, 1 removed and 1 added: run_drain_clear
   900m copy: 26 RTL and model files compared byte for byte
   (the same five differences, 209 lines further down)
   PATCH CHECK PASS

The 900m patch changed in one hunk header only (``@@ -1874,6 +2083,8 @@``
became ``@@ -1891,6 +2100,8 @@``, ``finish_bench``). ``make patch-check-bad``
gives the check three bad inputs, and each fails it:

.. code-block:: text

   fails as it must: rtl_line: FAIL: 900f copy: rtl/dab_regs.sv differs from the reference
   fails as it must: bench_line: FAIL: 900f copy: bench change at reference lines 364-364 outside the allowed tasks: (outside every task)
   fails as it must: old_900m: FAIL: now 900m patch: Hunk #15 succeeded at 2100 (offset 17 lines).

The last is release 1.3's 900m patch on the corrected 900f bench: it still
applies, 17 lines off, which the project's own ``patch -s`` would not show.
With the RTL equal, every layout stage's inputs are unchanged: ``make final
eco feco spare meco grade`` on the built folder after the change ran no
stage, and the release run repeats every revision's figures (run ``s19``).

Wrong copies, mutants and gate level
------------------------------------

The wrong copies still fail, at the released period and at 1.0 ns (``make
feco-bench-bad``, ``make meco-bench-bad``, each also with
``BAD_PLUSARGS=+period_ns=1.0``):

.. code-block:: text

   1.1494 ns
   fails as it must: clear_late +test=read_clear: ERROR read_clear: rejected loads on every edge: COUNTER_RC[5] gave 2801 in 36 reads and COUNTER[5] holds 100, but 2937 events came
   fails as it must: clear_other +test=read_clear: ERROR read_clear: COUNTER[5] read 219 right after a read-and-clear 122 cycles before
   fails as it must: drain_clear_event +test=read_clear: ERROR read_clear: drain released 10 core edges into a read-and-clear: COUNTER_RC[7] pslverr 0 data 0, then COUNTER[7] 0, expected 1 in all
   fails as it must: front_end_ungated +test=read_clear: ERROR read_clear: control output unknown: n_qry_ready x s_val_ready 1 n_sgr_valid 0 s_drn_valid 0
   fails as it must: draining_read_state, draining_sync_reset, old_id (six runs, as in run b02)
   1.0 ns
   fails as it must: clear_late +test=read_clear: ERROR read_clear: rejected loads on every edge: COUNTER_RC[5] gave 3217 in 36 reads and COUNTER[5] holds 115, but 3368 events came
   fails as it must: clear_other +test=read_clear: ERROR read_clear: COUNTER[5] read 242 right after a read-and-clear 140 cycles before
   fails as it must: drain_clear_event +test=read_clear: ERROR read_clear: drain released 11 core edges into a read-and-clear: COUNTER_RC[7] pslverr 0 data 0, then COUNTER[7] 0, expected 1 in all
   fails as it must: front_end_ungated +test=read_clear: ERROR read_clear: control output unknown: n_qry_ready x s_val_ready 1 n_sgr_valid 0 s_drn_valid 0
   fails as it must: draining_read_state (three runs), draining_sync_reset, old_id (two runs)

``drain_clear_event`` (a drain lost when it completes in the clearing
cycle) is caught by the first release that counts after the clear, 10 core
edges into the access at 1.1494 ns and 11 at 1.0 ns, so the new range holds
the clearing cycle at both periods.

The mutant runs of the sign-off command on both patched copies, with the
corrected bench (``make feco-bench``, ``make meco-bench``, at 1.1494 ns,
353 s and 384 s, in a clone of the checkout with the corrected patches),
and on the grade's configuration at 1.0 ns
(``signoff run signoff/dab_engine_1000.toml --only
lock,design,bench,mutants,coverage``, 363 s), leave the survivors of
release 1.3 and no other: 8, 10, 100 and 108 on each. No mutant that was
killed survives. Coverage passes on all three (3 of 3 items).

The gate-level read_clear runs at 1.0 ns on the grade's synthesized and
routed netlists are items of the whole sign-off run, ``k07``, which gives
their times.

The lock
--------

``eco/`` is no longer in the specification's lock, so the corrected patches
pass ``signoff lock``. On copies of the project (outside the repository),
``signoff lock`` passed with an edited ``eco/900f.patch`` and failed with an
edited ``tb/dab_tb.sv`` and with an edited ``tests/cases/backpressure_drn.hex``:

.. code-block:: text

   == copy with an edited patch
   pass files: 0 of 65 locked files are missing or changed
   LOCK PASS
   == copy with an edited tb
   fail files: 1 of 65 locked files are missing or changed: tb/dab_tb.sv
   LOCK FAIL
   == copy with an edited case
   fail files: 1 of 65 locked files are missing or changed: tests/cases/backpressure_drn.hex
   LOCK FAIL

Continuous integration now runs ``signoff lock`` as its first step
(``make lock``) and the grade's bench at 1.0 ns (``make grade-bench``:
``signoff run signoff/dab_engine_1000.toml --only lock,design,bench``)
after the 900m copy's bench, so that a bench change that falls short at
1.0 ns cannot land unseen. The first version of the step passed the check
list to the sign-off command inside a make call, whose commas split it, so
it ran the lock check alone (1 s in a CI run of commit ``92f43d8``); the
check list now sits in a variable, and the step also fails unless the
bench check passed. With release 1.3's patches put back into a clone, the
step fails on the read_clear run at 1.0 ns as it must:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 38 s
           fail run/test=read_clear: BENCH FAIL, after: 22933.3 ns ERROR read_clear: too few read-and-clears met
           an event: 48 LOAD_ERRORS, 12 QUERY_ERRORS on every edge, 18 SAMPLES
   SIGNOFF FAIL dab_engine-1000 (not signed off): 2 passed; failed: bench

and with the corrected ones it passes in 36 s (bench check 34 s). CI's time
with the step is in the release record (``s19``).
