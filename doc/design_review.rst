Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets, clock, reset and
power plans, and the design's own hazards. A second pass added C1 to C3, and
the read-and-clear change of the 900f revision (release 1.1) had its own
review, which gave F1 to F4. The spare cells of the 900s revision and the
metal-only change of the 900m revision (release 1.2) gave S1 to S7, and the
1 GHz grade, revision 1000 (release 1.3), gave G1 to G4. The grade's
sign-off found G5, and the correction of G5 found G6 (release 1.3.1); the
review of the release 1.3.1 work gave T1 to T5, and the review of the power
recovery of the grade, revision 1000b (release 1.4), gave P1 to P6. The
review of release 1.4 gave N1 and N2, and the review of the clock gating of
the grade, revision 1000c (release 1.5), gave Q1 to Q9. The commit mend of
revision 1000d (release 1.6) gave D1 and D2. Each
row gives the failing case, its severity, the fix now in the plan or the
interface document, and the testbench run or flow run that covers it. Runs
named ``test=...`` are testbench runs (``tb/dab_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Clock gates close during reset. The controllers reach idle at the
       first edge, so a gated flop never sees a reset edge and a result valid
       can stay unknown, or start from a stale 1 and send a false sample beat.
     - Every clock gate's enable is also asserted while its domain is in
       reset and during the clear sweep.
     - Four-state reset simulation (no control output unknown after reset,
       and the control state of the front end, scalar unit and lanes known
       once the clear sweep ends); gate-level runs from random starts.
   * - R2
     - high
     - Utilization counted over the core outside the macros gave a strip only
       4.8 um taller than the 84 um macro columns, with no room for rows.
     - Utilization is cells plus macros over the core, as the placement check
       and the floorplan command count it.
     - Floorplan check in CI; outline derived at RTL freeze.
   * - R3
     - medium
     - The swap was not tied to a commit: a second commit during the first
       window's load gave that window the second geometry, and samples read
       and wrote the wrong pixels with no flag.
     - A commit fills a one-entry slot; the swap waits for it and empties it;
       geometry writes and commits while it is full return ``apb_pslverr``;
       ``STATUS`` shows the slot and a commit count.
     - ``test=commits``: a commit during a load, a late commit, writes while
       the slot is full.
   * - R4
     - medium
     - A port took one beat after its reset asserted: the registered ready
       still read 1 at the next edge, and the beat was lost in reset.
     - Each ready output is forced low by its domain's reset through one gate
       before the pin.
     - ``test=reset_core`` and ``test=reset_apb``: each reset alone in mid-traffic with valid held high;
       no beat taken while ready is 0.
   * - R5
     - medium
     - A core reset alone left the APB handshakes half done: a counter read
       waited for the whole reset, and a commit was lost or kept depending on
       timing that software cannot see.
     - The core's reset and sweep state reaches the APB domain: counter reads
       end at once with ``apb_pslverr``, a commit in progress is dropped and
       ``RECOMMIT`` is set.
     - ``test=reset_core``: a counter read and a commit during a core reset, an
       access in the first cycle after each reset.
   * - R6
     - medium
     - Registering the ready inputs of the output streams halved them: a
       window drained in 2,048 cycles.
     - An output stream's ready input drives its output register's load
       enable directly; input streams use a registered ready and a two-entry
       skid buffer.
     - ``test=workload`` figures; ``test=backpressure`` with ready toggling
       every cycle and at random.
   * - R7
     - medium
     - Two output-gradient buffers gave no slack for one-sample queries: the
       coefficient chain and slot start used exactly the 32 cycles of two
       samples.
     - Three output-gradient buffers.
     - ``test=single``: one-sample queries at 97% of the bank bound or more.
   * - R8
     - medium
     - The ECO budget did not close: with the 870 MHz build repaired to zero
       slack, every endpoint within 38 ps fails at 900 MHz, which takes more
       than the 4% of instances allowed.
     - The 870 MHz flow repairs setup with a 20 ps margin; SLVT at most 20%
       at 870 MHz; the ECO locks unchanged cells during legalization.
     - ECO rounds ``e02``: 7 cells added (0.008% of 86,228), none moved,
       resized or removed, held to 4% by a goal of the 900 MHz sign-off
       (run ``s08``).
   * - R9
     - low
     - The size limit lets synthesis reach three times the planned cells.
     - The limit is a ceiling. The plan's size is corrected per unit at RTL
       freeze, the README compares the placed count with it and with the
       original 52,000, and the outline fixed at RTL freeze bounds the area.
     - README size row, ``doc/plan.rst`` "Size", die-area goal (``s08``,
       ``s09``).
   * - C1
     - medium
     - An asynchronously asserted reset reaches synchronously reset flops at
       different times. An APB reset just before the edge that raises the
       commit request clears the geometry but not the request, and the core
       takes the cleared geometry. A stream ready can also fall in mid-cycle.
     - The reset synchronizer's output passes two further unscanned flops
       before any use, ready gating and clock-gate enables included, so
       assertion and release are both synchronous and timed. The core copies
       the geometry before an APB reset can clear it only with ``core_clk``
       at 5 to 64 times ``apb_clk`` (the plan's "Clocks, resets and test").
     - Reset paths timed as ordinary paths in sign-off; ``test=reset_apb``:
       APB reset asserted around a commit.
   * - C2
     - medium
     - A commit request still high after a core reset refilled the slot with
       the discarded geometry, and the next window ran with it.
     - After a core reset the core takes no commit until the clear sweep has
       ended and it has seen the request low. The APB side refuses commits
       while ``CORE_RESET`` is 1.
     - ``test=reset_core``: a commit request held across a core reset.
   * - C3
     - medium
     - A core reset in mid-transfer left the streams out of step with
       neighbours that were not reset: a held load beat landed at address 0
       and every later window shifted.
     - A core reset aborts all four streams, neighbours restart at a first
       beat, and a load whose last beat is not beat 511 is rejected and
       counted in ``LOAD_ERRORS``.
     - ``test=reset_core`` (load cut at beat 200, drain cut mid-way);
       ``test=protocol`` (early and missing ``s_val_last``).
   * - F1
     - high
     - An APB reset during a read-and-clear abandons the access while the
       core may already have cleared the counter, so its count is lost. If
       the counter index returned to 0 with the APB reset, a request still
       in the synchronizer would clear counter 0 instead of the one read.
     - The interface states that the count may be lost. The index and the
       clear flag are not reset by the APB reset, so a clear can reach only
       the counter that was addressed.
     - ``test=read_clear`` on the patched copy: APB reset swept from 0 to 7
       edges into a read-and-clear of six different counters, no other
       counter changed and later counts consistent, and the first access
       after the reset served (run ``b01``).
   * - F2
     - high
     - The 4% goal counted from the 900 MHz layout would count the
       functional ECO alone and hide the cells of the timing ECO.
     - The 900f configuration's frozen table starts from the 870 MHz layout,
       so ``eco_share_pct`` counts both ECOs against the 870 MHz instances.
     - Sign-off goal ``eco_share_pct`` of ``dab_engine-900f`` and the share
       column of the stage's ``rounds.rpt`` (runs ``f01``, ``s12``).
   * - F3
     - medium
     - The ECO rounds' slack check reads the 900 MHz configuration, whose
       layout variable names the timing ECO's stage, so rounds of a new
       stage would be judged on the wrong layout.
     - The 900f configuration has its own layout variable, and each round of
       ``14_feco`` is judged by that configuration's slack check on the
       round's own database and logged in the stage's own table.
     - ``build/flow/14_feco/rounds.rpt`` (run ``f01``).
   * - F4
     - medium
     - The scan check reads the chain report of the scan stitch, which lacks
       a flop added by the ECO, so the new flop's chain would fail the check
       or go unchecked.
     - The ECO stitches the new flop into the APB chain beside the counter
       index and writes its own chain report (chain 0, 357 flops), which
       this revision's scan check reads.
     - ``make own-checks STAGE=14_feco``: scan shift through all 16 chains
       (run ``s12``).
   * - S1
     - high
     - The spare flops are scan flops of the design's own master, and the
       scan shift and floorplan checks fail on every scan flop on no chain,
       so the 900s revision (170 unchained spare flops) and the 900m
       revision could never pass them.
     - Spares carry the ``spare_`` prefix. Both checks leave out a scan flop
       whose clock pin is on a tie net and whose name has the prefix, and
       still fail on a clocked scan flop on no chain.
     - ``make own-checks`` on 15_spare and 16_meco, and ``make
       spare-checks-bad``: a spare flop with its clock connected but not
       stitched, and a tied flop without the prefix, each fail both checks
       (runs ``f02``, ``f03``).
   * - S2
     - high
     - ``DRAINING`` taken from one drain register falls when the last read
       is issued, while up to nine beats (drain buffer and output register,
       the last beat among them) can still wait on ``s_drn_ready`` at 0.
       Software that waits for it then reads one drain fewer in ``DRAINS``.
       The drain's busy signal is combinational and not fit to cross.
     - ``DRAINING`` spans the drain from its start to its accepted last beat.
       A new core register holds the OR of the drain's busy state and
       ``s_drn_valid``, and only its output crosses.
     - The 900m bench with ``s_drn_ready`` held at 0 before the last beat,
       ``STATUS`` read there and ``DRAINS`` read after ``DRAINING`` falls;
       ``make meco-bench-bad`` fails a copy that takes the read state alone
       (run ``b02``).
   * - S3
     - low
     - A reset ``DRAINING`` synchronizer reads 0 in the first two accesses
       after an APB reset during a drain, although such accesses are served
       normally and ``CORE_RESET`` reads correctly there.
     - The synchronizer is not reset, as the core-busy synchronizer is not.
     - The 900m bench: an APB reset during a drain and a ``STATUS`` read in
       the first cycle after it ends; ``make meco-bench-bad`` fails a copy
       whose synchronizer the APB reset clears (run ``b02``).
   * - S4
     - low
     - Spares are ``dont_touch``, and the database refuses to connect or
       disconnect pins of such instances, so the metal-only stage would stop
       at its first rewire.
     - The stage clears ``dont_touch`` on each spare that it uses and keeps
       it on the rest.
     - The 16_meco stage log and its list of used spares; the database
       first refused the change (ODB-0372) on a tie net, which carries
       ``dont_touch`` as well, and the stage now releases each tie net that
       it changes (run ``f03``).
   * - S5
     - low
     - The functional ECO's proof found no register relation while renamed
       flops kept their old names, and used spare flops would keep spare
       names.
     - The used spare flops are renamed in place to the names that synthesis
       of the twice-patched copy gives the new registers, and the 900m
       frozen table's except list names both.
     - ``make meco-equiv`` (the equivalence tool on the 900m netlist against
       the twice-patched RTL, 18 s) and the 900m sign-off equivalence
       check (runs ``f03``, ``s15``).
   * - S6
     - low
     - A square grid of 24 um pitch leaves the centre of each square 24 um
       (Manhattan) from a cluster, and a metal-only fix cannot add a buffer
       beside a driver.
     - A staggered grid that brings every register within 20 um.
     - The reach figures of the 15_spare stage's spare report: 19.33 um to a
       cluster (run ``f02``); ``make spare-bad`` stops the stage on a grid
       too coarse.
   * - S7
     - low
     - A core reset during a drain changes ``CORE_RESET`` and ``DRAINING``
       on the same core edge, but each crosses on its own synchronizer, so
       one ``STATUS`` read can show a combination that never held.
     - The interface tells software to read ``STATUS`` again at least three
       APB cycles after ``DRAINING`` falls before it takes ``CORE_RESET`` at
       0 as final.
     - Interface text; the 900m bench accepts either value of the other bit
       in that window of a core reset mid-drain (run ``b02``).
   * - G1
     - high
     - The grade's plan counted the whole 373 ps insertion delay against the
       south outputs and set a 320 ps tree budget. The SDC refers every port
       delay to the registers' mean clock arrival, so the insertion cancels
       on port paths. Cutting the tree would buy nothing on the ports, fight
       the clock slew, and move every interface arc of the hand-off Liberty
       against the released views that the cluster is balanced to.
     - The released tree bars stay (400 ps mean insertion at SS; skew, port
       registers and SRAM clock pins within 5% of the period, 50 ps at
       1 GHz), no tree budget is cut, and useful skew or port offsets are
       used only where a path report needs them (none did). The plan's
       clock tree section no longer counts insertion against the ports. The
       integration notes give the arcs' difference from the 900m views.
     - The own clock tree check on the grade's layout (``make
       grade-checks``), and the grade's hand-off Liberty compared with the
       900m folder's (run ``k04``).
   * - G2
     - high
     - A third patch that adds a stage to the scatter multipliers delays
       every gradient write, so the drain starts later and the workload no
       longer gives 34,925 cycles; the scatter loop cannot take a stage at
       all.
     - A patch is allowed only if it keeps every register's cycle behaviour
       at the ports; the scatter loop has no RTL fallback. No patch was
       needed: the layout closes every class at 1.0 ns.
     - The cycle comparison (``make cycles-check``: 34,925 cycles on the
       grade's RTL and netlist at 1.0 ns) and the equivalence proof of the
       grade's netlist against the twice-patched RTL (``make grade-equiv``),
       run ``k04``.
   * - G3
     - high
     - A per-kind reach rule or 5%-of-1 ns tree bars written into the shared
       spare stage and clock check would renumber the 900s clusters, so
       that the 900m frozen table and metal change would name other cells,
       and would judge the released trees by the new bars.
     - The reach rule, the grid, the start, the period and the repair
       margins are settings of each revision (``scripts/grade_settings.mk``);
       the released stages read none of them. The tree bars follow each
       revision's own period in the clock report.
     - The released stages rebuilt after the change: 8_cts to 16_meco give
       the same DEF as release 1.2 (run ``k01``), and ``make signoff`` with
       all six revisions repeats the 900s and 900m figures (run ``s18``).
   * - G4
     - low
     - The grade's plan put the east-west broadcast nets on M6 and M7, but
       M7 is vertical in ASAP7.
     - East-west runs on M6, vertical runs on M5 and M7.
     - The layer report of the long nets (``scripts/net_layers.py``) in the
       run record ``k01``.
   * - G5
     - high
     - The read_clear run that the 900f patch adds ends its last traffic
       phase after a fixed amount of core-clock traffic, while its reads
       are 10 ns APB accesses. At 1.0 ns only 18 read-and-clears of
       ``SAMPLES`` met a sample event against the run's guard of 20 (24 at
       1.1494 ns), so revision 1000's sign-off stayed OPEN (run ``k03``).
       Every count that the run checks matched the bench's own; the
       stimulus fell short of its guard.
     - The run reads and clears ``SAMPLES`` back to back while the first
       window's sample gradient beats flow, then goes on with its 14-entry
       order; the guard is raised to 24 (release 1.3.1). No other check or
       guard of the run changed.
     - ``make read-clear-periods``: 31, 34 and 32 clears with an event at
       1.0, 1.1111 and 1.1494 ns on both patched copies, 18, 20 and 24
       before (run ``k06``); CI's grade bench at 1.0 ns; SIGNOFF PASS of
       revision 1000 (runs ``k07``, ``s19``).
   * - G6
     - high
     - The same run releases a held drain beat 0 to 4 core edges after the
       APB edge that raises the request of a read-and-clear and asks for
       releases on both sides of the clear. The clear follows that edge by
       about as many core edges as the release takes to reach the counter,
       so at 1.0 ns every release counted after the clear (0 before, 5
       after) and the guard failed; at 1.1111 and 1.1494 ns only the first
       counted before. Run ``k03`` printed only the run's first error, so
       this miss was found in the reference runs of ``k06``.
     - Seven releases counted from the access's first APB edge, from three
       core edges before the request edge to three after it, at any core
       period.
     - ``make read-clear-periods``: 4 releases before the clear and 3
       after at each period on both copies (0 and 5 at 1.0 ns before);
       ``make feco-bench-bad``: the drain lost in the clearing cycle is
       caught at 1.1494 and at 1.0 ns (run ``k06``).
   * - T1
     - high
     - A dense phase of ``SAMPLES`` events, built as for ``COUNTER_RC[5]``
       and ``[6]``, never occurs: sample events come only from the test
       data's queries, at most one per 32 core cycles at one channel per
       cycle, and the sample output holds four beats, so a wait for an
       event on every edge times out. A loop that reads until the guard is
       met finds no events once the traffic has ended, and where it does
       finish it has no margin.
     - More read-and-clears of ``SAMPLES`` while samples flow, back to back
       through the first window, ahead of the 14-entry order, with at least
       24 clears with an event at each of 1.0, 1.1111 and 1.1494 ns, which
       the run now asks for itself.
     - The run's counts at the three periods on both patched copies (run
       ``k06``).
   * - T2
     - high
     - The drop analysis could move cells or straps after the grade's
       sign-off was recorded, so the recorded figures, spare reach, proof,
       cycles and hand-off folder would no longer describe the layout.
     - This release changes no layout; the analysis reads the sign-off's
       own voltage files, asks the layout tool's drop solver about grid
       changes on the layout in memory, writing nothing back, and gives
       the cause, the map and what a change would gain and cost.
     - The drop map and the plan's corrected figure (run ``k08``); the
       clean-clone run repeats the grade's figures (run ``s19``).
   * - T3
     - high
     - While ``eco/`` stays in the lock, the first edit of a patch fails the
       lock item of every configuration, and so CI and every sign-off run.
     - The two patches left the lock before the work started. ``signoff
       lock`` passed on a copy with an edited patch and failed on copies
       with an edited ``tb/dab_tb.sv`` or case file. The lock takes the
       corrected patches again after the release run.
     - ``signoff lock`` as CI's first step (``make lock``); the three copies
       in run ``k06``.
   * - T4
     - low
     - "The patch diff touches the read_clear run alone" cannot hold once
       the run grows, because every later hunk header moves, and a 900m
       hunk applied at an offset is hidden by a silent ``patch``.
     - The check is made on the applied copies: every RTL file byte-equal to
       release 1.3's, each patched bench different only inside the
       read_clear run's tasks, and every hunk of both patches at its own
       line (``scripts/patch_check.py``).
     - ``make patch-check`` in ``make signoff``, and ``make patch-check-bad``
       (an RTL line, a bench line outside the run, release 1.3's 900m patch
       17 lines off), run ``k06``.
   * - T5
     - low
     - CI ran the read_clear run only at 1.1494 ns (the 900m copy's bench),
       so a later bench change that falls short at 1.0 ns would land unseen,
       as ``k03`` was found only at the release.
     - CI gains the grade's bench at 1.0 ns (``make grade-bench``:
       ``--only lock,design,bench`` on the grade's configuration).
     - CI's step list and time (run ``s19``).
   * - P1
     - high
     - The ECO round script fixed its hold margin at 15 ps. With the flow's
       hold margin lowered, the first round would pad every end between the
       new margin and 15 ps back to 15 ps, and the saved buffers would
       return after routing.
     - The rounds' hold margin is a revision setting (``ECO_HOLD_MARGIN_PS``,
       15 ps unless set, so the released rounds rebuild the same DEFs). For
       1000b the sign-off's slack run is made on the routed layout before
       the first round, and a round makes hold repair only where the
       sign-off's FF timing of the layout it starts from has an end under
       ``ECO_HOLD_TARGET_PS`` (2 ps). Hold buffers are counted on the final
       database, the rounds' included and spares left out.
     - The released stages rebuilt to the same 28 DEFs (run ``n04``); 1000b's
       round found no end under 2 ps and added nothing, 2,289 hold buffers
       on the final database, +16.5 ps hold at FF (runs ``n04``, ``n05``).
   * - P2
     - high
     - Threshold recovery cannot give a measurable share of the 2 mW: power
       is judged at TT, where the grade's logic cells leak 0.056 mW in all.
     - Threshold recovery is left out; the breakdown decides where the
       power is sought. Recovery by sizing was tried as well and gave
       nothing (run ``n04``).
     - The breakdown (run ``n01``) and the levers' gains apart and together
       (run ``n04``).
   * - P3
     - medium
     - Chains stitched at global placement cannot follow clock leaves, and
       the tree stage pads the old shift links before a later stitch; the
       spare stage copied the global placement's chain report, so a later
       stitch would fail the scan check on every moved link.
     - The tree stage stitches the chains again between the tree and hold
       repair (``SCAN_RESTITCH``, off for the released trees) and writes its
       own chain report, which 1000b's spare stage, scan check and hand-off
       read; chains stay balanced (1,135 or 1,136 core flops) and end on no
       synchronizer's first stage.
     - ``make grade-b-checks`` (scan shift through all 16 chains) and
       ``make scan-stale-bad`` in ``make grade-b-checks-bad`` (runs ``n03``,
       ``n05``).
   * - P4
     - medium
     - The drop target was to be judged before routing in the layout tool's
       solver, which reads about 25% above the sign-off's and puts the SRAM
       terminals near 12.6 mV on any grid, so every grid would fail 1.2%
       there.
     - A grid is judged before routing by the cell terminals' drop per
       channel against revision 1000's grid in the same solver with the
       same power; the 1.2% is held at sign-off only.
     - ``make grade-grid-whatif`` (run ``n02``) and the sign-off drop of
       1000b (run ``n05``).
   * - P5
     - low
     - "power_mw less macro_mw" names a configuration key, which would give
       73.9 mW of logic power, and 38.9 mW rounds 95% of 40.93 mW upward.
     - Logic power is ``power_mw`` less ``macro_power_mw`` of the same run
       (81.0 mW for 1000), with a target of 38.88 mW.
     - The before-and-after table of run ``n04``.
   * - P6
     - low
     - A CI aim of about 25 minutes is looser than the requirements' 20
       minutes, and 1000b needs no CI step of its own.
     - CI keeps to the 20-minute aim as near as the grade's bench allows and
       gains no step for 1000b.
     - CI's time in the release record.
   * - N1
     - medium
     - The seven hand-off folders of release 1.4 were built in the working
       checkout while records were written, so every manifest says "tree
       dirty" and names another commit than the release's, and an
       integrator cannot tie the views to the released commit.
     - A release's hand-off folders are built in the release clone at the
       release commit. Given ``RELEASE_COMMIT``, ``make handoff-check``
       fails on a manifest that names another commit, a dirty tree, or no
       readable commit line.
     - ``make handoff-commit-bad`` in ``make handoff-check-bad`` (a clean
       copy passes, a dirty one, one of the parent commit and two without a
       readable commit fail); the release run's hand-off check with the
       release commit (run ``s21``: eight folders, each naming
       ``44a96295869f`` and a clean tree).
   * - N2
     - low
     - Release 1.4's third power attempt (placement density 0.75) was built
       from an uncommitted copy of the placement script, so its figure
       cannot be rebuilt from committed files.
     - The placement density is a stage setting (``PLACE_DENSITY``), which
       enters the stage's digest only when set and defaults to the released
       0.62. Run ``n04`` names the setting.
     - The released global placement and scan stitch stages were run again
       with the new scripts and gave the same databases (their next stages
       were not redone); the attempt rebuilt with ``PLACE_DENSITY=0.75``
       gave the copy's 39.84 mW (run ``n04``); the release run's DEFs
       (run ``s21``: all 60 equal the checkout's).
   * - Q1
     - high
     - The grade's kept-register setting, which pairs registers by name for
       the proof and the sign-off's logic check, leaves the enable of a kept
       register as a multiplexer, so a trial could gate nothing; the tool's
       automatic mode keeps no hints for the proof.
     - The census opens with gates by unit. Gating is named (one gate by
       name, 4 to 24 registers), never automatic. The setting keeps the
       multiplexers of 194 bits only, and without it synthesis drops 787
       registers and gates fewer bits, so 1000c keeps the released setting.
     - Run ``q01``; the proof of the synthesized netlist with hints (run
       ``q02``); the sign-off's equiv and rtl checks on 1000c (run ``q03``).
   * - Q2
     - high
     - An RTL enable on a register that loads every cycle changes what it
       holds, so a register-paired proof fails by construction and a cycle
       comparison would stand in for a proof.
     - A patch is taken only with a sequential proof at the output ports
       against the twice-patched copy; an undecided proof means no patch.
       The gates from synthesis met the power target, so no patch was made.
     - Runs ``q01`` (the patch as the second attempt) and ``q04`` (the
       target met without it).
   * - Q3
     - high
     - A gated two-flop synchronizer loses a request toggle that arrives
       while it is off, and a gated reset synchronizer holds the reset.
     - No gate on a synchronizer, a reset synchronizer or the APB domain;
       their 371 registers leave the census's pool.
     - Run ``q01`` (371 registers left out); the sign-off's crossings check
       and the bench's APB and reset runs on 1000c (run ``q03``).
   * - Q4
     - medium
     - 1000c needs 41% of the idle units' clock pin power, less the gates'
       own power and a 0.35 mW spread between layouts; repeated layouts
       would count as attempts.
     - The census gives the reachable gain by unit and names the three
       attempts in advance (gates alone, with an RTL patch, with a least
       group width of 2); the sign-off's power reads the clock pins'
       activity of the final netlist.
     - Runs ``q01`` (5.78 mW reachable) and ``q04`` (the first attempt
       reached 31.42 mW against 36.84 mW).
   * - Q5
     - medium
     - 1000b's insertion is 376 ps against the 400 ps bar; a gate at the
       leaf pads every register by its extra delay.
     - The census measures the gate against a BUFx12 leaf at SS and the
       same load (+7.6 to +8.6 ps), so the gates stand at the leaves.
     - The clock tree check on 1000c: 392.2 ps, skew 45.5 ps, port
       registers 18.5 ps (run ``q03``).
   * - Q6
     - high
     - A tree built with a list of tree nets leaves gated branches
       unbalanced, and a copy per leaf region then fails the skew bars.
     - The tree stage builds the tree as released, balancing through the
       gates, and each gating build is judged on the stage's clock report
       before routing.
     - Run ``q02`` (four builds judged, one routed).
   * - Q7
     - high
     - Synthesis takes the gate with the least area per register unless one
       is named; the smallest gate's slew at a leaf's load is several times
       the 50 ps aim.
     - ``ICGx5_ASAP7_75t_R`` is named, with at most 24 registers a gate
       (34 ps of slew at TT at that load).
     - Run ``q01``; the sign-off's clock slew (34.1 ps) and electrical
       checks on 1000c (run ``q03``).
   * - Q8
     - high
     - The proof takes library gates as cells and refuses copies of gates,
       so a gate that stands for an RTL enable or a copy made in layout
       cannot pass, and a shared change would alter every released pass
       line.
     - A proof setting of 1000c's own (``EQUIV_CLOCK_GATES=enables``) lets a
       library gate stand for an enable and lets registers take copies of
       gates; the released proofs do not set it.
     - ``make grade-c-equiv`` (proved, and the pass line names the gates as
       enables) and ``make grade-c-equiv-bad`` (run ``q03``: the bad
       netlist is not passed, but the proof ends without an answer, also
       with the resets named, so the bad input stays a listed miss); the
       same bad netlist fails the workload at gate level
       (``make grade-c-swap-cycles-bad``, run ``q03``).
   * - Q9
     - medium
     - An RTL patch would be new RTL that needs coverage and mutants in CI,
       at about 370 s more.
     - CI gains the full bench checks of a patched copy only if a patch is
       made, with its steps side by side.
     - No patch was made, so CI gained no step; its time is in the release
       record.
   * - D1
     - high
     - The register file starts an access at the edge that ends its setup
       phase. When that edge is the one at which the APB domain enters reset,
       ``apb_pready`` stays 0 and the transfer never completes, yet a
       ``COMMIT`` has raised the commit request, and the core swaps the
       window in before the reset clears the request. Every revision up to
       1000c has this.
     - Revision 1000d (``eco/1000d.patch``): the reset synchronizer's stage
       before its output is brought out, and no access starts while it is 1,
       so a write takes effect only if its transfer completes. The geometry
       then stays for at least two APB cycles after the request rises. The
       layout change connects two spares of the 1000c layout.
     - ``test=commits`` on the thrice-patched copy (run ``d01``): a COMMIT
       sampled on the entering edge has no effect, and one sampled an edge
       earlier completes and is taken; ``make deco-bench-bad``: the run fails
       on the twice-patched RTL and on an over-mend that refuses the earlier
       COMMIT, at 1.0 and 1.1494 ns; ``make grade-d-equiv``: the changed
       netlist proved equal to the thrice-patched RTL (run ``d02``).
   * - D2
     - medium
     - The crossings hold their data stable only within a ratio of the two
       clocks. Outside it an APB reset can clear a commit's geometry before
       the core copies it, a counter read after a cut handshake can return
       another counter, and a short core reset can go unseen in ``STATUS``.
     - The interface and the integration notes require ``core_clk`` at 5 to
       64 times ``apb_clk``, which the plan derives; the sign-off
       configurations' crossing reasons name the ratio.
     - The bench runs at 8.7 and 10 times (``test=reset_apb``,
       ``test=reset_core``, ``test=read_clear`` at 1.1494 and 1.0 ns); the
       bounds themselves were not run in the project's bench.
