# Translucency auto-sort unit

The translucency auto-sort unit orders the translucent fragments of one 16x16-pixel tile at 4x MSAA by depth
peeling, sends the tags of each layer to shading dispatch, blends the shaded layers front to back in FP16 and
drains the resolved samples. It is built on ASAP7 for 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, as eight
identical logic-only slice partitions (`tasu_slice`, instances `u_slice0` to `u_slice7`) in one row and a top
level (`tasu_top`) that holds the port logic, the pass controller and 40 SRAM macros.

![Routed top level](runs/images/top_routed.png)

Version 1.0 is released from commit `2c52ee9`: one `make signoff` from a clean checkout of that commit ended
`SIGNOFF PASS` at both levels with the project's own checks passing, and `signoff run --release` then ended
`SIGNOFF PASS` at the slice and at the top ([runs/release_1_0.rst](runs/release_1_0.rst)). Chip integration
takes the views that `make handoff` writes to `build/handoff/`, described in
[doc/integration.rst](doc/integration.rst).

The specification is [doc/specification.rst](doc/specification.rst), the ports and their rules are in
[doc/interface.rst](doc/interface.rst), what chip integration needs is in
[doc/integration.rst](doc/integration.rst), and the reviews are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target of the specification against the result of the release runs on commit `2c52ee9`
(`make signoff` from a clean checkout, which rebuilds both levels, runs the project's own checks and then the
sign-off at each level with `--record`, and then `signoff run --release` at each level). The same figures came
from the same run on commit `2e7366f`, whose flow and sign-off inputs are those of `2c52ee9`. Run records are in [runs/](runs/), the figures of the sign-off in
[runs/signoff.csv](runs/signoff.csv) and one table of all runs in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup (slice, top) | 714 ps, slack >= 0 | +15.0 ps, +31.4 ps | sign-off, slack |
| Hold at FF (slice, top) | slack >= 0 | +7.3 ps, +1.7 ps | sign-off, slack |
| Array paths at SS (write, read) and FF (hold into, out of) | slack >= 0 | +80.6, +95.3, +20.9, +106.0 ps | top sign-off, timing reports |
| Flat timing across the hierarchy, func | slack >= 0 | setup +11.1 ps (SS), hold +5.5 ps (FF) | `scripts/flat_timing.tcl` |
| Flat timing across the hierarchy, shift | slack >= 0 | hold +5.5 ps (FF) | `scripts/flat_timing.tcl` |
| Skew between neighbours | 120 ps (plan 40) | 19.6 ps over 11,675 pairs | `scripts/flat_timing.tcl` |
| Port register skew (slice, top) | 35.7 ps | 5.7 ps, 10.6 ps | sign-off, clocks |
| Array clock lead, FF and SS | FF at least 30 ps, SS 40 to 90 ps | FF 34.8 ps, SS 63.9 to 71.7 ps | `scripts/flow_gate.py top` |
| Hold cells, share of cell area | under 7% | slice 4.47%, top 4.01%, all 4.44% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | slice 0.00%, top 0.16%, all 0.01% | `scripts/cell_mix.tcl` |
| Static IR drop (slice share 1.0%) | 1.0% | 0.43% | slice sign-off, ir |
| Static IR drop (top share 2.0%) | 2.0% | 1.46% VDD, 1.36% VSS | top sign-off, ir |
| Power at TT, whole unit | reported | 512.0 mW (501.5 mW in the 40 arrays) | top sign-off, power |
| Idle power / full load, standard cells | at most 15% | 10.3% (9.24 of 89.92 mW) | `scripts/idle_power.tcl` |
| `frag_rate_pct` | at least 99 | 99.69 | bench, test=workload |
| `blend_rate_pct` x 2 / `BLEND_LANES` | at least 99 | 99.07 (2 lanes) | bench, test=workload |
| Pass answer after the last quad | 22 cycles | 17 cycles | bench assertion, every run |
| Cells, slice / top / all (synthesized) | corrected plan 26,400 / 11,000 / 222,000 | 26,419 / 11,078 / 222,430 | sign-off, size |
| Slice die, top die | frozen, at most 6,915 and 109,760 um2 | 6,914.8 and 109,757.9 um2 | sign-off, goals |
| Slice starting utilization | 62% | 62.0% | `scripts/check_floorplan.tcl` |
| Final utilization, slice / top (blocks and arrays counted) | reported | 74.6% / 65.6% | sign-off, placement |
| Spare cells, share of cell area (slice, top) | about 1% | 1.15%, 1.33% | `reports/5_place.spares.rpt` |
| Control outputs unknown after reset (four states) | none | none in 852 cycles, 3 passes | `tools/reset_xcheck.sh` |
| Chain pins on the neighbour's track and layer | all | 9,702 of 9,702 | `scripts/pin_alignment.tcl` |
| Scan chains, registers a chain | at most 600 | slice 10 x 527, top level 90 (10 of its own), at most 527 | `tools/scan_flush.sh` |
| Mutants caught (top, slice) | 26 of 30, 14 of 20 | 28/30 and 19/20, 30/30 and 18/20 | sign-off, mutants |
| Coverage, lines and branches | 90% | 99.75%, 99.68% | top sign-off, coverage |
| Equivalence of the routed netlists | proved | both levels | `make equiv-slice`, `make equiv-top` |
| Router violations, overflow | none | 0 and 0 at both levels | `scripts/flow_gate.py`, route stage |

## Status

The RTL is frozen at commit `cdb920f`, apart from the simulation-only qualifier of its assertions. The
slice's core (51.084 x 127.710 um in a die of 53.244 x 129.87 um) and the top's die (523.854 x 209.52 um)
are frozen settings of the floorplan. Both levels end `SIGNOFF PASS` (slice 27 checks, top 29) in one
`make signoff` from a clean checkout of commit `2c52ee9` (54 minutes on 8 cores), and the project's own checks end
`41 passed, 0 failed`; the figures that it recorded equal those committed in [runs/signoff.csv](runs/signoff.csv).
`signoff run --release` on the same build then ended `SIGNOFF PASS` at the slice (29 checks, with 8 planted
faults of the own checks caught) and at the top (31 checks, with 14 caught). The same `make signoff` on commit `2e7366f` had
ended alike. [signoff/pending](signoff/pending) is empty.
CI (`.ci/run`) passed in 23.6 minutes on a clean checkout of commit `2c52ee9`, within the aim of 30, with the
project's own checks run as four jobs side by side (12 minutes, against 27 one by one). The run records are
[runs/release_1_0.rst](runs/release_1_0.rst), [runs/array_timing_closure.rst](runs/array_timing_closure.rst)
and those before it.

Open points and known weaknesses:

- Five mutants survive the sign-off's draw (top 7, 20 and 106, slice 95 and 101), above the bars. Each changes
  only state that no port shows. Checks of the rules of interface sections 9.5, 9.6 and 10.1, bound into the
  design from `tb/tasu_checks.sv`, catch all five in `make test`, but the sign-off's bench may not reach inside
  the design and its mutant runs simulate a netlist without the register names, so the draw does not count
  them ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The array views at SS and FF are scaled from the kit's typical view by the corner ratios of two kit cells
  (specification, section 5), and every array figure is an estimate. The static drop counts each array at
  10.7 mW (the kit view's 7.7 mW and the 3 mW of the limits).
- Hold at FF is thin at the top's shading-return input: +1.7 ps from `shd_rgba` into the return buffer, a
  port path whose registers are clocked up to 32 ps after the mean arrival that its budget counts from.
- The sign-off's DRC deck ran on 223 of the top's 1,113 windows and 36 of the slice's 78, and ASAP7 has no LVS
  deck: the sign-off traced the GDS's metal and vias to the cells' pins.
- The slice's timing views are pessimistic against the slice's own layout by up to 16 ps on some array
  ports (`scripts/check_views_lib.tcl slice SS`); only the top's views are checked in `make checks`.
- The routed timing repair of the ECO stage has not had a miss to repair at either level.
- The flat timing check's list of nets without parasitics passed over a net whose driver has an escaped name,
  found while planting a fault; `scripts/bump_sources.py --update` refuses to write while `[power]` is not the
  last table of the top's configuration, and writes nothing.

## Hand-off

`make handoff` builds both levels and `eco1` to GDS and writes release 1.1 to `build/handoff/`: the changed
top's merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode for
integration, the slice's LEF, Liberty (timed input by input), GDS, netlist and SPEF, the chain pin report, and
a `MANIFEST` that names the release and the commit and gives the checksum of every file. `make handoff-1.0`
writes release 1.0 to `build/handoff_1_0/` alike. The arrays have no layout in the kit and stay empty cells in
the GDS. [doc/integration.rst](doc/integration.rst) describes the views, the change and what integration must
provide.

## Building and testing

The test command is

    make test

It runs the reference model's self-test, checks the committed vectors against their generator, runs every
testbench run on the RTL in the team simulator and the four-state reset check, then builds the patched copy of
`eco1`, runs the patched model's self-test and every run of the patched bench on it, sees the run
`resetlimit` fail on the released RTL, and ends with a line `N passed, N failed`. `.ci/run` calls it beside
the flow at full size, then the sign-off on the layouts beside the layout checks.

Each flow stage is a make target `STAGE-LEVEL`, for example `make route-slice` or `make gds-top`, and runs the
stages before it that are out of date. The stages are synth, floorplan, scan, pdn, place, repair, detail, cts,
groute, droute, route, gds, image, views and views-1.1. `make eco1` builds the released top and then its
metal-only change in `build/eco1`: the patched copy of the sources, its synthesis, the patch onto spare cells,
the changed routed database, its GDS, picture and views. `make equiv-eco1` proves the changed netlist equal to
the patched RTL. `make checks` runs the project's own checks of both releases (`scripts/layout_checks.sh`,
four jobs side by side at 12 threads in all, then `scripts/eco_checks.sh eco1`, five jobs at 14 threads), and
`make signoff` rebuilds every level, the change included, runs those checks and then the sign-off command on
the slice, the released top and the changed top.

The project needs the machine's `signoff` command (the sign-off), the team's synthesis, layout, simulation and
equivalence tools (named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the package `tasu_pkg` |
| `models/` | simulation models of the SRAM macro and the kit's clock gate cell |
| `tb/`, `tests/` | the top-level testbench and its bound checks, the vector generator with its vectors in `tests/cases/`, own benches and planted faults |
| `eco/` | the patches of the metal-only change `eco1`: RTL, and model, bench and vectors |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, spare cells, clock tree, routing, routed repair, metal-only change, GDS, array view and hand-off scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/`, `runs/` | specification, interface, integration notes, reviews, and the run records |
