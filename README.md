# dab_engine

`dab_engine` is the backward pass of multi-scale deformable attention for a
training accelerator: one 32-channel head at a time, over a resident window of
up to 128 pixels on four feature levels. It takes a query stream of output
gradients and samples from the north, returns the sample gradients north,
loads value windows from the south and drains FP32 gradient windows back
south. It is one flat ASAP7 block with 12 SRAM macros, signed off at 870 MHz
first and carried to 900 MHz by timing ECO rounds on the frozen layout
(release 1.0). Release 1.1 adds the 900f revision: read-and-clear event
counters and a new identifier, made by a functional ECO on the 900 MHz
layout. Release 1.2 adds the 900s revision, the 900f layout with spare cells
in its base layers, and the 900m revision, a metal-only change on it that
adds the `DRAINING` status bit and a new identifier with those spares
alone. Release 1.3 adds revision 1000, the 1 GHz grade: the 900m function
implemented again from synthesis at 1.0 ns in the same outline, macro
columns and pin order, with spares in its base. Release 1.3.1 corrects the
stimulus of the bench run that the 900f patch adds, so that revision 1000
signs off at 1.0 GHz; no layout changed. Release 1.4 adds revision 1000b,
the grade's power recovery: revision 1000's netlist laid out again with a
core grid that feeds every macro channel, scan chains stitched in clock-leaf
order and a third of the hold buffers. From release 1.4 on, 1000b is the
grade's hand-off. Release 1.5 adds revision 1000c, the grade's clock
gating: the twice-patched copy synthesized again with register clock gates
and laid out in the same outline, macro columns and pins. Release 1.6 adds
revision 1000d, the grade's commit mend: a metal-only change on the 1000c
layout after which the register file starts no APB access on the edge at
which the APB domain enters reset, so that a write takes effect only if
its transfer completes. From release 1.6 on, 1000d is the grade's
hand-off.

![routed layout by unit](doc/layout_design.png)

The routed 870 MHz layout (run `p05`, `make design-picture`), with cells
coloured by unit: the register file at the west end, the four lanes with
their SRAM columns along the south edge (black bars mark the macros' pin
sides, facing each lane's channel), the center between lanes 1 and 2, the
pin groups, and the core clock trunk with the two tree levels below it.

![cells of the 900f functional ECO](doc/layout_900f_eco.png)

The cells that the 900f revision's functional ECO added to the 900 MHz
layout (run `f01`, `make feco-picture`), each drawn larger than it is: the
APB side of the change beside the register file at the west edge, and the
clear decode and the gates in front of the 256 counter flops, which sit
together by the counter snapshot's synchronizer.

**Status: release 1.6 in preparation.** Revision 1000d, the grade's
commit mend, gives SIGNOFF PASS with `--record` and with `--release` at
1.0 GHz (+39.0 ps setup, +15.0 ps hold, 112.4 mW with 31.42 mW of logic,
1.05% drop), and its proof, own checks, cycle count (34,925) and hand-off
folder pass, in the checkout and again in a clean clone of commit
`5299126`, whose hand-off folder was built at `b79e226` and read back with
that commit named (run `d02`). In the same clone at `f596dc4` every
revision's layout was built, and the steps of `make signoff` passed one by
one: the patch check, the read_clear counts, the own checks of all nine,
the six proofs, the cycle comparison (34,925 cycles in 15 runs), and the
sign-off runs of 870, 900, 900f and 1000c (1000d's at `5299126`), each
SIGNOFF PASS with its record check; `make own-checks-bad` passed too. The
sign-off runs of 900s, 900m, 1000 and 1000b were not repeated, and the release run, `make signoff` on all nine revisions in a
clean clone as one call, was not made, so release 1.6 is not recorded.

Revision 1000d carries the commit mend (design review D1, run `d01`). In
every earlier revision, a write whose setup phase is sampled on the
`apb_clk` edge at which the APB domain enters reset takes effect although
`apb_pready` stays 0, and a `COMMIT` written so can swap a window in. In
1000d no access starts on that edge, so a write takes effect only if its
transfer completes. It is the only revision with the mend: the 870 MHz and
900 MHz revisions keep the function that the requirements freeze, and
900f to 1000c keep their layouts. Its function is the twice-patched copy
with `eco/1000d.patch`, whose bench half adds the case to the `commits`
run (`make deco-bench-bad`: the run fails on the twice-patched RTL and on
an over-mend). Its layout is a metal-only change on 1000c's (`make
grade-d`, `signoff/dab_engine_1000d.toml`): a spare NAND2 and inverter gate
the start of an access, eight pin connections change, and 1000c's figures
stay (3,230 hold buffers, 394.3 ps insertion by the sign-off). From release
1.6 on, 1000d is the grade's hand-off. A first attempt laid the
thrice-patched copy out anew with 1000c's settings; it signed off but
ended with 3,441 hold buffers (target at most 3,393) and 400.1 ps
insertion by the sign-off, and `make grade-d` at commit `e18ca88` builds
it (run `d02`).

Closed for release 1.6: revision 1000d's sign-off and `--release`, its
targets, proof, own checks with their bad inputs, cycles and hand-off
folder, the design review's D1 and D2, and the interface's clock ratio
(`core_clk` at 5 to 64 times `apb_clk`, derived in `doc/plan.rst`) and
register rules. Open: the release run; the required 52% starting
utilization, which 1000c and 1000d miss at 50.12% (table below); the
ratio's bounds, which the bench does not run (it runs 8.7 and 10 times);
and the items of release 1.5 below.

The design is built at `CHANNELS_PER_CYCLE` = 1, and the sign-off
command runs the bench at that setting only, so lines that only setting 2
elaborates ran in no test. `make bench-setting2` runs copies of the bench
at setting 2 (`scripts/bench_setting.py`) on the released RTL (its 11
runs at 1.1494 ns) and on the thrice-patched copy (its 12 runs at
1.0 ns): 22 pass (workload 18,536 cycles, 99.37% of the bank bound of 16
cycles a sample), and the copy's read_clear run is a listed miss: 18
`SAMPLES` read-and-clears meet a sample event, against the 24 that its
stimulus goal asks, because at setting 2 the samples flow twice as fast
past the 10 ns APB reads; its other checks pass. `make
bench-setting2-bad` puts a fault that only setting 2 elaborates, the dot
unit's partials taken one cycle early, into both RTL trees, and every run
fails at the sample gradient port. Both are steps of continuous
integration (run `b03`). The 900f and twice-patched copies, gate netlists,
coverage and mutants are not run at setting 2.

Release 1.5 is commit `44a9629` (run `s21`). Its record, as it stood at
that release:

`make signoff` in a fresh
clone of that commit with an empty build folder rebuilt every layout of the
eight revisions and exited 0 in 220 minutes (13,205 s, run `s21`):
**SIGNOFF PASS on all eight revisions**, 870, 900, 900f, 900s, 900m, 1000
and 1000b with release 1.4's figures, and revision 1000c at 1.0 GHz
(+39.0 ps setup, +15.0 ps hold, 112.4 mW, 1.05% drop), with the patch
check, the read_clear counts, the own checks, the five equivalence proofs
and the cycle comparison (34,925 cycles in 13 runs) passing. `--release`
passes on revision 1000c (run `q03`), and `signoff/pending` is empty.
In the same clone, the eight hand-off folders were built at the release
commit, each manifest naming it and a clean tree, and `make handoff-check`
given that commit read all eight back; `make handoff-check-bad`
passes there, and `make own-checks-bad` in the checkout.

Release 1.5 adds revision 1000c, the clock gating of the 1 GHz grade, and
names it the grade's hand-off from this release on: it has the function,
outline, macro columns and pins of revisions 1000 and 1000b, and on the
workload draws 31.42 mW of logic power against 1000b's 40.12 mW (target
36.84 mW), with the same drop, because its register gates stop the clocks
of registers that hold their value. It costs 941 more hold buffers than
1000b (3,230, target at most 3,393) and 18 ps more clock insertion at SS.
Revision 1000c (`make grade-c`, `signoff/dab_engine_1000c.toml`) gives
+39.0 ps setup, +15.0 ps hold in both modes and 1.05% drop (run `q03`).
Synthesis gates 8,516 of the 17,396 registers with 422 leaf-strength
gates, none on a synchronizer or in the APB domain, every gate opened by
`scan_en`; after global placement the gates are split into 644 by
register region, and the tree is built through them as released
(392.2 ps insertion, 45.5 ps skew). The census that chose the settings,
the tree builds judged before routing, the steps' gains apart and together
and an idle engine's power (an estimate: 6.6 mW of logic against 1000b's
10.0 mW) are runs `q01`, `q02`, `q04` and `q05`.

Closed at this release: revision 1000c's sign-off and `--release`, its
logic power, setup, hold, hold buffer, drop, routing, SLVT and clock tree
targets, its own checks with their bad inputs (a gate's test enable tied
low fails the scan shift), its proof with the gates as enables, the class
report's gates and gated registers against the census, its drop map,
picture and hand-off folder with all eight read back at the release
commit, the arcs against 1000b in the integration notes, and the design
review's N1, N2 and Q1 to Q9. Open: the proof's bad netlist, a copy of a
gate moved to another group's enable, is not passed but ends undecided,
also with the resets named, rather than with the difference found, and
stays a listed miss (`make grade-c-equiv-bad`); the same netlist fails the
workload at gate level (`make grade-c-swap-cycles-bad`, run `q03`). The
proof's pass line names the gates as enables but not the copies of gates,
since that allowance acts only on registers paired one to one, which this
netlist cannot be (run `q03`). Also open, unchanged: what the sign-off
runs estimate or leave out (`runs/s08_signoff_900.rst`), the 900s layout's
reach to the nearest spare of one kind, which exceeds 20 um for six kinds
(up to 21.90 um for OAI22, `runs/f02_spare_cells.rst`), revision 1000's
drop of 1.76%, which 1000b and 1000c replace, and the mutant survivors, 8,
10, 20, 100 and 108 on release 1.0's sources and 8, 10, 100 and 108 on
both patched copies and at 1.0 ns, 1000c's run included
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).

Release 1.4 is commit `ee396a2` (run `s20`). Its record, as it stood at
that release:

`make signoff` in a fresh
clone of that commit with an empty build folder rebuilt every layout of the
seven revisions and exited 0 in 177 minutes (10,631 s, run `s20`): **SIGNOFF PASS on
all seven revisions**, 870, 900, 900f, 900s, 900m and 1000 with release
1.3.1's figures, and revision 1000b at 1.0 GHz (+44.3 ps setup, +16.5 ps
hold, 121.1 mW, 1.05% drop), with the patch check, the read_clear counts,
the own checks, the four equivalence proofs and the cycle comparison
(34,925 cycles in 12 runs) passing. `--release` passes on revision 1000b
(run `n05`), and `signoff/pending` is empty.

Release 1.4 adds revision 1000b, the power recovery of the 1 GHz grade,
and names it the grade's hand-off from this release on: it has revision
1000's function, netlist, outline and pins, and gives a cluster 0.7% more
of the supply's 2% budget, a third of the hold buffers and 0.8 mW less
logic power. Its levers are settings of the stages that the released
revisions leave unset (run `n04`): a core grid with two strap pairs of
each net in every macro channel (drop 1.76% to 1.05%, run `n02`), scan
chains stitched again in the tree stage in clock-leaf order (run `n03`),
a hold margin from the flow-to-sign-off comparison with the kit's delay
buffers for hold repair and ECO rounds that pad only where the sign-off
puts an end under 2 ps (6,786 hold buffers to 2,289), a fixed slew aim for
the tree's leaves, and a 2 ps setup margin, chosen from a breakdown of
revision 1000 (run `n01`).

Closed at this release: revision 1000b's sign-off and `--release`, its
drop, hold buffer, hold, setup and routing targets, its own checks with
their bad inputs, proof, cycles and hand-off folder with all seven read
back, and the design review's P1 to P6. Open: revision 1000b's logic power
of 40.12 mW against its target of 38.88 mW, missed after three attempts
(the plan's four levers, 40.24 mW; with the setup margin, 40.12 mW; with a
denser placement, 39.84 mW, within the spread of one layout to another):
the clock tree and the registers' clock pins take 28.2 of the 40.9 mW, and
the largest source left, 8.0 mW at the clock pins of registers that are
idle for most of the workload, needs clock gating in the RTL (run `n04`).
Also open, unchanged: what the sign-off runs estimate or leave out
(`runs/s08_signoff_900.rst`), the 900s layout's reach to the nearest spare
of one kind, which exceeds 20 um for six kinds (up to 21.90 um for OAI22,
`runs/f02_spare_cells.rst`), revision 1000's drop of 1.76%, which 1000b
replaces, and the mutant survivors, 8, 10, 20, 100 and 108 on release
1.0's sources and 8, 10, 100 and 108 on both patched copies and at 1.0 ns
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).

![static drop of revision 1000b](doc/drop_map_1000b.png)

Revision 1000b's static drop, drawn as the grade's below (run `n05`,
`make grade-b-drop-map`): the channels' rails are fed from both sides, and
the worst terminal of each net is now an SRAM pin.

Release 1.3.1 is commit `c9bb113` (run `s19`). Its record, as it stood at
that release:

`make signoff` in a fresh
clone of that commit with an empty build folder rebuilt every layout of the
six revisions and exited 0 in 140 minutes (8,377 s, run `s19`):
**SIGNOFF PASS on all six revisions**, 870, 900, 900f, 900s and 900m with
release 1.3's figures and revision 1000 at 1.0 GHz (+42.2 ps setup,
+14.3 ps hold, 121.9 mW, 1.76% drop), with the own checks, the three
equivalence proofs and the cycle comparison (34,925 cycles in 11 runs)
passing. `--release` passes on revision 1000 (run `k07`), and
`signoff/pending` is empty.

Release 1.3.1 corrects the stimulus of the read_clear run that the 900f
patch adds, which fell short of two of its own guards at 1.0 ns because
its reads are 10 ns APB accesses (design review G5, G6): it now reads
`SAMPLES` back to back while the first window's samples flow (31, 34 and
32 clears with an event at 1.0, 1.1111 and 1.1494 ns, against 18, 20 and
24 before; the guard is raised from 20 to 24), and its drain releases
span the clearing cycle at any period (run `k06`). Both patched copies'
RTL is byte for byte release 1.3's (`make patch-check`), so no layout
changed; every killed mutant is still killed; the wrong copies still fail
at 1.0 and 1.1494 ns. Continuous integration runs the lock first and the
grade's bench at 1.0 ns (`make grade-bench`).

Closed at this release: revision 1000's sign-off and `--release` with
coverage (99.8% lines and branches) and mutants (93.3%, 90% control)
measured at 1.0 ns (`k07`); where the grade's drop lies and why, with its
map and the plan's figure corrected (`k08`, below); all six hand-off
folders read back (`k09`); the design review's G5, G6 and T1 to T5. Open:
what the sign-off runs estimate or leave out (`runs/s08_signoff_900.rst`),
the 900s layout's reach to the nearest spare of one kind, which exceeds
20 um for six kinds (up to 21.90 um for OAI22; the 20 um target is met to
a cluster, `runs/f02_spare_cells.rst`), the grade's static drop of 1.76%,
which leaves the cluster grid 0.24% of the 2% limit until a later
revision doubles the core M5 straps (about 1.05% expected, `k08`), and the
mutant survivors, 8, 10, 20, 100 and 108 on release 1.0's sources and 8,
10, 100 and 108 on both patched copies and at 1.0 ns, of which 108 gives
the design's outputs from every start state in two-state simulation
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).

![static drop of the 1 GHz grade](doc/drop_map_1000.png)

The grade's static drop, VDD above and VSS below, in 2 um bins (run `k08`,
`make grade-drop-map`), dark blue for none to red for 90% of the 2%
budget, macros outlined grey, M8 strap rows ticked at the edges, the worst
terminal of each net crossed: both lie on the top rails of a 22 um channel
between macro columns that keeps one core M5 strap of that net.

Release 1.3 is commit `f3b646d` (run `s18`). Its record, as it stood at
that release:

`make signoff` in a fresh clone
of that commit with an empty build folder rebuilt every layout of the six
revisions in 149 minutes and exited 0 (run `s18`): SIGNOFF PASS for the
870, 900, 900f, 900s and 900m revisions with their release 1.2 figures,
SIGNOFF OPEN for revision 1000 (below), and the own checks, the three
equivalence proofs and the cycle comparison (34,925 cycles in 11 runs)
passing on all. Revision
1000 is built by its stages from committed files (`make grade`,
`build/flow_1000`) in the 870 MHz layout's outline, macro columns and pin
order. Its netlist is proved equal to the twice-patched RTL, its workload
gives 34,925 cycles at gate level at 1.0 ns, and every register lies within
20 um of the nearest spare of each kind (19.47 um at most). Its sign-off
at 1.0 ns with the specification's limits passed every layout, timing,
power, drop, frozen, equivalence and RTL check (+42.2 ps setup, +14.3 ps
hold), but its verdict is **SIGNOFF OPEN**, not PASS, and `--release`
fails (runs `k03`, `k05`): the locked bench's `test=read_clear` run fails
at 1.0 ns on the RTL itself (18 read-and-clears of `COUNTER_RC[0]` met a
sample event, the run asks for 20; 24 met one at 1.1494 ns), which fails
the bench, gate-level, coverage and mutant items that need it. The bench is
locked for this release, so these five items stand in `signoff/pending`
with that reason. 1.0 GHz itself is met: no frequency miss is pending.

The five released revisions repeat their release 1.2 figures. Closed at
this release: the grade's plan section, the design review's G1 to G4, the
grade's layout, spares, proof, cycles, own checks with their bad inputs
and hand-off folder (runs `k01` to `k04`), the 900m ECO share's cause
(below), the first line of run `s16`'s excerpt (explained in
`runs/s16_release_1_2.rst`), and a bad input of its own for the cycle
comparison's exclusion of unused spare flops (`make cycles-spare-bad`).
Open: the five read_clear items of revision 1000 (`signoff/pending`), what
the sign-off runs estimate or leave out (`runs/s08_signoff_900.rst`), the
900s layout's reach to the nearest spare of one kind, which exceeds 20 um
for six kinds (up to 21.90 um for OAI22; the 20 um target is met to a
cluster, `runs/f02_spare_cells.rst`), the grade's static drop of 1.76%,
which leaves the cluster grid 0.24% of the 2% limit, and the mutant
survivors, 8, 10, 20, 100 and 108 on release 1.0's sources and 8, 10, 100
and 108 on both patched copies, of which 108 gives the design's outputs
from every start state in two-state simulation
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).

Release 1.2 is commit `90a1c44` (the 900s and 900m revisions, runs `s16`
and `s17`).
Release 1.1 is commit `bbc7f57` (the 900f revision, runs `s13` and `s14`).
Release 1.0 is commit `669ba34` (870 MHz and 900 MHz revisions, run
`s10`). Its RTL and bench are unchanged in this release, so it rebuilds
from `rtl/` and `tb/` as recorded, and releases 1.1 to 1.3.1 from the patches
in `eco/` applied to copies of them. The stage scripts gained the grade's
settings, which the released stages do not read: rebuilt, they give the
same DEFs (run `k01`).

The RTL is frozen at commit `93ba829`, and the outline was fixed at the
freeze (die 404.676 by 115.830 um, core inset 2.16 um, in
`flow/settings.tcl`), as `doc/plan.rst` derives under "RTL freeze".

## Targets and results

Figures of the five released revisions from the release 1.2 run `s16` (commit `90a1c44`), which release 1.3's run `s18`, release 1.3.1's run `s19`, release 1.4's run `s20` and release 1.5's run `s21` repeat; those of revision 1000 from runs `k01` to `k08`, those of revision 1000b from runs `n01` to `n05`, and those of revision 1000c from runs `q01` to `q05`, which run `s21` repeats, and those of revision 1000d from runs `d01` and `d02`.

| Item | Target | 870 MHz revision | 900 MHz revision | 900f revision | 900s revision | 900m revision | 1000 revision (the 1 GHz grade) | 1000b revision (the grade's power recovery, release 1.4) | 1000c revision (the grade's clock gating, release 1.5) | 1000d revision (the grade's commit mend, release 1.6) |
|---|---|---|---|---|---|---|---|---|---| --- |
| Core clock | 870 MHz, then 900 MHz by ECO, and 1.0 GHz for the grade; setup and hold slack >= 0 at every corner | +49.2 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +42.2 ps setup, +14.3 ps hold at 1.0 GHz (SIGNOFF PASS and `--release`, runs `k07`, `s19`) | +44.3 ps setup, +16.5 ps hold in both modes at 1.0 GHz (SIGNOFF PASS and `--release`, runs `n05`, `s20`) | +39.0 ps setup, +15.0 ps hold in both modes at 1.0 GHz (SIGNOFF PASS and `--release`, run `q03`) | +39.0 ps setup, +15.0 ps hold in both modes at 1.0 GHz (SIGNOFF PASS and `--release`, run `d02`) |
| Hold buffers and logic power (the grade's new bases' own targets) | hold buffers at most 3,393 with +2 ps hold at FF; logic power at most 38.88 mW for 1000b, 36.84 mW for 1000c | -- | -- | -- | -- | -- | 6,786 hold buffers; 40.93 mW | 2,289 hold buffers, +16.5 ps; 40.12 mW (missed, run `n04`) | 3,230 hold buffers, +15.0 ps; 31.42 mW against 36.84 mW (runs `q03`, `q04`) | 3,230 hold buffers, +15.0 ps; 31.42 mW against 36.84 mW (1000c's layout, run `d02`) |
| ECO budget | at most 4% of the 870 MHz instances | -- | 7 cells added, none moved, resized or removed (0.008%) | both ECOs: 401 added, 8 removed, none moved or resized (0.47%) | three ECOs: 1,691 added, 8 removed, none moved or resized (1.97%) | no cell moved or resized and no master changed; the three spare flops renamed in place to their registers' names count as 3 removed and 3 added, hence the sign-off share of 0.0068% (6 of 87,911); base layers of 900s kept | -- (a new base; one ECO round at the ECO margins changed no cell) | -- (a new base; the sign-off found no hold end under 2 ps, so the ECO round changed no cell) | -- (a new base; the sign-off found no hold end under 2 ps, so the ECO round changed no cell) | metal-only on 1000c: 2 spares connected, 8 pin connections changed; no cell added, moved, resized or removed |
| Placed cells | corrected plan about 86,200 (original estimate 52,000, ceiling 104,000) | 86,228 (72,791 synthesized, CHANNELS_PER_CYCLE = 1) | 86,235 | 86,621 (73,101 synthesized from the patched copy) | 87,911 (86,621 and 1,290 spare cells) | 87,911 (73,104 synthesized from the twice-patched copy) | 87,751 (86,311 and 1,440 spare cells; 73,494 synthesized from the twice-patched copy at 1.0 ns) | 83,272 (81,832 and 1,440 spare cells; revision 1000's synthesized netlist) | 79,186 (77,746 and 1,440 spare cells; 64,249 synthesized from the twice-patched copy with 422 register clock gates) | 79,186, 1000c's (1,438 spare cells left) |
| Spare cells | every register within 20 um of a cluster (for 1000: of the nearest spare of each kind) | -- | -- | -- | 86 clusters, 19.33 um | 17 of them used, 1,273 left in the spare map | 96 clusters, 18.15 um to a cluster, 19.47 um to the nearest spare of each kind | 96 clusters, 18.11 um to a cluster, 19.52 um to the nearest spare of each kind | 96 clusters, 18.04 um to a cluster, 19.52 um to the nearest spare of each kind | 1000c's 96 clusters; a NAND2 and an inverter used, 1,438 spare cells left |
| Die area | 46,850 to 46,900 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2, same outline, macros and pins | 46,873.6 um2, same outline, macros and pins | 46,873.6 um2, same outline, macros and pins | 46,873.6 um2, 1000c's base layers |
| Starting utilization | 52% in the outline fixed at RTL freeze (floorplan check: within half a point) | 52.00% | the 870 MHz floorplan | the 870 MHz floorplan | the 870 MHz floorplan | the 870 MHz floorplan | 52.23% | 52.23% (revision 1000's netlist) | 50.12%, missed: its register clock gates replace about 9,000 enable multiplexers in the fixed outline, and 52% would take cells added to reach a size; the floorplan check holds it to its own start | 50.12%, 1000c's floorplan, missed as for 1000c |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries | the same RTL | 99.67%, 99.65% | the 900f RTL | 99.67%, 99.65% | 99.67%, 99.65% at 1.0 ns | 99.67%, 99.65% at 1.0 ns | 99.67%, 99.65% at 1.0 ns | 99.67%, 99.65% at 1.0 ns |
| Workload cycles at gate level | equal on RTL and every netlist | 34,925 | 34,925 | 34,925 | 34,925 | 34,925 (`make cycles-check`) | 34,925 at 1.0 ns | 34,925 at 1.0 ns | 34,925 at 1.0 ns | 34,925 at 1.0 ns |
| SLVT share | at most 25% (flow aim 20%) | 2.4% | 2.4% | 2.4% | 2.4% | 2.4% | 5.6% | 3.7% | 3.6% | 3.6% |
| Static IR drop | at most 2% | 1.28% | 1.32% | 1.32% | 1.32% | 1.32% | 1.76% on VDD, 1.59% on VSS, at the top rails of two macro channels fed by one M5 strap of the net (run `k08`) | 1.01% on VDD, 1.05% on VSS, target 1.2% on each (core grid with two strap pairs in every macro channel, runs `n02`, `n05`) | 1.01% on VDD, 1.05% on VSS, target 1.2% on each (run `q03`) | 1.01% on VDD, 1.05% on VSS, target 1.2% on each (run `d02`) |
| Power per engine (estimate, typical SRAM views) | -- | 112.0 mW | 114.0 mW | 114.0 mW | 114.0 mW | 114.0 mW | 121.9 mW | 121.1 mW; logic 40.12 mW against 1000's 40.93 mW, target 38.88 mW missed after three attempts (run `n04`) | 112.4 mW; logic 31.42 mW against 1000b's 40.12 mW, target 36.84 mW met (runs `q03`, `q04`) | 112.4 mW; logic 31.42 mW, target 36.84 mW met (run `d02`) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same RTL | 99.7% lines, 99.6% branches (patched copy) | the 900f copy | 99.7% lines, 99.6% branches (twice-patched copy) | 99.8% lines, 99.8% branches at 1.0 ns (run `k07`) | 99.8% lines, 99.8% branches at 1.0 ns (run `n05`) | 99.8% lines, 99.8% branches at 1.0 ns (run `q03`) | 99.8% lines, 99.8% branches at 1.0 ns, thrice-patched copy (run `d02`) |
| Mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | the same RTL | 93.3% (28 of 30), 90% (18 of 20) | the 900f copy | 93.3% (28 of 30), 90% (18 of 20) | 93.3% (28 of 30), 90% (18 of 20) at 1.0 ns, the same survivors (run `k07`) | 93.3% (28 of 30), 90% (18 of 20) at 1.0 ns, the same survivors (run `n05`) | 93.3% (28 of 30), 90% (18 of 20) at 1.0 ns, the same survivors (run `q03`) | 93.3% (28 of 30), 90% (18 of 20) at 1.0 ns, the same survivors (run `d02`) |
| Clock trees | insertion at most 400 ps at SS, skew and port registers within 5% of the period | core 373.0 ps, skew 22.6 ps, ports within 8.0 ps; APB 168.9 ps | the same tree | the same tree, one APB sink added | the same tree; spare flops are no sinks | the same tree, one core and two APB sinks added | its own tree: core 383.2 ps, skew 24.4 ps, ports within 8.6 ps (bar 50 ps); APB 169.4 ps | its own tree, leaves at a fixed 50 ps slew aim: core 372.3 ps, skew 29.2 ps, ports within 9.6 ps; APB 152.6 ps | its own tree through 644 register clock gates: core 392.2 ps, skew 45.5 ps, ports within 18.5 ps; APB 155.1 ps | 1000c's tree: core 392.2 ps (394.3 ps by the sign-off), skew 45.5 ps, ports within 18.5 ps; APB 155.1 ps |
| Scan | 16 chains that shift | 16 of 16 | 16 of 16 | 16 of 16 (chain 0 with the clear flag, 357 flops) | 16 of 16, 172 unused spare flops on no chain | 16 of 16 (chain 0 359 flops, one core chain 1,136), 169 unused spare flops | 16 of 16, 192 unused spare flops on no chain | 16 of 16, stitched again in the tree stage in leaf order (668 links across leaves, from 6,078), 192 unused spare flops on no chain | 16 of 16, stitched again in the tree stage; every register gate opened by `scan_en` (a gate tied low fails the shift), 192 unused spare flops on no chain | 16 of 16, 1000c's chains (no flop changed) |
| Reset | no control output unknown after reset | 8 of 8 outputs and 32 gated control states known | the same RTL | 8 of 8 outputs and 32 gated control states known (patched RTL) | the 900f RTL | 8 of 8 and 32 known (twice-patched RTL) | 8 of 8 and 32 known (twice-patched RTL) | 8 of 8 and 32 known (twice-patched RTL) | 8 of 8 and 32 known (twice-patched RTL) | 8 of 8 and 32 known (thrice-patched RTL) |
| Equivalence of the ECO netlist with its RTL | proved | -- | -- | proved equal to the patched RTL (`make feco-equiv`), and SIGNOFF PASS of the equiv and rtl checks | SIGNOFF PASS of the equiv and rtl checks against the 900f synthesis and RTL | proved equal to the twice-patched RTL (`make meco-equiv`), and SIGNOFF PASS of the equiv and rtl checks | proved equal to the twice-patched RTL (`make grade-equiv`), and SIGNOFF PASS of the equiv and rtl checks | proved equal to the twice-patched RTL (`make grade-b-equiv`), and SIGNOFF PASS of the equiv and rtl checks | proved equal to the twice-patched RTL with its gates as enables (`make grade-c-equiv`), and SIGNOFF PASS of the equiv and rtl checks | proved equal to the thrice-patched RTL with its gates as enables (`make grade-d-equiv`), and SIGNOFF PASS of the equiv and rtl checks |

The sign-off runs are recorded in `runs/`, with the figures of the last
recorded runs in `runs/signoff.csv`. The sizes per unit and the reasons why
the design is larger than the original estimate are in `doc/plan.rst`
under "Size".

![spare clusters of the 900s revision](doc/layout_900s_spares.png)

The 86 spare clusters that the 900s revision adds to the 900f layout (stage
`15_spare`, `make spare-picture`), each drawn larger than it is: a staggered
grid over the band of rows above the macros, the center, the lane channels
and the register file's column, which brings every register within 19.33 um
of a cluster.

![routed layout of the 1 GHz grade by unit](doc/layout_1000.png)

The grade's routed layout with its spares (run `k02`, `make
grade-picture`), coloured by unit as above: the same macros, pins and clock
trunk as the 870 MHz layout, every cell placed anew.

![routed track usage of the 1 GHz grade](doc/congestion_1000.png)

Routed track usage of the grade in 4 um bins over M2 to M7 (run `k01`,
`scripts/congestion_map.py`), dark blue for none to red for 90% and more,
macros outlined grey; the global router's three gcell edges over their
adjusted capacity, each with free tracks, are ringed white at the foot of
lane 1's gradient macro, and the busiest bins lie under the south pins.

## Hand-off

`make handoff` writes one folder per revision under `build/handoff` (GDS,
LEF abstract, Liberty at SS, TT and FF, flat netlists with and without
physical cells, SPEF, a stand-alone SDC per mode and corner, the pin order, the ECO
of every revision after the first, the map of the free spare cells for the
900s, 900m, 1000, 1000b, 1000c and 1000d revisions, and a manifest with checksums and the
commit): `870`, `900`, `900f`, `900s`, `900m`, `1000`, `1000b`, `1000c`
and `1000d`. The grade's hand-off is `1000d` from release 1.6 on: 1000c's
layout with the commit mend. In release 1.5 it was `1000c`, with register
clock gates and 8.7 mW less logic power than `1000b` on the workload, at
the same drop. From release 1.4 to 1.5 it was `1000b`: the same function, netlist, outline
and pins as `1000`, with 0.7% more of the 2% drop budget left to the
cluster. A release's folders are built in the release clone at the
release commit, so that each manifest names that commit and a clean tree.
`make handoff-check RELEASE_COMMIT=<commit>` then also fails on a manifest
that names another commit, a dirty tree, or no commit that it can read.
`doc/integration.rst` describes the
folders, the `ID` of each revision, the pin orders (`doc/pin_order_870.csv`,
`doc/pin_order_900.csv`, `doc/pin_order_900f.csv`, `doc/pin_order_900s.csv`,
`doc/pin_order_900m.csv`, `doc/pin_order_1000.csv`,
`doc/pin_order_1000b.csv`, `doc/pin_order_1000c.csv`,
`doc/pin_order_1000d.csv`), the spare map and its use, power and drop, the
grade's interface arcs against the 900m views, 1000b's against 1000's,
1000c's against 1000b's and 1000d's against 1000c's, and what the cluster
provides.

## Building

```
make place        # synthesis, floorplan, power grid, scan, placement
make ci           # what continuous integration runs (the test command)
make signoff      # every revision to GDS, each with the whole sign-off and the own checks
make eco          # the 900 MHz revision: ECO rounds on the routed layout
make feco         # the 900f revision: the patched copy, its synthesis, and the functional ECO on the 900 MHz layout
make feco-runs    # the patched copy's read-and-clear and register runs in the simulator
make feco-bench-bad               # the read-and-clear run on wrong patches, which it must fail
make feco-equiv   # the 900f netlist proved equal to the patched RTL
make spare        # the 900s revision: spare clusters added to the 900f layout
make spare-bad    # the spare stage on a grid too coarse, at which it must stop
make meco         # the 900m revision: the twice-patched copy, its synthesis, and the metal-only change on the 900s layout
make meco-runs    # the twice-patched copy's changed runs in the simulator
make meco-bench-bad               # those runs on wrong patches, which they must fail
make meco-equiv   # the 900m netlist proved equal to the twice-patched RTL
make grade        # revision 1000, the 1 GHz grade: every stage in build/flow_1000, ECO rounds and spares
make grade-place  # the grade through detailed placement, for judging
make grade-checks # the own checks on the grade's layout (grade-checks-bad: each on its bad input)
make grade-spare-bad              # the grade's spare stage on the 900s grid, at which it must stop
make grade-equiv  # the grade's netlist proved equal to the twice-patched RTL (grade-equiv-bad: a fault found)
make grade-classes                # worst path of each class at placement, after the tree and routed; long-net layers
make grade-arcs   # the grade's hand-off arcs against the 900m folder's (grade-arcs-bad: a cut view)
make grade-bench  # the grade's bench at 1.0 ns (the sign-off command's lock, design and bench checks)
make grade-drop-map               # the static drop map of the grade and of 900m, from their whole sign-off runs
make grade-drop-whatif            # the grade's drop with the core M5 straps moved or doubled, solved on its layout in memory
make grade-b      # revision 1000b, the grade's power recovery: every stage in build/flow_1000b, ECO rounds and spares
make grade-b-checks               # the own checks on 1000b (grade-b-checks-bad: each on its bad input, the stale chain report too)
make grade-b-equiv                # 1000b's netlist proved equal to the twice-patched RTL (grade-b-equiv-bad: a fault found)
make grade-b-drop-map             # 1000b's static drop map from its whole sign-off run
make grade-b-arcs                 # 1000b's hand-off arcs against revision 1000's
make grade-b-levers               # each lever of 1000b on its own, in build/lever_NAME, through global route
make grade-breakdown              # revision 1000's power and hold buffers by group, from its whole sign-off run
make grade-grid-whatif            # the grade's drop on its own, the channel and a 5.4 um grid, solved on its layout in memory
make grade-c      # revision 1000c, the grade's clock gating: synthesis with register gates, every stage in build/flow_1000c
make grade-c-census               # the census of register gating: trial syntheses, clock edges on the workload, reachable gain
make grade-c-checks               # the own checks on 1000c (grade-c-checks-bad: each on its bad input, a gate's test enable tied low too)
make grade-c-equiv                # 1000c's netlist proved equal to the twice-patched RTL with its gates as enables
make grade-c-equiv-bad            # a split gate's enable moved to another unit's gate; a listed miss (no answer, not a difference)
make grade-c-swap-cycles-bad      # the same bad netlist fails the workload at gate level (in own-checks-bad)
make grade-c-drop-map             # 1000c's static drop map from its whole sign-off run
make grade-c-arcs                 # 1000c's hand-off arcs against revision 1000b's
make grade-d      # revision 1000d, the grade's commit mend: the metal-only change on 1000c's layout, in build/flow_1000c/16_deco
make grade-d-synth                # the thrice-patched copy synthesized with 1000c's settings, which 1000d's sign-off compares with the RTL
make grade-d-bench                # 1000d's bench at 1.0 ns (the sign-off command's lock, design and bench checks)
make deco-bench-bad               # the commits run on the twice-patched RTL and on an over-mend, which it must fail
make bench-setting2               # the released RTL's and the thrice-patched copy's bench runs at CHANNELS_PER_CYCLE = 2 (one listed miss)
make bench-setting2-bad           # the same runs with a fault that only setting 2 elaborates, which each must fail
make grade-d-checks               # the own checks on 1000d (grade-d-checks-bad: each on its bad input)
make grade-d-equiv                # 1000d's netlist proved equal to the thrice-patched RTL with its gates as enables (grade-d-equiv-bad: a broken spare gate found)
make grade-d-drop-map             # 1000d's static drop map from its whole sign-off run
make grade-d-arcs                 # 1000d's hand-off arcs against revision 1000c's
make idle-power   # an estimate of an idle engine's power on 1000b and 1000c, from an idle gate-level run
make read-clear-periods           # the read_clear run of both patched copies at 1.0, 1.1111 and 1.1494 ns, before and after release 1.3.1
make patch-check  # both patched copies against release 1.3's: RTL byte for byte, bench only in the read_clear run (patch-check-bad)
make lock         # the project's locked files against the specification's lock
make handoff      # every revision's hand-off folder, each with its manifest
make handoff-check                # every hand-off view read back, the abstract against the layout
make handoff-check RELEASE_COMMIT=<commit>   # the same, each manifest naming that commit and a clean tree
make handoff-commit-bad           # the commit check on manifests marked dirty, of another commit, or without a commit
make own-checks STAGE=12_final    # scan shift, reset, SLVT share, floorplan, clock trees
make own-checks-bad               # each own check on its bad input, which it must fail
make cycles-check # the workload on each revision's RTL and final netlist, with one cycle count
make cycles-spare-bad             # the cycle probe on a renamed and on a clocked spare flop, which must fail
make size-report  # cells, flops and area per unit
make design-picture               # the picture above
```

`make ci` is the test command. It runs the sign-off command's lock check
first, its lock, design, bench, mutant and coverage checks on release 1.0
and on the twice-patched copy, that of the 900m revision, its lock, design
and bench checks on the grade's configuration at 1.0 ns (`make
grade-bench`), the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off run on the placed design, and the
floorplan and scan check. The same checks on the 900f revision's patched
copy run in `make signoff`, which keeps continuous integration within
about 20 minutes (1,139 s in a fresh clone of commit `b1adadb` with HOME
unset, the machine otherwise idle, with 34 s for the grade's bench and
21 s for the two steps at `CHANNELS_PER_CYCLE` = 2; run `b03`).
Revision 1000b needs no step of its own: its bench is the grade's.
Revision 1000d's bench, the thrice-patched copy's at 1.0 ns (`make
grade-d-bench`, 29 s), and its run on the two wrong copies (`make
deco-bench-bad`, 2 s) are steps of their own, and so are the benches at
`CHANNELS_PER_CYCLE` = 2 and their runs with a fault that only that setting
elaborates (`make bench-setting2`, `make bench-setting2-bad`, about 10 s
each, run `b03`).

`make signoff` counts the sign-off command's exit status. An OPEN verdict,
whose failed items are all on the pending list, exits 0 too, so the step's
line in the output shows the verdict; at this release every revision's is
PASS.

Run one `make` call at a time in a build folder (one call with `-j` is
safe): two calls side by side rewrite the same stage's input checksum file,
and one of them stops (seen in run `s16`). `make -n signoff` is not a dry
run: the target's recipe calls make, so make runs it, and each sign-off run
it starts empties its output folder (seen in run `n05`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`.

The 870 MHz revision is signed off with `signoff/dab_engine.toml`, and the
900 MHz revision, an ECO on the 870 MHz layout whose RTL and scripts stay as
they are, with `signoff/dab_engine_900.toml`. That holds the same limits, a
`[frozen]` table against the 870 MHz layout (logic, placement, pins, pin
order, outline, ports and clock tree), its own period goal and a goal that
holds the ECO to 4% of the 870 MHz instances. The 900f revision is
signed off with `signoff/dab_engine_900f.toml`, which reads the patched
copy's design description (`build/feco/design.json`, written by make from
`design.json` and `eco/900f.patch`), the synthesis of the patched copy and
the layout of `build/flow/14_feco`. Its `[frozen]` table also starts from
the 870 MHz layout, so that its 4% goal counts both ECOs, and it keeps
placement, pins, pin order, outline, ports and clock tree, with the changed
cells listed under except. The 900s revision is signed off with
`signoff/dab_engine_900s.toml`, which reads the 900f patched copy and the
layout of `build/flow/15_spare`, with a `[frozen]` table against the 870 MHz
layout, so that its 4% goal counts the timing ECO, the functional ECO and
the spares together. The 900m revision is signed off with
`signoff/dab_engine_900m.toml`, which reads the twice-patched copy
(`build/meco/design.json`, from `eco/900f.patch` and `eco/900m.patch`), its
synthesis and the layout of `build/flow/16_meco`, with a `[frozen]` table
against the 900s layout that keeps the base layers, and the three spare
flops that became registers under except with both their names. Revision
1000 is signed off with `signoff/dab_engine_1000.toml`, which includes the
specification's limits at 1.0 ns (`signoff/dab_engine_1000.limits.toml`)
and reads the twice-patched copy's design description with the core clock
at 1.0 ns (`build/grade/design.json`), its synthesis at 1.0 ns and the
layout of `build/flow_1000/15_spare`, with a `[frozen]` table against the
870 MHz layout that keeps pins, pin order, outline and ports. Revision
1000b is signed off with `signoff/dab_engine_1000b.toml`, which includes its
own copy of those limits (`signoff/dab_engine_1000b.limits.toml`), reads
the same design description and revision 1000's synthesis, and the layout
of `build/flow_1000b/15_spare`, with the same `[frozen]` table. Revision
1000c is signed off with `signoff/dab_engine_1000c.toml`, which reads the
twice-patched copy's description at 1.0 ns, its own synthesis with register
clock gates and the layout of `build/flow_1000c/15_spare`, with the same
`[frozen]` table. Revision 1000d is signed off with
`signoff/dab_engine_1000d.toml`, which reads the thrice-patched copy's
description at 1.0 ns (`build/grade_d/design.json`, from the three patches),
the synthesis of that copy with 1000c's settings and the layout of
`build/flow_1000c/16_deco`, with a `[frozen]` table against 1000c's layout
that keeps its base layers, pins, pin order, outline, ports and clock tree. The checks that the sign-off
command does not make are the project's own (`make own-checks`,
`make cycles-check`, `make handoff-check`), and each is seen to fail on a
bad input (`make own-checks-bad`, `make handoff-check-bad`).
