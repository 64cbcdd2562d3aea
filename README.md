# Translucency auto-sort unit

The translucency auto-sort unit orders the translucent fragments of one 16x16-pixel tile at 4x MSAA by depth
peeling, sends the tags of each layer to shading dispatch, blends the shaded layers front to back in FP16 and
drains the resolved samples. It is built on ASAP7 for 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, and as a second grade for 1.50 GHz
(666 ps), as eight
identical logic-only slice partitions (`tasu_slice`, instances `u_slice0` to `u_slice7`) in one row and a top
level (`tasu_top`) that holds the port logic, the pass controller and 40 SRAM macros.

![Routed top level of release 1.1, with the change eco1](runs/images/top_eco1_routed.png)

Release 1.2 is commit `1ba8235`. It holds two grades of the unit, with the same outlines, pins, pin order
and layers: release 1.1 as it was (1.40 GHz, 714 ps), and the 1.50 GHz grade (666 ps), built from the same
RTL with `eco1`'s patches at the shorter clock. One `make signoff` from a clean checkout of that commit
rebuilt every level of both grades, ran the project's own checks and ended `SIGNOFF PASS` for all five
configurations (exit 0, 136 minutes); `signoff run --release` on the same build then ended `SIGNOFF PASS` on
`tasu_slice_1500`, `tasu_top_1500` and `tasu_top` ([runs/release_1_2.rst](runs/release_1_2.rst), which also
gives the first attempt on commit `eedfdae`, whose `make signoff` lost a run for memory). Later commits
change records, docs and checks, not the layouts (see "Status").

Release 1.1 is commit `9bf58c1`: the routed top of release 1.0 with the metal-only change `eco1`, which sets
the pass limit after reset to 16 instead of 8, and the slice of release 1.0 ([runs/release_1_1.rst](runs/release_1_1.rst)).
Release 1.0 is commit `2c52ee9` ([runs/release_1_0.rst](runs/release_1_0.rst)). Make still rebuilds both
unchanged: chip integration takes the views of the 1.40 GHz grade that `make handoff` writes to
`build/handoff/`, those of the 1.50 GHz grade that `make handoff-1500` writes to `build/handoff_1500/`, and
`make handoff-1.0` gathers release 1.0, all described in [doc/integration.rst](doc/integration.rst).

The specification is [doc/specification.rst](doc/specification.rst), the ports and their rules are in
[doc/interface.rst](doc/interface.rst), what chip integration needs is in
[doc/integration.rst](doc/integration.rst), and the reviews are in [doc/design_review.rst](doc/design_review.rst).

## Release 1.2: the 1.50 GHz grade

The grade runs the function of release 1.1 at 666 ps at SS in the outlines and pins of release 1.1, built from
the released RTL with `eco1`'s patches in `build/slice_1500` and `build/top_1500` (`make route-top_1500`,
`make handoff-1500`; specification section 14, integration datasheet section 16, run records
[runs/grade_1500_trial.rst](runs/grade_1500_trial.rst) and [runs/release_1_2.rst](runs/release_1_2.rst)).
The figures come from the release commit `1ba8235`: the `make signoff` from a clean checkout of it and the
release runs on that build (record in `runs/release_1_2.rst`). They equal those of the first attempt on
`eedfdae` and of the candidate `9b55ee0`, and the picture below, made by that build, is byte for byte the
candidate's.

![Routed top level of the 1.50 GHz grade](runs/images/top_1500_9b55ee0.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, slice / top | 666 ps, slack >= 0 | +12.4 ps / +15.4 ps | sign-off, slack |
| Hold at FF, slice / top | slack >= 0 | +6.3 ps / +0.8 ps (`shd_rgba[5]` into the return buffer) | sign-off, slack |
| Array clock lead | SS 70 to 85 ps, FF at least 38 ps | SS 73.7 to 82.6 ps, FF 46.4 to 51.8 ps | flow, `11_eco.hierarchy.rpt`; `scripts/flow_gate.py top_1500` |
| Flat timing across the hierarchy, func / shift | slack >= 0 | setup +8.6 ps, hold +3.1 ps / hold +3.1 ps | `scripts/flat_timing.tcl` in `scripts/grade_checks.sh 1500` |
| Skew between neighbours | 112 ps | 28.1 ps | `scripts/flat_timing.tcl` |
| Hold cells, share of cell area | under 7% | slice 4.17%, top 4.95%, all 4.22% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | slice 0.89%, top 0.97%, all 0.89%; none on an array pin | `scripts/cell_mix.tcl`, `scripts/array_drivers.tcl` |
| Static IR drop, slice / top | 1.0% / 2.0% | 0.39% / 1.57% VDD, 1.46% VSS | sign-off, ir |
| Power at TT, slice / whole unit | reported | 10.04 mW / 549.7 mW (538.1 mW in the 40 arrays; leakage of the top's cells 5.17 mW) | sign-off, power |
| Idle power / full load, standard cells | at most 15% | 10.2% (9.890 of 97.343 mW) | `scripts/idle_power.tcl` |
| `frag_rate_pct`, `blend_rate_pct` x 2 / `BLEND_LANES` | at least 99 | 99.69, 99.07 (2 lanes) | bench, test=workload |
| Cells, slice / top (synthesized) | ceilings 52,800 / 22,000 (corrected plan 26,400 / 11,000) | 28,504 / 11,065 (all levels 237,805) | sign-off, size |
| Slice starting utilization | 62% +- 1% | 65.5%, **missed**: the core of release 1.1 is kept for the pins; open in `signoff/pending` as `floorplan_slice_1500.starting_utilization` | `scripts/check_floorplan.tcl` in `scripts/grade_checks.sh 1500` and in CI |
| Floorplan and scan targets, slice / top (placed) | as at 1.40 GHz | all items but the starting utilization met / 13 of 13 met | `scripts/check_floorplan.tcl` in `scripts/grade_checks.sh 1500` and in CI, on `2623e37` |
| Ports, pins, pin order, outline | as release 1.1 | 0 changes at both levels | sign-off, frozen |
| Equivalence of the routed netlists | proved | both levels | `make equiv-slice_1500`, `make equiv-top_1500`, and in CI |

Status of release 1.2 on commit `1ba8235`: `make signoff` from a clean checkout (135.8 minutes, beside two of the release
runs below) rebuilt every level in 13.7 minutes and ended `SIGNOFF PASS` for `tasu_slice` (27 passed),
`tasu_slice_1500` (28), `tasu_top` (29), `tasu_top_1500` (30) and `tasu_top_eco1` (30), all with `--record`
and with the rows of `runs/signoff.csv` unchanged, with `[frozen]` ports, pins, pin order and outline of both
grade levels unchanged from release 1.1; the own checks ended `46 passed, 0 failed`
(`scripts/layout_checks.sh`), `31 passed, 0 failed` (`scripts/eco_checks.sh eco1`) and `47 passed, 0 failed`
(`scripts/grade_checks.sh 1500`), every planted fault of their own caught. Its most memory in use was 42.8 of
48 GB, with two tops' runs beside the own checks. `signoff run --release` on the same build ended `SIGNOFF
PASS tasu_slice_1500` (30 passed, planted faults 8 of 8, record 22 of 22), `SIGNOFF PASS tasu_top_1500` (32
passed, 6 of 6, 23 of 23) and `SIGNOFF PASS tasu_top` (31 passed, 16 of 16, 23 of 23; a first run at 7 threads
ran out of memory in its planted faults, and the run at 4 threads passed). The first attempt on `eedfdae`,
whose `make signoff` ran three tops side by side and lost the released top's run to the out-of-memory killer,
is in section 5 of the record.

CI (`.ci/run`) took 29.5 minutes on a clean checkout of the release commit `1ba8235` with nothing else on the
machine, within its aim of 30 minutes: the function checks (12.0 minutes) beside the flow of release 1.1 and
`eco1` and the grade's routing, then the own layout checks (17.4 minutes) beside the sign-off on the layouts.
An earlier run on an idle machine, on `c510ae6` (the same CI and build), took 52.8 minutes; all runs on `1ba8235` were
faster alike (the build of `make signoff` took 13.7 minutes against 35 on `eedfdae`), for a cause
not found (`runs/release_1_2.rst`, section 7).

## What changed from release 1.0

- Function: after reset the pass limit of a tile is 16, as after a configuration word of 0; release 1.0 had 8.
  Configuration words keep their meaning and timing. Nothing else changed at the ports (specification section
  13, interface section 3.2, integration section 13).
- Layout: the change is one spare `NOR2x1` of the top (`spare_1_4_nor2x1_0`, at 46.548, 132.840 um) on the
  data input of bit 3 of the pass limit register, and five nets routed again, with no router violation. No cell
  was added, removed, moved or resized, and the sign-off's `[frozen]` check finds ports, pins, pin order,
  outline, base layers, placement and clock tree equal to the released top's. 359 of the top's 360 spare logic
  cells are left ([runs/eco1.rst](runs/eco1.rst)).
- Sources: the released RTL, constraints and layout scripts are unchanged. The change and the bench, model and
  vectors that go with it are the patches `eco/eco1_rtl.patch` and `eco/eco1_bench.patch`, which make applies
  to a copy in `build/eco1/src`. The new bench run `resetlimit` fails on the released RTL and netlist and
  passes on the patched RTL and the changed netlist.
- Views: the top's Liberty views and netlist are those of the changed layout. The slice's Liberty views of
  release 1.1 are written from the same layout with the layout tool timing a gate's inputs one by one, as the
  sign-off does; those of 1.0 read up to 16 ps more pessimistic than the slice's own layout on some array
  ports.
- Checks: the flat timing check now finds unextracted nets whose drivers have escaped names; the planted
  equivalence faults are proved different, with the differing point (`NOT-EQUIVALENT at drn_rgba[0]` at the
  top, `drn_out_word[0]` at the slice); the slice's views are checked in `make checks`; and
  `scripts/eco_checks.sh` runs the own checks on the changed top with the unchanged slices.

## Targets and results

The table gives each target of the specification at 1.40 GHz against the results of release 1.1 on commit
`9bf58c1`: `make signoff` from a clean checkout, which rebuilds every level and the change, runs the project's
own checks of both releases and then the sign-off of the slice, the released top and the changed top with
`--record`, and then `signoff run --release` on the slice and the changed top. The same runs on release 1.2's
commit `1ba8235` gave the same figures: the sign-off's figures of the three levels in `runs/signoff.csv` did
not move (the released top's compared by its release run), and the own checks (`scripts/layout_checks.sh`, `scripts/eco_checks.sh eco1`) gave the figures below
(`runs/release_1_2.rst`, section 4). "Top" is the changed top `tasu_top_eco1` with the unchanged slices; the
released top's figures are the same where the table gives one figure. Run records are in [runs/](runs/), the
figures of the sign-off in [runs/signoff.csv](runs/signoff.csv) and one table of all runs in
[runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup (slice, top) | 714 ps, slack >= 0 | +15.0 ps, +31.4 ps | sign-off, slack |
| Hold at FF (slice, top) | slack >= 0 | +7.3 ps, +1.7 ps | sign-off, slack |
| Changed register's paths (setup at SS, hold at FF) | slack >= 0 | +156.0 ps, +60.7 ps (released +204.3, +39.0) | flow, `12_eco.eco_paths.rpt` |
| Array paths at SS (write, read) and FF (hold into, out of) | slack >= 0 | +80.6, +95.3, +20.9, +106.0 ps (released top; the change touched no array net) | top sign-off of release 1.0, timing reports |
| Flat timing across the hierarchy, func | slack >= 0 | setup +11.1 ps (SS), hold +5.5 ps (FF) | `scripts/flat_timing.tcl` in `scripts/eco_checks.sh` |
| Flat timing across the hierarchy, shift | slack >= 0 | hold +5.5 ps (FF) | `scripts/flat_timing.tcl` in `scripts/eco_checks.sh` |
| Skew between neighbours | 120 ps (plan 40) | 19.6 ps over 11,675 pairs | `scripts/flat_timing.tcl` |
| Port register skew (slice, top) | 35.7 ps | 5.7 ps, 10.6 ps | sign-off, clocks |
| Array clock lead, FF and SS | FF at least 30 ps, SS 40 to 90 ps | FF 34.8 ps, SS 63.9 to 71.7 ps | `scripts/flow_gate.py top` (clock tree unchanged) |
| Hold cells, share of cell area | under 7% | slice 4.47%, top 4.01%, all 4.44% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | slice 0.00%, top 0.16%, all 0.01% | `scripts/cell_mix.tcl` |
| Static IR drop (slice share 1.0%) | 1.0% | 0.43% | slice sign-off, ir |
| Static IR drop (top share 2.0%) | 2.0% | 1.46% VDD, 1.36% VSS | top sign-off, ir |
| Power at TT, whole unit | reported | 512.0 mW (501.5 mW in the 40 arrays) | top sign-off, power |
| Idle power / full load, standard cells | at most 15% | 10.3% (9.24 of 89.92 mW) | `scripts/idle_power.tcl` |
| `frag_rate_pct` | at least 99 | 99.69 at 2 lanes (every layout); 97.17 at 1 lane, **missed**, open in `signoff/pending` as `bench_workload_lanes1.frag_rate_pct` | bench, test=workload; at 1 lane `make test`, `bench_workload_lanes1` |
| `blend_rate_pct` x 2 / `BLEND_LANES` | at least 99 | 99.07 at 2 lanes; 99.70 at 1 lane | bench, test=workload; at 1 lane `make test`, `bench_workload_lanes1` |
| Pass answer after the last quad | 22 cycles | 17 cycles | bench assertion, every run |
| Pass limit after reset | 16 (1.0: 8) | 16 (register 0, known) on the patched RTL and the changed netlist; 8 on the released ones | `tools/reset_xcheck.sh`, run `resetlimit` |
| Cells, slice / top / all (synthesized) | corrected plan 26,400 / 11,000 / 222,000 | 26,419 / 11,021 (released top 11,078) / 222,373 | sign-off, size |
| Slice die, top die | frozen, at most 6,915 and 109,760 um2 | 6,914.8 and 109,757.9 um2 | sign-off, goals |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; the 5 of the patch | 0, 0, 0, 0; 5 | changed top's sign-off, frozen and goals |
| Ports, pins, pin order, outline, base layers, placement, clock tree | as released | 0 changes | changed top's sign-off, frozen |
| Spare cells left (slice, top) | reported | 480 of 480 logic cells a slice, 359 of 360 | `build/eco1/reports/eco_patch.rpt` |
| Final utilization, slice / top (blocks and arrays counted) | reported | 74.6% / 65.6% | sign-off, placement |
| Control outputs unknown after reset (four states) | none | none in 852 cycles, 3 passes | `tools/reset_xcheck.sh` |
| Chain pins on the neighbour's track and layer | all | 9,702 of 9,702 | `scripts/pin_alignment.tcl` |
| Scan chains, registers a chain | at most 600 | slice 10 x 527, top level 90 (10 of its own), at most 527 | `tools/scan_flush.sh` |
| Mutants caught (top, slice) | 26 of 30, 14 of 20 | 28/30 and 19/20 (both tops), 30/30 and 18/20 | sign-off, mutants |
| Coverage, lines and branches | 90% | 99.75%, 99.68% | changed top's sign-off, coverage |
| Equivalence of the routed netlists | proved | both levels, and the changed top with the patched RTL | `make equiv-slice`, `make equiv-top`, `make equiv-eco1` |
| Router violations, overflow | none | 0 and 0 at both levels; 0 in the change | `scripts/flow_gate.py`, route stage, `12_eco` |

## Status

Status on commit `3061974`: the layouts, views and sign-off figures are release 1.2's (`1ba8235`); later commits
change checks, sign-off configurations, records and documents only. `make signoff THREADS=8` on `3061974`, whose
configurations take the own run `minnormal` as an extra bench of the coverage and mutant checks, ended with exit
0 (166 minutes) and `SIGNOFF PASS` for `tasu_slice` (27 checks), `tasu_slice_1500` (28), `tasu_top` (29),
`tasu_top_1500` (30) and `tasu_top_eco1` (30), with `runs/signoff.csv` unchanged
([runs/min_normal_extra_bench.rst](runs/min_normal_extra_bench.rst), section 5; before it on `f3bf199`,
[runs/checks_1_2.rst](runs/checks_1_2.rst)). The slice's sign-off holds its array ports to the budgets of
specification section 11.4 (414 ps on read data and 274 ps on address and write in `func`; 9.700 and
9.560 ns in `shift`). The own checks on those layouts, run on `2623e37`, ended `47 passed, 0 failed` (`scripts/layout_checks.sh`),
`33 passed, 0 failed` (`scripts/eco_checks.sh eco1`) and `48 passed, 0 failed` with `1 open`
(`scripts/grade_checks.sh 1500`), and again so in `make signoff` on `3061974`. `make test` on `3061974`, which
runs the own run `minnormal` and its planted fault, ended `39 passed, 0 failed` with `1 open`, and CI (`.ci/run`) passed on
a clean checkout of `3061974` in 40.0 minutes on an idle machine
([runs/min_normal_extra_bench.rst](runs/min_normal_extra_bench.rst); before it on `2f0a247`, 39.9 minutes,
[runs/fma_min_normal.rst](runs/fma_min_normal.rst), and `2623e37`, 53.1 minutes,
[runs/checks_1_2_b.rst](runs/checks_1_2_b.rst)). The unit is not signed off in full: two items stand open in
[signoff/pending](signoff/pending), the grade's slice starting utilization (65.5% against 62 +- 1%) and
`frag_rate_pct` at one blend lane (97.17 against 99), a count that no layout has.

The RTL in `rtl/` is that of release 1.0, frozen at commit `cdb920f` apart from the simulation-only qualifier
of its assertions; release 1.1's function change stands in `eco/`. The slice's core (51.084 x 127.710 um in a
die of 53.244 x 129.87 um) and the top's die (523.854 x 209.52 um) are frozen settings of the floorplan, and
the changed top keeps the released top's layout but for metal. Release 1.2's status is given under "Release
1.2" above; that of release 1.1 follows. One `make signoff` from a clean checkout of commit `9bf58c1` (177 minutes, its sign-off runs at 8 cores, beside the CI runs and the release runs) ended `SIGNOFF PASS` for `tasu_slice` (27 checks), `tasu_top`
(29) and `tasu_top_eco1` (30); the own checks of both releases ended `46 passed, 0 failed`
(`scripts/layout_checks.sh`) and `31 passed, 0 failed` (`scripts/eco_checks.sh eco1`). `signoff run
--release` on the same build then ended `SIGNOFF PASS` on the slice (29 checks, with 9 planted faults of the own checks caught) and on the changed top
(32 checks, with 7 planted faults of the own checks caught). [signoff/pending](signoff/pending) was empty then. CI (`.ci/run`) passed on clean checkouts of `04259ef` (58.9 minutes) and `601ae7d`, whose `.ci/run` moves
the changed top's mutant runs out of CI (50.0 minutes); both ran beside the release build, so they do not
show the aim of 30 minutes met on an idle machine, and the second's first part took 16.8 minutes against 28.2. The run records are
[runs/release_1_1.rst](runs/release_1_1.rst), [runs/eco1.rst](runs/eco1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst) and those before them.

Closed in release 1.1: the function change, made in metal only and signed off; the flat timing check's list of
nets without parasitics, which passed over a net whose driver has an escaped name (its planted fault now
fails it); the slice's timing views, whose pessimism came from the layout tool timing the inputs of a gate that
carry one signal as switching together, and which are now written with inputs timed one by one and checked in
`make checks` within 1% or 0.5 ps at SS, TT and FF (worst 0.74 ps); and the planted equivalence faults, which
are now proved different with their point. `runs/release_1_0.rst` says that the equivalence faults of 1.0
ended with exit status 2 (no answer): 2 was make's status on the failed recipe, and the equivalence check
under it had ended 1 on a proved difference, as the same fault shows in this release. `scripts/bump_sources.py
--update` now writes, since `[power]` is the last table of `signoff/tasu_top.common.toml`.

Open points and known weaknesses:

- At one blend lane, `frag_rate_pct` on the sustained workload is 97.17 against at least 99 (listed in
  `signoff/pending` as `bench_workload_lanes1.frag_rate_pct`). A tile's buffer is free only after its last
  pixel, and at one lane the blend of the shaded quads that return after its closing word takes two cycles
  each before the drain, so the tile after next waits where a tile has few quads over all its passes. Every
  layout has two lanes, where the figure is 99.69.
- The grade's slice starts at 65.5% utilization against the required 62 +- 1%, in the core of release 1.1 that
  it keeps for its pins (listed in `signoff/pending` as `floorplan_slice_1500.starting_utilization`;
  `runs/checks_1_2.rst`, section 5).
- CI took 40.0 minutes on a clean checkout of `3061974` on an idle machine, over its aim of 30
  ([runs/min_normal_extra_bench.rst](runs/min_normal_extra_bench.rst), section 4); before it 39.9 on `2f0a247`,
  53.1 and 48.6 minutes on `2623e37` and `11f2d00`, 41.0 on `de46211`, 29.5 on `1ba8235` and 52.8 on `c510ae6`,
  with the same CI and build. The own layout checks, whose work did not change, took 24.0 minutes on `3061974`
  and 23.0 on `2f0a247` against 32.6 on `2623e37` (`runs/checks_1_2_b.rst`, section 4; `runs/release_1_2.rst`,
  section 7).
- Memory: `make signoff` used up to 42.8 of the machine's 48 GB, and a top's `signoff run --release` at 7
  threads ran out of it in its planted faults (`runs/release_1_2.rst`, section 2); release runs of a top are
  made at 4 threads, alone or beside a slice's.
- The slice's views of release 1.0 stay as 1.0 wrote them, because the released top's flow reads them and
  must rebuild unchanged. Against the slice's own layout they read up to 16.2 ps more pessimistic at SS on
  some array read-data inputs (hold of `kt_rdata[29]`), 11.1 ps at TT and 8.1 ps at FF
  (`scripts/check_views_lib.tcl slice CORNER build/slice/views/tasu_slice.CORNER.lib`, which misses at each
  corner); `make checks` checks the views of release 1.1.
- Three mutants survive the sign-off's draw at both tops (7, 20 and 106) and two at the slice (95 and 101),
  above the bars. Each changes only state that no port shows. Checks of the rules of interface sections 9.5,
  9.6 and 10.1, bound into the design from `tb/tasu_checks.sv`, catch all five in `make test`, but the
  sign-off's bench may not reach inside the design and its mutant runs simulate a netlist without the register
  names, so the draw does not count them ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The array views at SS and FF are scaled from the kit's typical view by the corner ratios of two kit cells
  (specification, section 5), and every array figure is an estimate. The static drop counts each array at
  10.7 mW (the kit view's 7.7 mW and the 3 mW of the limits).
- Hold at FF is thin at the top's shading-return input: +1.7 ps from `shd_rgba` into the return buffer, a
  port path whose registers are clocked up to 32 ps after the mean arrival that its budget counts from. The
  change kept it.
- The sign-off's DRC deck ran on sampled windows of 10 um, and ASAP7 has no LVS deck: the sign-off traced the
  GDS's metal and vias to the cells' pins.
- The search for the changed registers compares the two synthesis netlists on 1,024 random input words; the
  proof that the changed top does what the patched RTL says is the equivalence check of its routed netlist.
  The old inverter of the changed register stays in the layout with its output open.
- The sign-off's bench takes twelve runs at most, so in `designs/tasu_top_eco1.json` the run `resetlimit`,
  which goes on with the tiles of `passlimit`, stands in place of `passlimit`. The changed top's mutant runs
  are not in CI (nine minutes); `make signoff` runs them.
- The own run `minnormal`, which alone catches a multiply-add that flushes a sum rounding up to 2^-14, is
  outside the bench's released list of twelve runs, the most that the sign-off takes, so the sign-off's bench
  check, gate simulation and the mutant draw of a release leave it out. The coverage and mutant checks of CI
  and `make signoff` take it as an extra bench of each configuration
  ([runs/min_normal_extra_bench.rst](runs/min_normal_extra_bench.rst)), and the routed netlists ran it by hand
  once ([runs/fma_min_normal.rst](runs/fma_min_normal.rst)).
- The routed timing repair of the flow's ECO stage (11_eco) has not had a miss to repair at either level.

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

It runs the reference model's self-test, checks the committed vectors against their generators, runs every
testbench run on the RTL in the team simulator, holds the sustained workload's throughput figures to their
targets at two blend lanes and, on a copy of the sources with `BLEND_LANES` = 1, at one
(`scripts/bench_rates.py`), runs the own run `minnormal` (`tests/gen_min_normal.py`: blends whose results end
near 2^-14, the smallest normal FP16), sees it fail on a copy of the RTL with a planted one-line fault of the
blend's multiply-add that the released runs pass ([runs/fma_min_normal.rst](runs/fma_min_normal.rst)), and
runs the four-state reset check. It then builds the patched copy of
`eco1`, runs the patched model's self-test and every run of the patched bench on it, sees the run
`resetlimit` fail on the released RTL, and ends with the count of checks open in `signoff/pending` and a
line `N passed, N failed`. `.ci/run` calls it beside
the flow at full size, then the sign-off on the layouts beside the layout checks.

Each flow stage is a make target `STAGE-LEVEL`, for example `make route-slice` or `make gds-top`, and runs the
stages before it that are out of date. The stages are synth, floorplan, scan, pdn, place, repair, detail, cts,
groute, droute, route, gds, image, views and views-1.1. `make eco1` builds the released top and then its
metal-only change in `build/eco1`: the patched copy of the sources, its synthesis, the patch onto spare cells,
the changed routed database, its GDS, picture and views. `make equiv-eco1` proves the changed netlist equal to
the patched RTL. `make checks` runs the project's own checks of both releases (`scripts/layout_checks.sh`,
four jobs side by side at 12 threads in all, then `scripts/eco_checks.sh eco1`, five jobs at 14 threads), and
`make signoff` rebuilds every level, the change and the 1.50 GHz grade included, and runs those checks
(`scripts/grade_checks.sh 1500` checks the grade) beside the sign-off of both slices, each top's sign-off
starting once its slice's has passed; the released top and the changed top take turns, so that at most two
tops run at once. The grade's levels build with
`make STAGE-slice_1500` and `make STAGE-top_1500`, and `make handoff-1500` gathers them in
`build/handoff_1500/`. CI also builds both grade levels through detailed routing, runs the flow gates
(`scripts/flow_gate.py`: routed slack, router violations, array clock leads) on them and on `eco1`, the
floorplan and scan check (`scripts/check_floorplan.tcl`) on their placed layouts, the early sign-off and the
sign-off's groups placement, macros, grid and routing on them, and proves their netlists equal to the RTL;
each fails CI unless `signoff/pending` lists it. A row of `signoff/pending` for an own check is keyed by the
check's name, or `CHECK.ITEM` for one item that the check marks `MISS`; its other items still fail it.

The project needs the machine's `signoff` command (the sign-off), the team's synthesis, layout, simulation and
equivalence tools (named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the package `tasu_pkg` |
| `models/` | simulation models of the SRAM macro and the kit's clock gate cell |
| `tb/`, `tests/` | the top-level testbench and its bound checks, the vector generators of the released runs and of the own run `minnormal`, with their vectors in `tests/cases/`, own benches and planted faults |
| `eco/` | the patches of the metal-only change `eco1`: RTL, and model, bench and vectors |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, spare cells, clock tree, routing, routed repair, metal-only change, GDS, array view and hand-off scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/`, `runs/` | specification, interface, integration notes, reviews, and the run records |
