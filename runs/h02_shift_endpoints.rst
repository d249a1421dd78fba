h02: shift-mode endpoints behind the clock gates
================================================

Run ``h01`` found 20,114 unconstrained endpoints in shift mode and put the
scan inputs down, without proof, to the clock gates. The timer (OpenSTA
3.1.0) read the 900 MHz hand-off folder of release 1.0 (``dab_engine.v`` and
``dab_engine.spef``, which equal those of ``13_eco``, and
``dab_engine_shift.sdc``, written at the slow corner and now named
``dab_engine_shift_slow.sdc``) with the slow-corner Liberty that the flow reads,
through ``scripts/shift_endpoints.tcl``. The script lists the endpoints,
traces each register's clock pin back to a port or a clock gate, sorts each
endpoint by its capturing clock and by the launches in its fan-in, and
fails while any register input or port stays unconstrained. Each run took
about a minute and a half.

.. code-block:: text

   H=build/handoff/900
   TIMING_NETLIST=$H/dab_engine.v TIMING_SPEF=$H/dab_engine.spef TIMING_SDC=$H/dab_engine_shift_slow.sdc \
       SHIFT_OUT=build/h02/held sta -no_splash -exit scripts/shift_endpoints.tcl > build/h02/held.log
   # then the same with SHIFT_GATES=liberty or SHIFT_GATES=logic_dc, SHIFT_OUT=build/h02/$SHIFT_GATES
   # and SHIFT_LISTED=build/h02/held/check_setup.txt, which reports the paths of the listed endpoints

Cause
-----

All 18 clock gates have SE at 1, from ``scan_en``. The timer disables the
gate's unconditional CLK to GCLK arc for that constant and keeps the arc
whose Liberty condition ``ENA+(!ENA*SE)`` is true, which the ASAP7 view
gives for the falling edge only. A flop behind the gate gets the falling
edge of ``core_clk`` alone:

.. code-block:: text

   gate u_front_end.clock_gate.u_icg, SE=1, register u_front_end.add.s2_exponent[0]$_DFF_P_
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 25.81:27.51
     v -> v 25.39:26.92
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 25.68:27.23
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 25.39:26.92
   arrival at u_front_end.add.s2_exponent[0]$_DFF_P_/CLK
   (core_clk v) r ---:--- f 5375.48:5433.14

Such a flop launches nothing (``report_checks -through`` its QN finds no
path), and a path that reaches it from an ungated flop ends as
``(Path is unconstrained)``. The gates clock 10,729 flops (1,745 in the
front end, 1,684 in the scalar unit, 1,441 in each lane and 128 in each of
the 12 gradient stores) and all 12 SRAMs.

.. list-table:: Register inputs and ports in shift mode, gates as the SDC leaves them
   :header-rows: 1

   * - Endpoint
     - Clock
     - Launches in its fan-in
     - Listed by check_setup
     - Count
   * - D
     - ungated
     - an ungated register
     - no, timed
     - 5,865
   * - D
     - ungated
     - gated registers only
     - yes
     - 796
   * - D
     - gated
     - an ungated register
     - no, untimed
     - 2,608
   * - D
     - gated
     - gated registers only
     - yes
     - 8,077
   * - SI
     - ungated
     - an ungated register
     - no, timed
     - 6,350
   * - SI
     - ungated
     - gated registers only
     - yes
     - 305
   * - SI
     - gated
     - an ungated register
     - no, untimed
     - 320
   * - SI
     - gated
     - gated registers only
     - yes
     - 10,409
   * - SRAM inputs
     - gated
     - an ungated register
     - no, untimed
     - 632
   * - SRAM ``wd_in``
     - gated
     - gated registers only
     - yes
     - 512
   * - ``scan_out[1..15]``
     - --
     - gated registers only
     - yes
     - 15
   * - ``scan_out[0]``
     - --
     - an ungated register
     - no, timed
     - 1

check_setup lists exactly the endpoints that only gated registers reach
(8,873 D, 10,714 SI, 512 write-data inputs of the gradient SRAMs and 15
ports, 20,114 in all), which ``h01`` counted without the SRAM inputs. The
3,560 inputs of gated registers that an ungated register reaches are
untimed too, but not listed. Every core chain ends on a flop of lane 0
(``scan_out[1]`` on ``u_lane_0.scatter.read_word[6]``), behind the lane's
gate, while chain 0 ends on ``u_regs.prdata[26]``, clocked by ``apb_clk``
through no gate. The data inputs of ungated flops with ungated launches are
timed in shift mode, so the shift enable does not take the data inputs out
of timing, as ``h01`` had it.

Gates passing the clock
-----------------------

.. code-block:: text

   FAIL: shift mode, clock gates held: 20114 endpoints unconstrained
   PASS: shift mode, clock gates liberty: every endpoint constrained but 0 clock gate test enables
   PASS: shift mode, clock gates logic_dc: every endpoint constrained but 18 clock gate test enables

``SHIFT_GATES=liberty`` reads a copy of the three sequential Liberty files
in which the condition is removed from the conditional CLK to GCLK arc of
the 10 ICG cells of each, so the unconditional arc stays enabled.
``SHIFT_GATES=logic_dc`` reads the kit's files and adds
``set_logic_dc`` on the gates' SE pins after the SDC, which leaves the 18
SE pins themselves listed.

.. list-table:: Shift mode at SS, 900 MHz revision (ps)
   :header-rows: 1

   * - Gates
     - Unconstrained
     - Setup, worst
     - Hold, worst
     - Setup, the 20,114
     - Hold, the 20,114
   * - held by the SDC
     - 20,114
     - +3,543.322
     - +44.029
     - --
     - --
   * - Liberty without the condition
     - 0
     - +3,543.322
     - +44.029
     - +4,723.51 (``scan_out[4]``)
     - +51.84
   * - ``set_logic_dc`` on SE
     - 18
     - +3,543.322
     - +44.029
     - +4,723.51 (``scan_out[4]``)
     - +51.84

The worst hold path over the 20,114 runs from
``u_query_in.g_gradient_store[9].store[76]`` to
``g_gradient_store[4].store[92]``. The sign-off command's own shift-mode
run of the release gave +3.560 ns and +0.042 ns at SS on its own
extraction (``setup_slack_shift_SS_ns``, ``hold_slack_shift_SS_ns``).

Two other setups were tried by hand and are not recommended. With the case
analysis on ``scan_en`` removed, nothing is unconstrained, but the paths
from the ``scan_en`` port itself fail hold by 23.6 ps against its zero
minimum input delay, and with a false path from the port check_setup lists
17,402 endpoints instead. A generated clock on each gate's GCLK (divide by 1
from its CLK) constrains every endpoint but gives -263.6 ps of hold, which
was not looked into further.

Left open
---------

Only the 900 MHz folder was run, at SS alone. The 870 MHz folder has the
same gates and chains, and ``h01`` found the same 20,114 endpoints there.
The ``set_logic_dc`` and Liberty setups were checked with OpenSTA alone, and
another timer may treat the conditional arc differently. The script is a
report and a check of a timer setup for the integrator, and no make target
or CI step runs it.
