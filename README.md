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
alone.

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

**Status: release 1.2, commit `90a1c44`.** All five revisions are signed
off. `make signoff` in a fresh clone of that commit with an empty build
folder rebuilt every layout in 94 minutes and gave SIGNOFF PASS for the 870 MHz revision
(`build/flow/12_final`), the 900 MHz revision (`build/flow/13_eco`), the
900f revision (`build/flow/14_feco`), the 900s revision
(`build/flow/15_spare`) and the 900m revision (`build/flow/16_meco`), with
the own checks, the equivalence proofs of the 900f and 900m netlists and the
gate-level cycle comparison passing, and the 870, 900 and 900f figures those
of release 1.1 (run `s16`). `signoff run --release` passed on the 900s and
900m revisions (run `s17`). Closed at this release: spare cells in the
900f layout's base layers (runs `f02`, `s15`), the `DRAINING` status bit
and the new `ID` as a second patch and a metal-only change that uses only
those spares (runs `b02`, `f03`, `s15`), the design review's S1 to S7, and
the README's and integration notes' lists of revisions. Open: what the
sign-off runs estimate or leave out (`runs/s08_signoff_900.rst`), the reach
to the nearest spare of one kind, which exceeds 20 um for six kinds (up to
21.90 um for OAI22; the 20 um target is met to a cluster, `runs/f02_spare_cells.rst`),
and the mutant survivors, 8, 10, 20, 100 and 108 on release 1.0's sources
and 8, 10, 100 and 108 on both patched copies, of which 108 gives the
design's outputs from every start state in two-state simulation
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).
`signoff/pending` is empty.

Release 1.1 is commit `bbc7f57` (the 900f revision, runs `s13` and `s14`).
Release 1.0 is commit `669ba34` (870 MHz and 900 MHz revisions, run
`s10`). Its RTL, bench and scripts are unchanged in this release, so it
rebuilds from `rtl/` and `tb/` as recorded, and releases 1.1 and 1.2 from
the patches in `eco/` applied to copies of them.

The RTL is frozen at commit `93ba829`, and the outline was fixed at the
freeze (die 404.676 by 115.830 um, core inset 2.16 um, in
`flow/settings.tcl`), as `doc/plan.rst` derives under "RTL freeze".

## Targets and results

Figures from the release 1.2 run `s16` (commit `90a1c44`), which repeats release 1.1's `s13` for the 870 MHz, 900 MHz and 900f revisions and `s15` for the 900s and 900m revisions.

| Item | Target | 870 MHz revision | 900 MHz revision | 900f revision | 900s revision | 900m revision |
|---|---|---|---|---|---|---|
| Core clock | 870 MHz, then 900 MHz by ECO; setup and hold slack >= 0 at every corner | +49.2 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold |
| ECO budget | at most 4% of the 870 MHz instances | -- | 7 cells added, none moved, resized or removed (0.008%) | both ECOs: 401 added, 8 removed, none moved or resized (0.47%) | three ECOs: 1,691 added, 8 removed, none moved or resized (1.97%) | no cell added, removed, moved or resized; base layers of 900s kept |
| Placed cells | corrected plan about 86,200 (original estimate 52,000, ceiling 104,000) | 86,228 (72,791 synthesized, CHANNELS_PER_CYCLE = 1) | 86,235 | 86,621 (73,101 synthesized from the patched copy) | 87,911 (86,621 and 1,290 spare cells) | 87,911 (73,104 synthesized from the twice-patched copy) |
| Spare cells | every register within 20 um of a cluster | -- | -- | -- | 86 clusters, 19.33 um | 17 of them used, 1,273 left in the spare map |
| Die area | 46,850 to 46,900 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries | the same RTL | 99.67%, 99.65% | the 900f RTL | 99.67%, 99.65% |
| Workload cycles at gate level | equal on RTL and every netlist | 34,925 | 34,925 | 34,925 | 34,925 | 34,925 (`make cycles-check`) |
| SLVT share | at most 25% (flow aim 20%) | 2.4% | 2.4% | 2.4% | 2.4% | 2.4% |
| Static IR drop | at most 2% | 1.28% | 1.32% | 1.32% | 1.32% | 1.32% |
| Power per engine (estimate, typical SRAM views) | -- | 112.0 mW | 114.0 mW | 114.0 mW | 114.0 mW | 114.0 mW |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same RTL | 99.7% lines, 99.6% branches (patched copy) | the 900f copy | 99.7% lines, 99.6% branches (twice-patched copy) |
| Mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | the same RTL | 93.3% (28 of 30), 90% (18 of 20) | the 900f copy | 93.3% (28 of 30), 90% (18 of 20) |
| Clock trees | insertion at most 400 ps at SS, skew and port registers within 5% of the period | core 373.0 ps, skew 22.6 ps, ports within 8.0 ps; APB 168.9 ps | the same tree | the same tree, one APB sink added | the same tree; spare flops are no sinks | the same tree, one core and two APB sinks added |
| Scan | 16 chains that shift | 16 of 16 | 16 of 16 | 16 of 16 (chain 0 with the clear flag, 357 flops) | 16 of 16, 172 unused spare flops on no chain | 16 of 16 (chain 0 359 flops, one core chain 1,136), 169 unused spare flops |
| Reset | no control output unknown after reset | 8 of 8 outputs and 32 gated control states known | the same RTL | 8 of 8 outputs and 32 gated control states known (patched RTL) | the 900f RTL | 8 of 8 and 32 known (twice-patched RTL) |
| Equivalence of the ECO netlist with its RTL | proved | -- | -- | proved equal to the patched RTL (`make feco-equiv`), and SIGNOFF PASS of the equiv and rtl checks | SIGNOFF PASS of the equiv and rtl checks against the 900f synthesis and RTL | proved equal to the twice-patched RTL (`make meco-equiv`), and SIGNOFF PASS of the equiv and rtl checks |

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

## Hand-off

`make handoff` writes one folder per revision under `build/handoff` (GDS,
LEF abstract, Liberty at SS, TT and FF, flat netlists with and without
physical cells, SPEF, a stand-alone SDC per mode and corner, the pin order, the ECO
of every revision after the first, the map of the free spare cells for the
900s and 900m revisions, and a manifest with checksums and the commit):
`870`, `900`, `900f`, `900s` and `900m`. `doc/integration.rst` describes the
folders, the `ID` of each revision, the pin orders (`doc/pin_order_870.csv`,
`doc/pin_order_900.csv`, `doc/pin_order_900f.csv`, `doc/pin_order_900s.csv`,
`doc/pin_order_900m.csv`), the spare map and its use, power and drop, and
what the cluster provides.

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
make handoff      # every revision's hand-off folder, each with its manifest
make handoff-check                # every hand-off view read back, the abstract against the layout
make own-checks STAGE=12_final    # scan shift, reset, SLVT share, floorplan, clock trees
make own-checks-bad               # each own check on its bad input, which it must fail
make cycles-check # the workload on each revision's RTL and final netlist, with one cycle count
make size-report  # cells, flops and area per unit
make design-picture               # the picture above
```

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, mutant and coverage checks on release 1.0 and on the newest patched
copy, that of the 900m revision, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off run on the placed design, and the
floorplan and scan check. The same checks on the 900f revision's patched
copy run in `make signoff`, which keeps continuous integration within
about 20 minutes (905 s in a fresh clone at the release 1.2 commit, run
`s16`).

Run one `make` call at a time in a build folder (one call with `-j` is
safe): two calls side by side rewrite the same stage's input checksum file,
and one of them stops (seen in run `s16`).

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
flops that became registers under except with both their names. The checks that the sign-off
command does not make are the project's own (`make own-checks`,
`make cycles-check`, `make handoff-check`), and each is seen to fail on a
bad input (`make own-checks-bad`, `make handoff-check-bad`).
