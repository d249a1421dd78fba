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
layout.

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

**Status: release 1.1, commit `bbc7f57`.** All three revisions are signed
off. `make signoff` in a fresh clone of that commit with an empty build
folder rebuilt every layout and gave SIGNOFF PASS for the 870 MHz revision
(`build/flow/12_final`), the 900 MHz revision (`build/flow/13_eco`) and the
900f revision (`build/flow/14_feco`), with the own checks, the equivalence
proof of the 900f netlist and the gate-level cycle comparison passing, and
the 870 and 900 MHz figures those of release 1.0 (run `s13`, 60 min).
`signoff run --release` passed on the 900f revision (run `s14`). Closed at this
release: the read-and-clear counters and the new `ID` as a patch and a
functional ECO on the 900 MHz layout (runs `b01`, `f01`, `s12`), the
design review's F1 to F4, the floorplan text of the plan, the cause of the
shift-mode endpoints that a timer leaves unconstrained (run `h02`), the
sources of the power and drop figures, and a hand-off SDC for each corner,
which gives the project SDC's slack at every port there (run `h03`;
release 1.0's single SDC differed at TT and FF by up to 8.3 ps). Open:
what the sign-off runs estimate or leave out (`runs/s08_signoff_900.rst`),
and the mutant survivors, 8, 10, 20, 100 and 108 on release 1.0's sources
and 8, 10, 100 and 108 on the patched copy, of which 108 gives the
design's outputs from every start state in two-state simulation
(`runs/m01_mutants_bench.rst`, `runs/s12_signoff_900f.rst`).
`signoff/pending` is empty.

Release 1.0 is commit `669ba34` (870 MHz and 900 MHz revisions, run
`s10`). Its RTL, bench and scripts are unchanged in this release, so it
rebuilds from `rtl/` and `tb/` as recorded.

The RTL is frozen at commit `93ba829`, and the outline was fixed at the
freeze (die 404.676 by 115.830 um, core inset 2.16 um, in
`flow/settings.tcl`), as `doc/plan.rst` derives under "RTL freeze".

## Targets and results

Figures from the release 1.1 run `s13` (commit `bbc7f57`), which repeats release 1.0's `s10` and `s11` for the 870 and 900 MHz revisions and `s12` for the 900f revision.

| Item | Target | 870 MHz revision | 900 MHz revision | 900f revision |
|---|---|---|---|---|
| Core clock | 870 MHz, then 900 MHz by ECO; setup and hold slack >= 0 at every corner | +49.2 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold |
| ECO budget | at most 4% of the 870 MHz instances | -- | 7 cells added, none moved, resized or removed (0.008%) | both ECOs: 401 added, 8 removed, none moved or resized (0.47%) |
| Placed cells | corrected plan about 86,200 (original estimate 52,000, ceiling 104,000) | 86,228 (72,791 synthesized, CHANNELS_PER_CYCLE = 1) | 86,235 | 86,621 (73,101 synthesized from the patched copy) |
| Die area | 46,850 to 46,900 um2 | 46,873.6 um2 | 46,873.6 um2 | 46,873.6 um2 |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries | the same RTL | 99.67%, 99.65% |
| Workload cycles at gate level | equal on RTL and every netlist | 34,925 | 34,925 | 34,925 (`make cycles-check`) |
| SLVT share | at most 25% (flow aim 20%) | 2.4% | 2.4% | 2.4% |
| Static IR drop | at most 2% | 1.28% | 1.32% | 1.32% |
| Power per engine (estimate, typical SRAM views) | -- | 112.0 mW | 114.0 mW | 114.0 mW |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same RTL | 99.7% lines, 99.6% branches (patched copy) |
| Mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | the same RTL | 93.3% (28 of 30), 90% (18 of 20) |
| Clock trees | insertion at most 400 ps at SS, skew and port registers within 5% of the period | core 373.0 ps, skew 22.6 ps, ports within 8.0 ps; APB 168.9 ps | the same tree | the same tree, one APB sink added |
| Scan | 16 chains that shift | 16 of 16 | 16 of 16 | 16 of 16 (chain 0 with the clear flag, 357 flops) |
| Reset | no control output unknown after reset | 8 of 8 outputs and 32 gated control states known | the same RTL | 8 of 8 outputs and 32 gated control states known (patched RTL) |
| Equivalence of the ECO netlist with its RTL | proved | -- | -- | proved equal to the patched RTL (`make feco-equiv`), and SIGNOFF PASS of the equiv and rtl checks |

The sign-off runs are recorded in `runs/`, with the figures of the last
recorded runs in `runs/signoff.csv`. The sizes per unit and the reasons why
the design is larger than the original estimate are in `doc/plan.rst`
under "Size".

## Hand-off

`make handoff` writes one folder per revision under `build/handoff` (GDS,
LEF abstract, Liberty at SS, TT and FF, flat netlists with and without
physical cells, SPEF, a stand-alone SDC per mode and corner, the pin order, the ECO
for the 900 MHz and 900f revisions, and a manifest with checksums and the
commit): `870`, `900` and `900f`. `doc/integration.rst` describes the
folders, the `ID` of each revision, the pin orders (`doc/pin_order_870.csv`,
`doc/pin_order_900.csv`, `doc/pin_order_900f.csv`), power and drop, and what
the cluster provides.

## Building

```
make place        # synthesis, floorplan, power grid, scan, placement
make ci           # what continuous integration runs (the test command)
make signoff      # both revisions to GDS, each with the whole sign-off and the own checks
make eco          # the 900 MHz revision: ECO rounds on the routed layout
make feco         # the 900f revision: the patched copy, its synthesis, and the functional ECO on the 900 MHz layout
make feco-runs    # the patched copy's read-and-clear and register runs in the simulator
make feco-bench-bad               # the read-and-clear run on wrong patches, which it must fail
make feco-equiv   # the 900f netlist proved equal to the patched RTL
make handoff      # every revision's hand-off folder, each with its manifest
make handoff-check                # every hand-off view read back, the abstract against the layout
make own-checks STAGE=12_final    # scan shift, reset, SLVT share, floorplan, clock trees
make own-checks-bad               # each own check on its bad input, which it must fail
make cycles-check # the workload on each revision's RTL and final netlist, with one cycle count
make size-report  # cells, flops and area per unit
make design-picture               # the picture above
```

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, mutant and coverage checks on release 1.0 and on the patched copy of
the 900f revision, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off run on the placed design, and the
floorplan and scan check.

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
cells listed under except. The checks that the sign-off
command does not make are the project's own (`make own-checks`,
`make cycles-check`, `make handoff-check`), and each is seen to fail on a
bad input (`make own-checks-bad`, `make handoff-check-bad`).
