# Translucency auto-sort unit

The translucency auto-sort unit orders the translucent fragments of one 16x16-pixel tile at 4x MSAA by depth
peeling, sends the tags of each layer to shading dispatch, blends the shaded layers front to back in FP16 and
drains the resolved samples. It is built on ASAP7 for 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, as eight
identical logic-only slice partitions (`tasu_slice`, instances `u_slice0` to `u_slice7`) in one row and a top
level (`tasu_top`) that holds the port logic, the pass controller and 40 SRAM macros.

![Routed top level](runs/images/top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and their rules are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit `cdb920f`: later changes need a reason from a
report, a review or a failing test. Both levels are built at full size from the committed scripts through
routing, GDS and the hand-off views, and the slice's outline (die 53.24 x 129.87 um) and the top's die
(523.85 x 209.52 um) follow from 62% starting utilization as derived in the specification, section 12.

The slice is signed off: its second whole sign-off run ended `SIGNOFF PASS tasu_slice: 26 passed`. The top is
not signed off: its fourth whole run ended `SIGNOFF OPEN tasu_top: 27 passed; open: ir, levels`. Its open items
stand in [signoff/pending](signoff/pending):

- `tasu_top:ir`: static drop 2.70% on VDD and 3.12% on VSS at the arrays, against the top's share of 2.0%.
- `tasu_top:levels`: the slice's GDS was written again after its whole run, so the slice needs a whole run on
  the current GDS before the top's levels check can pass.

Still open beyond these: the idle-power ratio has no measured figure yet, and the ECO stage has had nothing to
repair, so it has not yet changed a routed database. The sign-off figures below come from runs on the tree of
commits `7afb9ad` to `caf189e` before their flow scripts were committed (the run table marks them `-dirty`);
the flow scripts of those runs are committed in `f9852f1`, and the project's own checks were run on its
layouts.

## Targets and results

The table gives each target of the specification against the latest result, with the run that gave it. Run
records are in [runs/](runs/), one table of all runs in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup (slice) | 714 ps, slack >= 0 | +16.6 ps | slice sign-off, second run |
| Core clock at SS, setup (top) | 714 ps, slack >= 0 | +37.9 ps | top sign-off, fourth run |
| Hold at FF (slice, top) | slack >= 0 | +7.4 ps, +2.9 ps | same runs |
| Flat timing across the hierarchy, func | slack >= 0 | setup +13.4 ps (SS), hold +5.8 ps (FF) | `scripts/flat_timing.tcl` |
| Skew between neighbours | 120 ps (plan 40) | 14.2 ps over 11,675 pairs | `scripts/neighbour_skew.tcl` |
| Clock skew inside the slice | ASAP7 port window 30 ps | 9.9 ps, port registers 5.2 ps | slice sign-off, second run |
| Hold cells, share of cell area | under 7% | slice 4.71%, top 3.92%, all 4.65% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | slice 0.05%, top 3.12%, all 0.29% | `scripts/cell_mix.tcl` |
| Static IR drop (slice share 1.0%) | 1.0% | 0.44% | slice sign-off, second run |
| Static IR drop (top share 2.0%) | 2.0% | 2.70% VDD, 3.12% VSS (open) | top sign-off, fourth run |
| Idle power / full load | at most 15% | not measured yet (open) | |
| `frag_rate_pct` | at least 99 | 99.69 | bench, test=workload |
| `blend_rate_pct` x 2 / `BLEND_LANES` | at least 99 | 99.07 (2 lanes) | bench, test=workload |
| Pass answer after the last quad | 22 cycles | 17 cycles | bench assertion, every run |
| Cells, slice / top / all (synthesized) | plan 39,000 / 18,000 / 330,000 | 26,263 / 11,003 / 221,107 | `runs/synthesis_first.rst` |
| Slice starting utilization, aspect | 62%, 2.5:1 | 62.0%, 2.500 | `scripts/check_floorplan.tcl` |
| Chain pins on the neighbour's track and layer | all | 7 pairs x 4 chains, all | `scripts/pin_alignment.tcl` |
| Scan chains, registers a chain | at most 600 | slice 10 x 527, top 10 x 498 | `tools/scan_flush.sh` |
| Mutants caught (top, slice) | 26 of 30, 14 of 20 | 28/30 and 19/20, 30/30 and 18/20 | sign-off `--only mutants` |
| Coverage, lines and branches | 90% | 99.74%, 99.68% | top sign-off `--only coverage` |
| Equivalence of the routed netlists | proved | both levels | `make equiv-slice`, `make equiv-top` |
| Router violations, overflow | none | 0 and 0 at both levels | route stage reports |

## Building and testing

The test command is

    make test

It runs the reference model's self-test, checks the committed vectors against their generator, runs every
testbench run on the RTL in the team simulator and the four-state reset check, and ends with a line
`N passed, N failed`. `.ci/run` calls it, then the sign-off command's function checks, the flow at full size
and the layout checks.

Each flow stage is a make target `STAGE-LEVEL`, for example `make route-slice` or `make gds-top`, and runs the
stages before it that are out of date. The stages are synth, floorplan, scan, pdn, place, repair, detail, cts,
groute, droute, route, gds, image and views. `make signoff` rebuilds both levels to GDS and runs the sign-off
command on the slice and then the top, and the project's own checks.

The project needs the machine's `signoff` command (the sign-off), the team's synthesis, layout, simulation and
equivalence tools (named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the package `tasu_pkg` |
| `models/` | simulation models of the SRAM macro and the kit's clock gate cell |
| `tb/`, `tests/` | the top-level testbench, the vector generator with its vectors in `tests/cases/`, and own benches |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, GDS and view scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/`, `runs/` | specification, interface, review, and the run records |
