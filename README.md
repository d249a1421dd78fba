# dab_engine

`dab_engine` is the backward pass of multi-scale deformable attention for a
training accelerator: one 32-channel head at a time, over a resident window of
up to 128 pixels on four feature levels. It takes a query stream of output
gradients and samples from the north, returns the sample gradients north,
loads value windows from the south and drains FP32 gradient windows back
south. It is one flat ASAP7 block with 12 SRAM macros, signed off at 870 MHz
first and carried to 900 MHz by timing ECO rounds on the frozen layout.

![routed layout](doc/layout_routed.png)

The routed 870 MHz layout (run `p03`): the register file at the west end,
the four lanes with their SRAM columns along the south edge, and the center
between lanes 1 and 2.

**Status: both revisions pass sign-off.** The whole sign-off run gives
SIGNOFF PASS for the 870 MHz layout (run `s04`, `build/flow/12_final`) and for
the 900 MHz ECO layout (run `s05`, `build/flow/13_eco`), and the own checks
pass on both. `make signoff` in a fresh clone with an empty build folder
rebuilt both layouts and gave the same verdicts and figures (run `s06`). What
the sign-off runs estimated or left out is listed in `runs/s02_signoff_870.rst`.

The RTL is frozen at commit `93ba829` (coverage 99.8% of lines and of
branches). The outline that the frozen netlist gives at 52% starting
utilization and a 3.5:1 aspect is a die of 404.676 by 115.830 um
(46,873.6 um2) and a core of 400.356 by 111.510 um (44,643.7 um2), as
`doc/plan.rst` derives under "RTL freeze".

## Targets and results

| Item | Target | Measured (run) |
|---|---|---|
| Core clock, first revision | 870 MHz, setup slack >= 0 at SS | +49.2 ps setup, +15.3 ps hold (sign-off run `s04` on `build/flow/12_final`) |
| Core clock, second revision | 900 MHz by ECO on the same layout | +25.4 ps setup, +17.1 ps hold (sign-off run `s05` on `build/flow/13_eco`); 1,274 cells added, none moved, resized or removed |
| Placed cells | about 52,000 (ceiling 104,000) | 86,228 at 870 MHz, 87,502 after the ECO, 72,791 synthesized (CHANNELS_PER_CYCLE = 1) |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries |
| SLVT share | at most 25% (flow aim 20%) | 2.4% at both revisions (`make own-checks`) |
| Static IR drop | at most 2% | 1.28% at 870 MHz, 1.32% at 900 MHz (`s04`, `s05`) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches |
| Mutants | 85% all, 70% control | 86.7% (26 of 30), 90% (18 of 20) |
| Clock trees | insertion at most 400 ps at SS, skew and port registers within 5% of the period | core 373.0 ps, skew 22.6 ps, ports within 8.0 ps; APB 168.9 ps (`make own-checks`) |
| Scan | 16 chains that shift | 16 of 16 shift on the final netlists of both revisions (`make own-checks`) |
| Reset | no control output unknown after reset | 8 of 8 outputs and 32 gated control states known (`make own-checks`) |

The sign-off runs are recorded in `runs/`, with the figures of the last
recorded runs in `runs/signoff.csv`.

## Building

```
make place        # synthesis, floorplan, power grid, scan, placement
make ci           # what continuous integration runs (the test command)
make signoff      # both revisions to GDS, each with the whole sign-off and the own checks
make eco          # the 900 MHz revision: timing repair on the routed layout
make own-checks STAGE=12_final    # scan shift, reset, SLVT share, floorplan, clock trees
make own-checks-bad               # each own check on its bad input, which it must fail
make views        # LEF abstract and one Liberty view per corner
make views-900    # the same for the 900 MHz revision
```

`make ci` is the test command. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off run on the placed design, and the
floorplan and scan check.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, Verilator, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

The 870 MHz revision is signed off with `signoff/dab_engine.toml`, and the
900 MHz revision, an ECO on the 870 MHz layout whose RTL and scripts stay as
they are, with `signoff/dab_engine_900.toml`, which holds the same limits, a
`[frozen]` table against the 870 MHz layout and its own period goal. The
checks that the sign-off command does not make are the project's own
(`make own-checks`), and each is seen to fail on a bad input
(`make own-checks-bad`).
