f01: functional ECO of the 900f revision
========================================

The read-and-clear counters and the new ``ID`` were made on the routed
900 MHz database (``13_eco``) by the stage ``14_feco`` (``make feco``,
commit ``a60464a``). Round 1 makes the netlist change of
``flow/feco_edit.tcl``, legalizes the new cells with every other cell
locked, buffers the new nets, routes the changed nets, repairs at the
timing ECO's margins and fills. The 900f configuration's slack check then
judges the round. Each attempt below took about 20 s in the layout tool and
7 min in the slack check.

.. code-block:: text

   feco: 371 cells added, 5 removed: hold16367 u_regs._2136_ hold16400 u_regs._2138_ u_regs._2140_
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0037] Found 6 long wires.
   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
   feco: 749 nets changed, 363 of them had wires
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.

   round flow WNS SS    TNS SS  hold SS  hold FF sign-off WNS SS  hold SS  hold FF slack  added resized moved removed   share
   start        12.8       0.0     44.0     15.3
       1        12.8       0.0     44.0     15.3            25.4     42.5     15.3  pass    394       0     0       8   0.47%

The 394 added instances are the 371 cells of the change, 15 buffers on the
new nets, 5 hold buffers and the three index flops under their new names.
The 8 removed are those three old names, the three gates of the index's
old data logic and two hold buffers that served it. No cell of the
870 MHz layout moved or changed size.

What failed on the way:

- Buffering only the new nets was first tried by marking every other net
  dont_touch before the edit. The database then refuses to connect a new
  pin to such a net (ODB-0373), so the nets are marked after the edit.
- New loads far from their driver, put on existing nets that repair may not
  touch, broke the slew limit there (``u_regs.count_index[1]`` QN, RSZ-9430).
  Each such signal now has its own buffer or inverter beside its driver, and
  only new nets cross the die.
- The first netlist named each new net as its cell, which the sign-off
  command's netlist reader refuses; the nets now end in ``_y``.
- With the index flops under their old names, the equivalence tool gave no
  answer in its 600 s budget against the patched RTL (no relation between
  the registers found), while the 900 MHz netlist against the release
  RTL was proved in 16 s. The same netlist with only the three index flops
  renamed as synthesis of the patch names them (``$_DFFE_PP_``, no longer
  reset) was proved equivalent in 18 s, so the stage renames them in place.
- Without repair in the round, the new paths of the index and the clear
  flag (a flop's own output back through two gates) kept 0.8 ps of hold in
  the flow and +0.3 ps at sign-off. That passed, but under the 15 ps
  margin, so every round now repairs at the margins, which added the 5 hold
  buffers.

The gate-level netlist of the round passes the patched bench's
``read_clear``, ``registers`` and ``reset_apb`` runs and the workload with
34,925 cycles (simulator, cells from the kit's models, random start).
