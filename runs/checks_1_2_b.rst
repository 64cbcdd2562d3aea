.. ===========================================================================
.. checks_1_2_b.rst : fragment rate at one lane, the grade's floorplans in CI
.. ===========================================================================

=================================================================
Fragment rate at one blend lane and the grade's floorplans in CI
=================================================================

Three checks were weaker than the requirements: the fragment rate was never
measured at one blend lane, CI held neither level of the 1.50 GHz grade to
the floorplan and scan targets and no script held the grade's top to them,
and the pending row of one item of an own check was keyed with a colon,
which marks the sign-off's own rows. This record gives the changes, the runs
that show each check failing on a bad input or a real miss, CI's run, and
the own checks run again on the layouts. No RTL, constraint or layout script
changed: the layouts, views and sign-off figures are release 1.2's (commit
``1ba8235``).

1. Changes
==========

``6c53ad9``, own check runners (``scripts/lib.sh``, ``signoff/pending``)
  A row for one item of an own check is keyed ``CHECK.ITEM``; the row of
  the grade's starting utilization is
  ``floorplan_slice_1500.starting_utilization``. Rows keep no colon.

``681ec67``, the grade's floorplans
  ``scripts/grade_checks.sh`` has a job ``floorplans``: the floorplan and
  scan check on the grade's placed slice and top (``7_detail.def``), a
  planted chain fault on the slice, and a planted fault on the top
  (``tests/layout_faults.py array,raise``: the first array mirrored about
  the x axis, ``u_slice3`` raised by four rows). ``scripts/layout_checks.sh``
  plants the same top fault at 1.40 GHz. CI's grade job runs
  ``scripts/grade_checks.sh 1500 flow_gates floorplans``.

``7465bd5``, the one-lane workload (``scripts/test.sh``, ``scripts/bench_rates.py``)
  ``make test`` holds ``frag_rate_pct`` and ``blend_rate_pct`` x 2 /
  ``BLEND_LANES`` of the sustained workload to at least 99, at two lanes on
  the bench's own run and at one lane on a copy of the sources with
  ``BLEND_LANES`` = 1 in the package (``build/test/lanes1/src``). The
  one-lane miss is listed in ``signoff/pending`` as
  ``bench_workload_lanes1.frag_rate_pct``.

``2623e37``, specification section 11.2
  The workload's 189 to 450 shaded quads a tile, and the bound on the
  fragment rate: a tile's time from its last answer to its last pixel
  against the next tile's passes.

2. The fragment rate at one lane
================================

``test=workload`` of the released RTL, run by the team simulator at 0.714 ns
(``make test``; the same figures by hand before the check was written):

==================  ===============  ================  ==================  ===========
``BLEND_LANES``     ``frag_rate``    ``blend_rate``    quads taken of      cycles
                    ``_pct``         ``_pct``          offered
==================  ===============  ================  ==================  ===========
2                   99.69            99.07             21,047 of 21,112    24,489
1                   97.17            49.85             21,047 of 21,661    25,446
==================  ===============  ================  ==================  ===========

At one lane the same 21,047 quads took 549 more offered cycles: 614 cycles in
which the front end offered a quad and ``frag_ready`` was low, against 65 at
two lanes. The blend took 5,759 quads in 11,552 busy cycles (two a quad), so
``blend_rate_pct`` x 2 is 99.70 and meets its target. The bench's run passed
at one lane, every pixel equal to the model's.

``scripts/bench_rates.py 1`` on the one-lane log prints
``frag_rate_pct  97.17  at least 99  MISS`` and ends with status 1; on the
two-lane log it ends with status 0. On a log without its last line
``BENCH PASS``, without ``FIGURE blend_rate_pct``, or built with another
lane count than named, it ends with status 2 (cannot check), which fails
the run.

Cause. A tile's buffer, with its key, tag and color words, is free only
after its last pixel (interface sections 3.3 and 6.1). The workload returns
a tile's shaded quads in one burst 16 cycles after its closing word, and at
one lane they enter the blend one per two cycles: 189 to 450 quads take 378
to 900 cycles before a drain of at least 256. Where the next tile's passes
take less than that (its quads over all its passes, 483 to 1,758), the tile
after it waits for the buffer. Meeting 99 at one lane needs the buffering
changed at one lane, for example the key and tag words freed before the
color words; the RTL was not changed, and the miss stands.

3. Floorplan check of the grade's top, and its planted fault
============================================================

``GRADE=1500 scripts/check_floorplan.tcl top build/top_1500/7_detail.def``
passed its 13 items in 8 s: 90 of 90 chains, 80 of 80 slice chains port to
own slice only, routing layers M2-M7, 8 slices in one row at R0, widest
slice channel 4.020 um, 40 of 40 arrays R0/MY and flush, 48 of 48 keep-outs,
1,568 of 1,568 port sides. On the copy with the planted fault it printed::

    slice row                        8 slices               8 in one row, R0               MISS
    arrays                           39 of 40               R0/MY, flush, by own slice     MISS
      slice row: slices stand at 2 heights
      arrays: u_col0_0.u_macro is MX
    result: FAIL, 2 of 13 items missed

and ended with status 1. The same fault in ``build/top/7_detail.def`` gave
the same two misses at 1.40 GHz.

The keys were tried on the grade's real miss with ``signoff/pending``
changed by hand and restored: with the row keyed
``floorplan_slice_1500:starting_utilization`` the runner printed ``FAIL
floorplan_slice_1500``; with the right row and a stale row
``floorplan_slice_1500.keep-outs`` it printed ``FAIL floorplan_slice_1500:
rows floorplan_slice_1500.keep-outs in signoff/pending did not miss, so they
must go``; with the right row alone, ``OPEN``.

4. CI
=====

``.ci/run`` on a clean checkout of ``2623e37``, with an empty home folder
and nothing else on the machine, ended with exit 0 in 53.1 minutes (22:53
to 23:47 UTC):

==============================================  ==========  =============================================
Part and job                                    Time        Result
==============================================  ==========  =============================================
function checks: ``make test`` and the          15.7 min    ``1 open``, ``35 passed, 0 failed``; both
sign-off's function checks, both levels                     levels passed (the top's mutants 595 s)
flow of release 1.1 and ``eco1``, ``eco1``'s    15.7 min    2 passed; lock, design, bench, coverage
flow gate and function checks                               passed
grade through detailed routing, flow gates      20.4 min    ``1 open``, ``9 passed, 0 failed`` (32 s);
and floorplans, early sign-off, the slice's                 early runs passed; slice's groups passed;
layout groups, equivalence                                  both proved equal
sign-off on the layouts, ``eco1``'s             24.8 min    passed
equivalence and frozen check
the grade top's layout groups                   24.8 min    placement, grid, macros 11/11, routing 6/6
own layout checks                               32.6 min    ``47 passed, 0 failed``
==============================================  ==========  =============================================

A second run on a clean checkout of ``11f2d00`` (``2623e37`` and the change of
``scripts/test.sh`` that reads the two-lane log's name from the runner),
with nothing else on the machine, ended with exit 0 in 48.6 minutes (01:51
to 02:40 UTC): function 15.1, flow 15.1, grade 17.9, sign-off on the layouts
24.1 and own layout checks 30.7 minutes, with the same counts (``make
test`` 35 passed and 1 open, the grade's gates 9 passed and 1 open, layout
checks 47 passed).

The aim of 30 minutes is missed, by more than on ``de46211`` (41.0
minutes). The work added to CI is the floorplans job (32 s), one planted
floorplan fault in the layout checks (8 s) and the one-lane workload in
``make test`` (a few seconds); the rest of the difference is jobs that did
not change running slower (own layout checks 32.6 minutes against 23.9).

5. Own checks on the layouts
============================

Run one after another in the working copy, whose build folder holds the
layouts that ``make signoff`` checked on ``f3bf199``, on commit ``2623e37``:

- ``scripts/layout_checks.sh``: ``47 passed, 0 failed`` in 31.8 minutes
  (46 on ``f3bf199``, and ``floorplan_top_faults``);
- ``scripts/eco_checks.sh eco1``: ``33 passed, 0 failed`` in 19.1 minutes;
- ``scripts/grade_checks.sh 1500``: ``1 open: listed in signoff/pending``
  (``floorplan_slice_1500``, its starting utilization) and ``48 passed, 0
  failed`` in 61.4 minutes (46 on ``f3bf199``, and ``floorplan_top_1500``
  and ``floorplan_top_faults``);
- ``make test`` (``scripts/test.sh``): ``1 open`` (``bench_workload_lanes1``)
  and ``35 passed, 0 failed`` in 2.3 minutes.

6. Sign-off
===========

No sign-off configuration, RTL, constraint or layout changed, so the
sign-off was not run again; its verdicts stand from ``make signoff`` on
``f3bf199`` (``runs/checks_1_2.rst``, section 4): ``SIGNOFF PASS`` for
``tasu_slice``, ``tasu_slice_1500``, ``tasu_top``, ``tasu_top_1500`` and
``tasu_top_eco1``. ``signoff/pending`` changed: its rows are own checks'
keys, which hold no colon.

7. Open
=======

- ``frag_rate_pct`` at one blend lane: 97.17 against at least 99 (section
  2). Every layout has two lanes.
- The grade's slice starts at 65.5% utilization against 62 +- 1%
  (``runs/checks_1_2.rst``, section 5).
- CI took 53.1 minutes, over its aim of 30 (section 4).
