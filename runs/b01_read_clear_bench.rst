b01: read-and-clear bench of the 900f revision
==============================================

The patched bench (testbench half of ``eco/900f.patch``) was written from
the interface document alone, by someone other than the patch's RTL
author. It reads ``ID`` as 0x0DAB0002, no longer expects an error on reads
of 0x180 to 0x19C, and adds one run, ``+test=read_clear``. A first version
with three new runs failed the sign-off command's design check
(``fail bench/runs: 14 runs (at most 12)``), so all new cases are one run.

.. list-table::
   :header-rows: 1

   * - Part of ``read_clear``
     - What it checks
   * - Clears in the cycle of an event
     - Rejected loads and malformed query headers arrive on every core edge
       while counters 5 and 6 are read and cleared back to back. The cleared
       values plus a final plain read must equal the bench's own count. An
       access counts as covered when the ports showed an event on every
       edge from 16 edges before it to its end: 48 covered clears of
       ``LOAD_ERRORS`` and 12 of ``QUERY_ERRORS``, ending in 8 of 8 core
       clock phases (at least 24 and 8 required).
   * - Under traffic
     - Two windows under backpressure while every counter is cleared in
       turn; the sums hold for all eight counters.
   * - Back to back
     - Two clears in a row, a plain read after a clear and a clear after a
       plain read, each against a known count; the 0x180 + 4 i mapping.
   * - Writes
     - A write to each ``COUNTER_RC`` gives ``apb_pslverr`` and every counter
       keeps its count.
   * - Core reset
     - Clears during the reset end at once with ``apb_pslverr`` and data 0;
       clears in flight as the pin falls (six delays); back-to-back clears
       across the end of the reset and its sweep with exact sums.
   * - APB reset
     - A reset from 0 to 7 edges into a clear of counters 5, 0, 3, 6, 1
       and 7: no other counter changes and later counts agree (five
       accesses abandoned with their count lost, three completed); the first
       access 1 to 7 edges after the pin rises is served.

On the patched copy, ``make feco-runs`` passes ``read_clear`` and
``registers``, and all 12 runs pass in the simulator with the workload at
34,925 cycles. ``make feco-bench`` (the sign-off command's lock, design,
bench, coverage and mutant checks on the patched copy) passed with 99.69%
of lines and 99.63% of branches covered and a mutant score of 90% overall
and 90% on control.

``make feco-bench-bad`` applies two wrong patches on top of the copy, and
``read_clear`` fails on both:

.. code-block:: text

   clear_late: ERROR read_clear: rejected loads on every edge: COUNTER_RC[5] gave 2801 in 36 reads and COUNTER[5] holds 100, but 2937 events came
   clear_other: ERROR read_clear: COUNTER[5] read 219 right after a read-and-clear 122 cycles before

With the clear one core cycle late, exactly one event is lost per clear.
The ``registers`` run passes on both, as it should. An empty mutation makes
the target fail, so it does not pass by default.

The interface text left two points open, which the bench accepts either
way: whether a read in the clear sweep counts as during a core reset (the
text now says that every counter read ends with ``apb_pslverr`` and data 0
while ``CORE_RESET`` reads 1), and whether an access whose setup phase falls
on the edge at which the APB reset ends is served.
