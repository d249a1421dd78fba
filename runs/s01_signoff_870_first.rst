s01: first whole sign-off at 870 MHz
====================================

The first whole run of the sign-off command on the routed 870 MHz GDS of
``p03`` (commit ``6baf6a7``) passed 26 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
     - Fix
   * - ``structure``
     - unread inputs ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pwdata[31:30]``
     - The registers are word-aligned, no field reaches bits 31:30, and no
       register is protected, as the interface specifies.
     - Listed under ``[[allow]]`` with that reason (commit ``b157376``).
   * - ``crossings``
     - the configuration and counter handshakes and their data unlisted
     - The request, acknowledge and busy flags pass two-flop synchronizers,
       and the geometry, index and snapshot are held by the handshake.
     - Listed as ``synchroniser`` and ``qualified`` crossings (commit
       ``b157376``).
   * - ``record``
     - no ``runs/signoff.csv``
     - No run had been recorded.
     - Recorded by ``s02``.

Both listings passed when the two checks ran alone on the same layout. The
run's figures were those of ``s02``: setup slack +49.2 ps at SS, hold slack
+15.3 ps at FF, coverage 99.8% of lines and of branches, and DRC, LVS, IR
drop and gate-level simulation passed.
