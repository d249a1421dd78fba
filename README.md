# dab_engine

`dab_engine` is the backward pass of multi-scale deformable attention for a
training accelerator: one 32-channel head at a time, over a resident window of
up to 128 pixels on four feature levels. It takes a query stream of output
gradients and samples from the north, returns the sample gradients north,
loads value windows from the south and drains FP32 gradient windows back
south. It is one flat ASAP7 block with 12 SRAM macros, signed off at 870 MHz
first and carried to 900 MHz by timing ECO rounds on the frozen layout.

![placed layout](doc/layout_placed.png)

The plan and specification are in `doc/plan.rst`, the ports, beats and
registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

**Status: not signed off.** The block is routed to GDS. The whole sign-off run on
the 870 MHz layout passed every check but three: `structure` and `crossings`,
whose listings have since been added to the configuration and pass when run
alone, and `record`, since no run has yet been recorded with `--record`. The
900 MHz ECO stage (`make eco`) has run once, and its sign-off has not.

## Targets and results

| Item | Target | Measured (run) |
|---|---|---|
| Core clock, first revision | 870 MHz, setup slack >= 0 at SS | +49.2 ps setup, +15.3 ps hold (full sign-off run on `build/flow/12_final`, commit 6baf6a7) |
| Core clock, second revision | 900 MHz by ECO on the same layout | +12.8 ps setup, +17.4 ps hold in the flow's report of `13_eco`; sign-off at 900 MHz not yet run on it (+10.9 ps on the 870 MHz layout, `--only slack,sdc`) |
| Placed cells | about 52,000 (ceiling 104,000) | 86,228 at the final stage, 72,791 synthesized (CHANNELS_PER_CYCLE = 1) |
| Sustained sample rate | at least 97% of the bank bound | 99.67% (bench), 99.65% one-sample queries |
| SLVT share | at most 25% (flow aim 20%) | 2.4% |
| Static IR drop | at most 2% | passed in the sign-off run |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches |
| Mutants | 85% all, 70% control | 86.7% (26 of 30), 90% (18 of 20) |

## Building

```
make place        # synthesis, floorplan, power grid, scan, placement
make ci           # what continuous integration runs (the test command)
make signoff      # every stage to GDS, then the whole sign-off
make eco          # the 900 MHz revision: timing repair on the routed layout
make views        # LEF abstract and one Liberty view per corner
```

`make ci` is the test command. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off run on the placed design, and the
floorplan and scan check.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, Verilator, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.
