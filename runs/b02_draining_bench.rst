b02: DRAINING bench of the 900m revision
========================================

The testbench half of ``eco/900m.patch`` was written from the interface
document alone, by someone other than the patch's RTL author. The sign-off
command allows twelve runs and the 900f bench already has twelve, so the
new checks live in existing runs. The workload run is unchanged and still
gives 34,925 cycles.

A monitor follows the drain at the ports: idle, due (a window end was
accepted and no beat offered yet), and running (from the first beat offered
until the last is accepted), and it counts the four core edges on either
side of a change of the reset pin as changes. Every ``STATUS`` read of
every run compares bit 3 with that state when the state held from four APB
edges before the access until its end, which allows the core register's
cycle and the synchronizer's two to three edges.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - New ``ID``
     - ``registers``, ``reset_apb``
     - 0x0DAB0003, also for an ``ID`` read held across an APB reset
   * - Whole drains under back-pressure
     - ``backpressure`` (seeds 1 and 2)
     - ``STATUS`` 0 before the first drain; a poller beside the commits;
       ``DRAINING`` rises and falls exactly three times over three drains,
       and every judged read agrees (659 and 372 reads judged at 0 and 1
       with seed 1, 490 and 274 with seed 2)
   * - Last beats held (S2)
     - ``backpressure`` last window, ``reset_apb`` first window
     - The last eight beats held, then the last alone: ``STATUS`` shows
       ``DRAINING`` at 1 and ``DRAINS`` does not yet count the drain; after
       release, ``STATUS`` is polled until ``DRAINING`` reads 0, and
       ``DRAINS`` then counts it
   * - Core reset mid-drain (S7)
     - ``reset_core``
     - ``DRAINING`` at 1 before the reset, either value of ``CORE_RESET``
       accepted until ``DRAINING`` reads 0, and the read three APB cycles
       later shows ``DRAINING`` 0 and ``CORE_RESET`` 1
   * - APB reset mid-drain (S3)
     - ``reset_apb``
     - Four APB resets over the held last beat; a ``STATUS`` read started 0
       to 3 edges after the pin rises reads exactly 0x8
   * - First access after each reset
     - all runs with resets
     - The release bench's cases, all still passing

``make meco-runs`` passes the five changed runs on the twice-patched copy.
``make meco-bench-bad`` applies three wrong patches on top of it, and each
fails in the runs named for it:

.. code-block:: text

   draining_read_state (backpressure seeds 1 and 2, reset_apb):
     STATUS 00030001: DRAINING is 0, expected 1 from the drain stream
     DRAINS right after DRAINING fell: COUNTER[7] is 2, expected 3
   draining_sync_reset (reset_apb):
     STATUS 00000000 in the first access 1 edges after an APB reset over a held drain, expected DRAINING alone
   old_id (registers, reset_apb):
     read of 000: got 0dab0002 expected 0dab0003

The target fails when a named run passes and when a fault has no run named.
``make meco-bench`` (the sign-off command's lock, design, bench, coverage
and mutant checks on the twice-patched copy) passed in 6 min:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 12 runs pass in 1.3 s of simulation
   * - Coverage
     - 99.69% of lines (1,299 of 1,303), 99.64% of branches (547 of 549);
       only lines 181 to 184 of ``dab_fp_add.sv`` are not reached
   * - Mutants
     - 28 of 30 (93.3%) overall, 18 of 20 (90%) on control; survivors 8,
       10, 100 and 108, as on the 900f copy (``m01``, ``s12``)

The draw held no mutant in the new logic. A hand-made one,
``draining <= busy`` (the output register's valid left out), fails both
``backpressure`` runs. The extra ``STATUS`` reads draw on the bench's
shared random state, so the random ready patterns of ``backpressure``
differ from the 900f bench's; seed 1's fixed windows 0 and 2 and its
long-stall check are unchanged.
