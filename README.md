# dab_engine

`dab_engine` is the backward pass of multi-scale deformable attention for a
training accelerator: one 32-channel head at a time, over a resident window of
up to 128 pixels on four feature levels. It takes a query stream of output
gradients and samples from the north, returns the sample gradients north,
loads value windows from the south and drains FP32 gradient windows back
south. It is one flat ASAP7 block with 12 SRAM macros, signed off at 870 MHz
first and carried to 900 MHz by timing ECO rounds on the frozen layout.

![routed layout by unit](doc/layout_design.png)

The routed 870 MHz layout (run `p05`, `make design-picture`), with cells
coloured by unit: the register file at the west end, the four lanes with
their SRAM columns along the south edge (black bars mark the macros' pin
sides, facing each lane's channel), the center between lanes 1 and 2, the
pin groups, and the core clock trunk with the two tree levels below it.

**Status: release 1.0, commit `669ba34`.** Both revisions are signed off.
`make signoff` in a fresh clone of that commit with an empty build folder
rebuilt both layouts and gave SIGNOFF PASS for the 870 MHz revision
(`build/flow/12_final`) and the 900 MHz revision (`build/flow/13_eco`), with
the own checks and the gate-level cycle comparison passing (run `s10`), and
`signoff run --release` passed on both in the project's checkout (run
`s11`). Closed at this release: the outline fixed in the settings, the
corrected size plan, the ECO rounds with their own margins (7 cells, 0.008%
of the instances), the frozen clock tree and ports, the 4% goal, the
hand-off folders and the integration notes. Open: what the sign-off runs
estimate or leave out (`runs/s08_signoff_900.rst`), mutant survivors 8, 10,
20 and 100 (`runs/m01_mutants_bench.rst`), and the hand-off SDC's port
slack at TT and FF, which differs from the project's SDC by up to 8.3 ps
(`runs/h01_handoff.rst`). `signoff/pending` is empty.

The RTL is frozen at commit `93ba829`, and the outline was fixed at the
freeze (die 404.676 by 115.830 um, core inset 2.16 um, in
`flow/settings.tcl`), as `doc/plan.rst` derives under "RTL freeze".

## Targets and results

Figures from the release runs `s10` and `s11` (commit `669ba34`), which repeat those of `s08` and `s09`.

| Item | Target | 870 MHz revision | 900 MHz revision |
|---|---|---|---|
| Core clock | 870 MHz, then 900 MHz by ECO; setup and hold slack >= 0 at every corner | +49.2 ps setup, +15.3 ps hold | +25.4 ps setup, +15.3 ps hold |
| ECO budget | at most 4% of the 870 MHz instances | -- | 7 cells added, none moved, resized or removed (0.008%) |
| Placed cells | corrected plan about 86,200 (original estimate 52,000, ceiling 104,000) | 86,228 (72,791 synthesized, CHANNELS_PER_CYCLE = 1) | 86,235 |
| Die area | 46,850 to 46,900 um2 | 46,873.6 um2 | 46,873.6 um2 |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries | the same RTL |
| Workload cycles at gate level | equal on RTL and both netlists | 34,925 | 34,925 (`make cycles-check`) |
| SLVT share | at most 25% (flow aim 20%) | 2.4% | 2.4% |
| Static IR drop | at most 2% | 1.28% | 1.32% |
| Power per engine (estimate, typical SRAM views) | -- | 112.0 mW | 114.0 mW |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same RTL |
| Mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | the same RTL |
| Clock trees | insertion at most 400 ps at SS, skew and port registers within 5% of the period | core 373.0 ps, skew 22.6 ps, ports within 8.0 ps; APB 168.9 ps | the same tree |
| Scan | 16 chains that shift | 16 of 16 | 16 of 16 |
| Reset | no control output unknown after reset | 8 of 8 outputs and 32 gated control states known | the same RTL |

The sign-off runs are recorded in `runs/`, with the figures of the last
recorded runs in `runs/signoff.csv`. The sizes per unit and the reasons why
the design is larger than the original estimate are in `doc/plan.rst`
under "Size".

## Hand-off

`make handoff` writes one folder per revision under `build/handoff` (GDS,
LEF abstract, Liberty at SS, TT and FF, flat netlists with and without
physical cells, SPEF, a stand-alone SDC per mode, the pin order, the ECO
for the 900 MHz revision, and a manifest with checksums and the commit).
`doc/integration.rst` describes the folders, the pin orders
(`doc/pin_order_870.csv`, `doc/pin_order_900.csv`) and what the cluster
provides.

## Building

```
make place        # synthesis, floorplan, power grid, scan, placement
make ci           # what continuous integration runs (the test command)
make signoff      # both revisions to GDS, each with the whole sign-off and the own checks
make eco          # the 900 MHz revision: ECO rounds on the routed layout
make handoff      # both revisions' hand-off folders, each with its manifest
make handoff-check                # every hand-off view read back, the abstract against the layout
make own-checks STAGE=12_final    # scan shift, reset, SLVT share, floorplan, clock trees
make own-checks-bad               # each own check on its bad input, which it must fail
make cycles-check # the workload on the RTL and both final netlists, with one cycle count
make size-report  # cells, flops and area per unit
make design-picture               # the picture above
```

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through global placement with its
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
holds the ECO to 4% of the 870 MHz instances. The checks that the sign-off
command does not make are the project's own (`make own-checks`,
`make cycles-check`, `make handoff-check`), and each is seen to fail on a
bad input (`make own-checks-bad`, `make handoff-check-bad`).
