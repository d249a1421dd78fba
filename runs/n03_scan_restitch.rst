n03: scan chains stitched again in the tree stage
=================================================

Revision 1000 stitches its 16 chains at global placement, by place alone.
Once the tree is built, consecutive flops of a chain often hang on
different leaf buffers, and hold repair pads those shift links. With
``SCAN_RESTITCH=1`` the tree stage runs ``flow/scan_restitch.tcl`` after
the SRAMs are hung on the tree and before timing repair, so that the
shift links are stitched again in clock-leaf order.

Rule
----

The chains of ``6_scan_stitch/chains.txt`` are read and traced back
through the netlist from every SI pin and scan_out buffer, and the stage
stops if a link differs. Chain 0 keeps the apb_clk flops and chains 1 to 15
the core_clk flops. In each domain the flops are grouped by their leaf, the
cell that drives their CLK net (a tree buffer or a clock gate). Leaves are
sorted by the mean place of their flops into rows of equal flop count, two
rows for every chain of the domain. Even rows are taken west to east and odd
rows east to west, and the flops of a leaf by x in the same direction, so
every chain starts and ends near the scan ports on the west edge. The core
order is cut into 15 chains whose sizes differ by one flop at most. A chain
that would end on a synchronizer's first stage swaps that flop with the
last flop before it, as at the stitch.

Each SI pin is connected to its predecessor's own QN net. The scan_in
buffers stay at the ports, each scan_out buffer is moved onto its chain's
new last flop and legalized, and buffers left driving nothing are removed.
The stage writes ``8_cts/chains.txt`` in the stitch's format and
``8_cts/scan_restitch.rpt``.

Test
----

The tree stage was run twice on revision 1000's ``7_detail_place``, with
the grade's periods and margins (``CORE_PERIOD_PS=1000``,
``SETUP_MARGIN_PS=12``, ``HOLD_MARGIN_PS=15``): once as released in
``build/restitch_test/base`` and once with ``SCAN_RESTITCH=1`` in
``build/restitch_test``. The first run rebuilt the released
``build/flow_1000/8_cts`` DEF byte for byte. Each stage took about two
minutes.

Links from ``scan_restitch.rpt`` (run n03, totals over the 16 chains;
"shared" counts links whose two flops hang on one leaf):

.. list-table::
   :header-rows: 1

   * - Chains
     - Leaves
     - Links on a shared leaf
     - Links across leaves
     - Link length (um)
   * - as stitched
     - 1,369
     - 11,294
     - 6,078
     - 38,053
   * - restitched
     - 684
     - 16,704
     - 668
     - 48,586

After the restitch, a chain enters each of its leaves once, so it has one
link across leaves fewer than it has leaves. Chain 0 went from 302 crossings to 16. The links are 28%
longer, because a leaf's flops are taken together even where a place-only
order would not take them.

Stage results, both runs (the hold repair's counts in the stage logs, and
hold buffers counted as ``hold*`` instances in netlists written from the
stage databases):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold endpoints before repair
     - Hold buffers
     - Hold buffers on shift links
     - Cells
     - Area (um2)
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - as released
     - 2,725
     - 3,760
     - 1,894
     - 83,221
     - 13,011.9
     - +25.7
     - +15.0
   * - restitched
     - 952
     - 1,989
     - 114
     - 81,442
     - 12,890.2
     - +12.7
     - +15.0

The hold buffer counts include those that the setup pass inserts (26 and
23). A hold buffer is counted as being on a shift link when it is passed
while tracing an SI pin back to its flop (a script in the test folder,
not committed). Clock skew did not change (core_clk
27.4 ps at SS in both runs).

.. code-block:: text

   hold repair: 952 endpoints with hold violations, 1966 hold buffers inserted
   scan restitch: 6078 links across leaves before, 668 after

Checks on the restitched netlist:

.. code-block:: text

   scan netlist: pass, 16 chains of 17388 flops (17388 scan flops in the netlist), 206 inverters between elements, ...
   scan chains: 16 of 16 pass, lengths 359 1135 1135 1135 1136 1135 1135 1135 1136 1135 1135 1135 1136 1135 1135 1136, 1208 shifts

The first line comes from ``scripts/scan_chains.py`` with the new chain
report, and the second from ``make scan-sim`` with ``SCAN_NETLIST`` and
``SCAN_REPORT`` set to the restitched stage and ``CHECKS`` set to the test
folder.

Bad input
---------

``make scan-stale-bad`` (``scripts/restitch.mk``) gives the scan check a
restitched netlist (``SCAN_NETLIST``) and the global placement's chain
report (``STALE_REPORT``). It passes only when the link trace fails with
links that differ from the report, and when the shift simulation has run
to its summary. In n03, the trace failed on the test netlist as expected:

.. code-block:: text

   scan netlist: chain 0: net scan_out[0] comes from u_regs.origin_x[0][1]$_SDFFE_PP0P_, the report has u_regs.pready_reg$_SDFFE_PP0P_
   scan netlist: FAIL, 16 chains of 17388 flops (17388 scan flops in the netlist), ...

When the restitched report was given as ``STALE_REPORT``, the target
failed. Note that the shift simulation alone still passed with the stale
report (16 of 16 chains), because the restitch keeps every chain's length
and inversion. Only the link trace detects a stale report.

Not checked
-----------

The test used revision 1000's hold margin of 15 ps and its own tree
settings, not the settings that revision 1000b takes with its other
levers. Nothing was routed or signed off, so shift timing and hold at
sign-off after the restitch were not checked, and neither was the effect on
the ECO rounds and the spare stage, which must read ``8_cts/chains.txt``.
The drop in setup slack at SS from +25.7 to +12.7 ps, which is still
above the 12 ps margin, was not traced to its paths. Equivalence was not
run, because the restitch only changes nets that are constant in functional
mode (scan_en held low).
