Integration notes
=================

``dab_engine`` is placed 48 times on the chip, once per cluster, between the
cluster's attention unit to the north and its L2 slice to the south. This note
lists what the cluster integrator must provide and what the block delivers.
Ports, beats and registers are specified in the interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Notes
   * - GDS
     - ``make gds``
     - Standard cells and macros merged; pins on their drawing and label datatypes
   * - LEF abstract
     - ``make views``
     - Outline, pins, and obstructions on M1 to M7
   * - Liberty
     - ``make views``
     - One timing view per corner (SS, TT, FF), each written in a session of its own
   * - Netlist
     - ``make final``
     - Flat Verilog of the routed block, scan included
   * - SPEF
     - ``make final``
     - Extracted parasitics of the routed block
   * - SDC
     - ``constraints/``
     - One file per mode (``func``, ``shift``), in ps and fF

The targets above give the 870 MHz revision (``build/flow/12_final`` and
``build/flow/views``). The 900 MHz revision is the same layout after one ECO
round (``make eco``, ``build/flow/13_eco``), and ``make views-900`` writes its
abstract and timing views to ``build/flow/views_900`` at its own period. Both
revisions have the same outline, pins and macro placement, and the sign-off
command's frozen check compares them.

Pin orders
----------

The floorplan script places every pin; its lists are the pin orders.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
   * - North, above the center
     - M5, 0.288 um pitch
     - West to east: ``n_qry_data[0..127]``, ``n_qry_last``, ``n_qry_valid``,
       ``n_qry_ready``, ``n_sgr_ready``, ``n_sgr_valid``, ``n_sgr_last``,
       ``n_sgr_data[127..0]``
   * - South, below the center
     - M5, 0.288 um pitch
     - West to east: ``s_val_data[0..127]``, ``s_val_last``, ``s_val_valid``,
       ``s_val_ready``, ``s_drn_ready``, ``s_drn_valid``, ``s_drn_last``,
       ``s_drn_data[127..0]``
   * - West, upper part
     - M4
     - North to south: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pstrb``, ``apb_pprot``, ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata``
   * - West, mid-height
     - M4
     - ``core_clk``, ``core_rst_n``
   * - West, lower part
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The north and south orders mirror each other, so the attention unit and the
L2 slice can run straight wires across the abutment.

What the cluster provides
-------------------------

- ``core_clk`` at up to 870 MHz (900 MHz for the second revision) and
  ``apb_clk`` at up to 100 MHz, asynchronous to each other.
- Supply on the M8 straps, which are the block's power pins.
- Port timing within the specification's budgets: north ports 40% of the
  core period, south ports 50%, APB 50% of its period, measured from the mean
  clock arrival at the block's port registers. Every input is driven by the
  equivalent of ``BUFx2_ASAP7_75t_R`` and every output sees at most 6 fF.
- Neighbours that obey valid/ready, and that restart their transfers after a
  core reset, as the interface document requires.

Reset and bring-up
------------------

1. Assert both resets, then release them in either order.
2. Wait until ``STATUS.CORE_RESET`` reads 0 (the clear sweep takes 256 core
   cycles after the core leaves reset).
3. Load the first window from the L2 slice, program the geometry and write
   ``COMMIT``. The window is swapped in once both are done, and
   ``n_qry_ready`` rises.

A core reset alone aborts all four streams and drops a committed geometry
that was not yet swapped in (``STATUS.RECOMMIT``). An APB reset alone leaves
the core computing.
