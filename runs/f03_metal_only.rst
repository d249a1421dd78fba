f03: metal-only change of the 900m revision
===========================================

The stage ``16_meco`` (``make meco``, ``flow/meco.tcl`` with the netlist
change of ``flow/meco_edit.tcl``) read the 900s database (``15_spare``) and
made the 900m function with its spares alone. Round 1 took 17 s in the
layout tool and 6.5 min in the 900m configuration's slack check, which
passed, so no repair round was needed.

.. code-block:: text

   meco: 17 spares used, 50 connections changed; renamed: spare_052_flop_1 {u_drain.draining$_DFF_P_} spare_076_flop_1 {u_regs.u_drain_sync.meta$_DFF_P_} spare_076_flop_0 {u_regs.u_drain_sync.q$_DFF_P_}
   meco: 1273 spare and tie cells left unused
   meco: 42 nets changed, 25 of them had wires

   round flow WNS SS    TNS SS  hold SS  hold FF sign-off WNS SS  hold SS  hold FF slack spares links  added resized moved removed
   start        12.3       0.0     44.2     15.3
       1        12.3       0.0     44.2     15.3            25.4     42.8     15.3  pass     17    59      0       0     0       0

The 17 spares are 3 flops, 3 buffers, 3 NAND2, 2 NOR2, 4 inverters and 2
AOI22 from clusters 014, 052, 060, 068, 071 and 076; the identifier's
change takes the tie-high net of cluster 076 and no cell. The stage checks
that every instance, fill and taps included, keeps its master and place
(the three renamed flops under their new names), and the router's DRC check
found no violation. Every connection that the edit changed, from the
stage's ``connections.rpt``:

.. code-block:: text

   # spare_052_flop_1 renamed u_drain.draining$_DFF_P_
   # spare_076_flop_1 renamed u_regs.u_drain_sync.meta$_DFF_P_
   # spare_076_flop_0 renamed u_regs.u_drain_sync.q$_DFF_P_
   # instance pin old_net new_net
   spare_014_buf_0 A spare_014_lo _11156_
   spare_014_buf_0 Y - meco_drain_not_offered
   spare_052_nand_0 A spare_052_hi _11172_
   spare_052_nand_0 B spare_052_hi _11130_
   spare_052_nand_0 Y - meco_drain_first
   spare_052_nand_1 A spare_052_hi _11131_
   spare_052_nand_1 B spare_052_hi _11132_
   spare_052_nand_1 Y - meco_drain_upper
   spare_052_nor_0 A spare_052_lo meco_drain_first
   spare_052_nor_0 B spare_052_lo meco_drain_upper
   spare_052_nor_0 Y - meco_drain_quiet
   spare_071_nand_0 A spare_071_hi meco_drain_quiet
   spare_071_nand_0 B spare_071_hi _11129_
   spare_071_nand_0 Y - meco_drain_busy
   spare_052_inv_1 A spare_052_lo meco_drain_busy
   spare_052_inv_1 Y - meco_drain_not_busy
   spare_052_aoi A1 spare_052_hi meco_drain_not_busy
   spare_052_aoi A2 spare_052_hi meco_drain_not_offered
   spare_052_aoi B1 spare_052_lo net3617
   spare_052_aoi B2 spare_052_lo net3617
   spare_052_aoi Y - meco_drain_next
   u_drain.draining$_DFF_P_ CLK spare_052_lo clknet_leaf_109_clock_trunk_center_out
   u_drain.draining$_DFF_P_ D spare_052_lo meco_drain_next
   u_drain.draining$_DFF_P_ QN - meco_drain_draining_n
   spare_052_inv_0 A spare_052_lo meco_drain_draining_n
   spare_052_inv_0 Y - meco_drain_draining
   spare_060_buf_0 A spare_060_lo meco_drain_draining
   spare_060_buf_0 Y - meco_drain_crossing_1
   spare_068_buf_1 A spare_068_lo meco_drain_crossing_1
   spare_068_buf_1 Y - meco_drain_crossing_2
   u_regs.u_drain_sync.meta$_DFF_P_ CLK spare_076_lo clknet_leaf_14_apb_clk
   u_regs.u_drain_sync.meta$_DFF_P_ D spare_076_lo meco_drain_crossing_2
   u_regs.u_drain_sync.meta$_DFF_P_ QN - meco_drain_sync_meta_n
   spare_076_inv_1 A spare_076_lo meco_drain_sync_meta_n
   spare_076_inv_1 Y - meco_drain_sync_meta
   u_regs.u_drain_sync.q$_DFF_P_ CLK spare_076_lo clknet_leaf_14_apb_clk
   u_regs.u_drain_sync.q$_DFF_P_ D spare_076_lo meco_drain_sync_meta
   u_regs.u_drain_sync.q$_DFF_P_ QN - meco_drain_sync_q_n
   spare_076_nor_1 A spare_076_lo u_regs._0402_
   spare_076_nor_1 B spare_076_lo meco_drain_sync_q_n
   spare_076_nor_1 Y - meco_status_draining
   spare_076_aoi A1 spare_076_hi feco_apb_start_y
   spare_076_aoi A2 spare_076_hi meco_status_draining
   spare_076_aoi B1 spare_076_lo feco_prdata_3_y
   spare_076_aoi B2 spare_076_lo feco_prdata_3_y
   spare_076_aoi Y - meco_prdata_3_n
   spare_076_inv_0 A spare_076_lo meco_prdata_3_n
   spare_076_inv_0 Y - meco_prdata_3
   u_regs.prdata\[3\]$_SDFFE_PP0P_ D feco_prdata_3_y meco_prdata_3
   feco_prdata_0 A2 feco_apb_not_id_read_y spare_076_hi
   u_drain.draining$_DFF_P_ SI spare_052_lo _02811_
   u_drain.draining$_DFF_P_ SE spare_052_lo net8014
   g_lane_pipe\[1\].u_in_pipe.g_stage.data_stage\[0\]\[125\]$_DFF_P_ SI _02811_ meco_drain_draining_n
   u_regs.u_drain_sync.meta$_DFF_P_ SI spare_076_lo u_regs._0346_
   u_regs.u_drain_sync.meta$_DFF_P_ SE spare_076_lo net11298
   u_regs.shape_w\[0\]\[5\]$_SDFFE_PP0P_ SI u_regs._0346_ meco_drain_sync_meta_n
   u_regs.u_drain_sync.q$_DFF_P_ SI spare_076_lo meco_drain_sync_meta_n
   u_regs.u_drain_sync.q$_DFF_P_ SE spare_076_lo net11298
   u_regs.shape_w\[0\]\[5\]$_SDFFE_PP0P_ SI meco_drain_sync_meta_n meco_drain_sync_q_n

The crossing runs from the drain register beside the read sequencer (spare
flop at x = 201.7 um, y = 80.2 um) to the synchronizer beside the
``STATUS`` read logic at the west edge (x = 2.4 um, y = 113.1 um), 232 um
Manhattan, through spare buffers at (135.5, 87.5) and (68.9, 99.4) um, so
each stretch is 74 to 80 um, below the 100 um that the stage allows. The drain register joined a core chain of 1,135 flops (now
1,136) after its nearest chain flop, and the synchronizer's two flops are
neighbouring links of chain 0 (357 flops, now 359).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off slack (round 1)
     - +25.4 ps setup at SS, +15.3 ps hold at FF, the 900f and 900s figures
   * - Equivalence tool, 900m netlist against the twice-patched RTL
       (``make meco-equiv``)
     - EQUIVALENT in 18 s, with the three flops under their synthesized
       names
   * - The same on a copy whose status NOR2 is a NAND2
       (``make meco-equiv-bad``)
     - NOT-EQUIVALENT (exit 1) in 88 s
   * - Own checks (``make own-checks STAGE=16_meco``)
     - Pass: 16 chains shift (359 and 1,135 or 1,136 flops), 169 spare
       flops left out, reset simulation of the twice-patched RTL, floorplan
       and clock checks
   * - Workload cycles on the 900m netlist
     - 34,925, as on its RTL

Two faults were found on the way and fixed in the scripts. The tie nets
carry ``dont_touch`` too, and the database refused to disconnect a spare's
input from one (ODB-0372); the stage now releases each tie net that it
changes and holds it again after routing. The first spare-flop choice took
an already renamed flop a second time, since used spares were tracked by
name; they are now tracked by instance.
