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

Both levels are signed off on the layouts of commit `5cb729d`, built from a clean build folder: the slice's
fourth whole run ended `SIGNOFF PASS tasu_slice: 26 passed`, and the top's sixth whole run ended
`SIGNOFF PASS tasu_top: 29 passed`. [signoff/pending](signoff/pending) is empty. The run records are
[runs/top_power_grid.rst](runs/top_power_grid.rst) and those before it. The project's own checks
(`scripts/layout_checks.sh`) ended `30 passed, 0 failed` on the same layouts.

Open points and known weaknesses:

- Mutants 7, 20 and 106 of the top and 95 and 101 of the slice survive the benches. The bars are met
  (28 of 30 and 19 of 20 at the top, 30 of 30 and 18 of 20 in the slice). Each changes only state that no
  input sequence allowed by the interface reads, so no test was added; the argument and the monitor runs
  that support it (not kept) are in [runs/mutant_survivors.rst](runs/mutant_survivors.rst). It is an
  argument, not a proof.
- Hold at FF is thin at the top's shading-return input: +1.9 ps from `shd_rgba[0]` into the return
  buffer's arrival register, a port path whose budget the interface gives.
- The arrays' timing view is typical only, so the sign-off marks every path through an array as an
  estimate. The worst setup path of the top (+8.8 ps) is the write address of `u_kd1_7`.
- The static drop counts each array at 10.7 mW (the kit view's 7.7 mW and the 3 mW of the limits), an
  estimate. The sign-off's DRC deck ran on 223 of the top's 1,113 windows and 36 of the slice's 78, and
  ASAP7 has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins.
- The RTL's assertions are qualified by the synchronized reset register alone. From a random start they
  could fire in the cycles before the bench's reset reaches that register. No run has shown it.
- The routed timing repair of the ECO stage found no miss at either level, so it has not changed a routed
  database. The stage's rerouting of the nets at router markers changed the top (74 nets, one marker).

The figures below come from the whole runs and checks on the tree of commit `5cb729d` with this
README's run records uncommitted (marked `5cb729d-dirty` in the run table). The commits after it change
records and the structure of the project's own check scripts, and no RTL, constraint or layout script.

## Targets and results

The table gives each target of the specification against the latest result, with the run that gave it. Run
records are in [runs/](runs/), one table of all runs in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup (slice) | 714 ps, slack >= 0 | +16.6 ps | slice sign-off, fourth run |
| Core clock at SS, setup (top) | 714 ps, slack >= 0 | +8.8 ps | top sign-off, sixth run |
| Hold at FF (slice, top) | slack >= 0 | +7.4 ps, +1.9 ps | same runs |
| Flat timing across the hierarchy, func | slack >= 0 | setup +9.3 ps (SS), hold +4.3 ps (FF) | `scripts/flat_timing.tcl` |
| Flat timing across the hierarchy, shift | slack >= 0 | hold +4.3 ps (FF) | `scripts/flat_timing.tcl` |
| Skew between neighbours | 120 ps (plan 40) | 18.8 ps over 11,675 pairs | `scripts/neighbour_skew.tcl` |
| Port register skew (slice, top) | 35.7 ps | 5.2 ps, 11.1 ps | same sign-off runs |
| Array clock lead at FF | at least 60 ps | 64.4 ps (slice 2 south) | `scripts/flow_gate.py top` |
| Hold cells, share of cell area | under 7% | slice 4.71%, top 5.64%, all 4.79% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | slice 0.05%, top 1.75%, all 0.19% | `scripts/cell_mix.tcl` |
| Static IR drop (slice share 1.0%) | 1.0% | 0.43% | slice sign-off, fourth run |
| Static IR drop (top share 2.0%) | 2.0% | 1.46% VDD, 1.36% VSS | top sign-off, sixth run |
| Idle power / full load | at most 15% | 9.3% (8.17 of 87.68 mW) | `scripts/idle_power.tcl` |
| `frag_rate_pct` | at least 99 | 99.69 | bench, test=workload |
| `blend_rate_pct` x 2 / `BLEND_LANES` | at least 99 | 99.07 (2 lanes) | bench, test=workload |
| Pass answer after the last quad | 22 cycles | 17 cycles | bench assertion, every run |
| Cells, slice / top / all (synthesized) | plan 39,000 / 18,000 / 330,000 | 26,400 / 11,020 / 220,928 | sign-off runs above |
| Slice starting utilization, aspect | 62%, 2.5:1 | 62.0%, 2.500 | `scripts/check_floorplan.tcl` |
| Final utilization, slice / top (blocks and arrays counted) | reported | 71.9% / 65.8% | sign-off runs above |
| Control outputs unknown after reset (four states) | none | none in 852 cycles, 3 passes | `tools/reset_xcheck.sh` |
| Chain pins on the neighbour's track and layer | all | 7 pairs x 4 chains, all | `scripts/pin_alignment.tcl` |
| Scan chains, registers a chain | at most 600 | slice 10 x 527, top level 90 (10 of its own), at most 527 | `tools/scan_flush.sh` |
| Mutants caught (top, slice) | 26 of 30, 14 of 20 | 28/30 and 19/20, 30/30 and 18/20 | sign-off runs above |
| Coverage, lines and branches | 90% | 99.74%, 99.68% | top sign-off, sixth run |
| Equivalence of the routed netlists | proved | both levels | `make equiv-slice`, `make equiv-top` |
| Router violations, overflow | none | 0 and 0 at both levels | `scripts/flow_gate.py`, route stage |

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
