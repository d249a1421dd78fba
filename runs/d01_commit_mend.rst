D01: the register file's commit mend and its test
=================================================

A ``COMMIT`` whose APB transfer an APB reset refuses was still taken. The
register file starts an access at the ``apb_clk`` edge that ends its setup
phase, and ``apb_pready`` is ``pready_reg`` gated by the APB domain's reset.
When the setup phase is sampled on the edge at which the domain enters
reset, the register file raises the commit request on that edge, while
``apb_pready`` is 0 from the same edge on, so the transfer never completes.
The reset restores the geometry and ``STATUS`` one edge later, but the
request has been high for one APB cycle, and a core at 1.0 GHz takes it in
four core cycles. The window is swapped in with the geometry written before,
and afterwards ``STATUS`` reads ``SLOT_FULL``, ``RECOMMIT`` and ``COMMITS`` at
0, so software commits again and that geometry waits for the next swap.
Both released patches keep the lines concerned, so every revision up to
1000c has the fault.

Mend
----

``eco/1000d.patch`` is a third patch on the twice-patched copy. The reset
synchronizer brings out the stage before its output (``rst_next``, the
reset that the next edge applies), and the register file starts no access
while it is 1:

.. code-block:: text

   assign start_access = psel & ~pready_reg & ~waiting & ~rst_next;

A write started on any other edge completes at the next one, since the
domain's reset can be 1 no earlier than the edge after it. So a write takes
effect only if its transfer completes, and the geometry stays for at least
two APB cycles after the request rises. The counter index and clear flag
follow ``start_access`` as before. The other mend that was considered,
raising the request only at the completing edge, leaves the core one APB
cycle less to copy the geometry before an APB reset clears it (design
review C1) and was not made.

Test
----

The bench half of the patch adds ``run_commit_reset``. The bench already has
the twelve runs that the sign-off command allows, so the task runs in the
``commits`` run after ``run_commits`` and a return to the start-of-run state
(``restart_run``, both resets and the bench's stream state). With the first
window loaded, the geometry written and the slot empty, it drives a
``COMMIT`` by hand with ``apb_rst_n`` falling 1 ps before an APB edge E0:

- part A samples the setup phase at E1, the edge at which the domain enters
  reset, and drops the transfer after one access cycle with ``apb_pready``
  at 0. No window may swap in (``n_qry_ready`` watched on every core cycle
  up to 200 core cycles after the reset, ``WINDOWS`` read), and ``STATUS``
  must show the slot empty. Software then commits again, and that commit is
  taken and its window runs. Failures begin with "refused COMMIT".
- part B samples the setup phase at E0, so the transfer completes at E1 with
  ``apb_pready`` at 1, and the window must swap in (``WINDOWS`` 2). Failures
  begin with "completed COMMIT". The remaining windows of the data set then
  run to the end with every counter and value read checked.

``make deco-bench-bad`` runs the ``commits`` run on two wrong copies, at 1.0
and 1.1494 ns, and passes only if each fails on its message:

.. code-block:: text

   fails as it must: unmended at 1.0 ns: 17244.0 ns ERROR commits: refused COMMIT swapped a window in: n_qry_ready rose
   fails as it must: unmended at 1.1494 ns: 19003.8 ns ERROR commits: refused COMMIT swapped a window in: n_qry_ready rose
   fails as it must: commit_refused_early at 1.0 ns: 21084.0 ns ERROR commits: completed COMMIT did not see apb_pready at 1 in its access phase
   fails as it must: commit_refused_early at 1.1494 ns: 23273.7 ns ERROR commits: completed COMMIT did not see apb_pready at 1 in its access phase

``unmended`` is the twice-patched RTL with the new bench, the fault as
found: ``n_qry_ready`` rises 4.2 ns after E1 at 1.0 ns. ``commit_refused_early``
(``tests/cases/commit_refused_early.patch``) is an over-mend that also blocks
an access while the synchronizer's first stage is cleared, so it refuses the
part B commit too. On the thrice-patched copy every run of the bench passes
at 1.0 ns (``make grade-d-bench``: 16 of 16 bench items, 38 s), and the
``commits`` run also at 1.1494 ns.

.. list-table:: The commits run, before and after the mend
   :header-rows: 1

   * - Copy
     - 1.0 ns
     - 1.1494 ns
   * - Twice-patched RTL, new bench
     - BENCH FAIL (refused COMMIT, 2 errors)
     - BENCH FAIL (refused COMMIT, 2 errors)
   * - Thrice-patched RTL
     - BENCH PASS at 29,533 ns
     - BENCH PASS at 32,903 ns
   * - Over-mend
     - BENCH FAIL (completed COMMIT, 3 errors)
     - BENCH FAIL (completed COMMIT, 3 errors)

The sign-off command's coverage and mutant checks on the thrice-patched copy
at 1.0 ns pass with the survivors of the twice-patched copy, 8, 10, 100 and
108 (93.3% of all, 90% of control mutants).

Not checked
-----------

The case is driven once per part, with the pin low for 2.5 APB cycles and
falling 1 ps before an APB edge, so the domain enters reset exactly two
edges after the pin falls. Other pin lengths and fall times were not swept.
Part B relies on the core taking the request within the two APB cycles
before the reset clears it, which it does in about 4 ns. ``restart_run``
brings back the state that ``run_commit_reset`` relies on and is not a
general reset of the bench after any run; a failure in the closing checks
of the second half reads like one of ``run_commits`` and is told apart by
its time.
