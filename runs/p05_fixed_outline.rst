p05: floorplan on the fixed outline
===================================

The floorplan script used to derive the die and core from the netlist that
it read, so a changed synthesis result would have moved the outline of both
revisions. The outline of the frozen netlist (die 404.676 by 115.830 um,
core inset 2.16 um) now stands in ``flow/settings.tcl`` as numbers, and the
script places into it and reports the starting utilization that the
netlist gives. The floorplan check compares the DEF's die with the
settings and still holds the starting utilization to 52% within half a
point.

``make final`` rebuilt every stage from the floorplan on. The floorplan
report is that of ``p03``, and the routed DEF of ``12_final`` is
byte-identical to the one built before the change (``cmp``), so the
layout and its sign-off figures stand.

.. code-block:: text

   die 404.676 x 115.830 um, core 400.356 x 111.510 um, aspect 3.494
   cells 11977.8 um2 (scan twins), macros 11235.8 um2, start utilization 52.00%, row density 0.359

``make floorplan-check`` passes (start utilization 52.00%, die aspect
3.494). ``make floorplan-check-bad`` fails on settings of a 404.676 by
134.892 um die (aspect 3.000), and on a DEF whose die is not the settings'
outline. The die-area goal of the specification's limits (46,850 to
46,900 um2) is judged by the sign-off runs that follow (``s08``).
