e01: flow against sign-off slack on the 870 MHz layout at 900 MHz
=================================================================

The ECO's margins are derived from the difference between the flow's timer
and the sign-off command's on the same layout. The routed 870 MHz layout
(``build/flow/12_final``, run ``p05``) was timed at 1,111.1 ps in both:

- the sign-off command's slack check, ``signoff run
  signoff/dab_engine_900.toml -D eco_stage=12_final --only slack`` (7 min),
  which passed 42 of 42 items with +10.9 ps setup and +15.3 ps hold;
- the flow's timer on the flow's own SPEF, in functional mode with the same
  SDC, with ``report_checks -format end`` for every endpoint at SS (setup
  and hold) and FF (hold).

The sign-off run's per-endpoint slacks were paired with the flow's by
endpoint name (35,892 setup and 35,889 hold endpoints in both).

.. list-table:: Sign-off slack less the flow's slack
   :header-rows: 1

   * - Check
     - Endpoints
     - Least
     - Median
     - Most
   * - Setup at SS, flow slack under 50 ps
     - 94
     - +5.2 ps
     - +12.5 ps
     - +26.4 ps
   * - Setup at SS, flow slack under 100 ps
     - 371
     - +3.9 ps
     - +12.4 ps
     - +26.5 ps
   * - Setup at SS, all
     - 35,892
     - -11.5 ps
     - +2.8 ps
     - +53.4 ps
   * - Hold at FF, flow slack under 50 ps
     - 28,218
     - -7.7 ps
     - -0.7 ps
     - +21.5 ps
   * - Hold at FF, all
     - 35,889
     - -14.5 ps
     - -0.7 ps
     - +22.7 ps

Near the limit the sign-off timer is kinder on setup by 4 to 26 ps, and the
worst setup endpoint (``u_scalar.add.s2_raw[23]``) reads +0.1 ps in the flow
and +10.9 ps at sign-off. On hold at FF it is harsher by up to 7.7 ps; the
worst such endpoints are write data into the value SRAMs (``wd_in``, flow
+20.1 ps, sign-off +15.3 ps). The -11.5 and -14.5 ps ends lie far from the
limits (flow slack over 100 ps on setup and 50 ps on hold).

Decision. The ECO repairs setup to 12 ps and hold to 15 ps of the flow's
slack, the largest amounts by which sign-off was harsher than the flow at
any endpoint (11.5 and 14.5 ps), as ``doc/plan.rst`` derives under "Timing
ECO". A first choice of 0 and 8 ps, from the near-critical endpoints alone,
found nothing to repair, and its layout was byte-identical to the 870 MHz
one. That was set aside, because a repaired endpoint can take the gap of
any other, and because the sign-off command's frozen check cannot judge a
layout that equals its start (``frozen.start is the final layout itself``).
