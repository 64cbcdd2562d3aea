.. ===========================================================================
.. checks_1_2.rst : stricter checks on the layouts of release 1.2
.. ===========================================================================

========================================
Stricter checks on release 1.2's layouts
========================================

Three checks that guard release 1.2 were weaker than the requirements or
the specification: CI did not gate the routed layouts of the 1.50 GHz grade
or the routed slack of the changed top ``eco1``; the slice's sign-off bars on
its array ports were stale; and the grade's floorplan check reported the
slice's starting utilization without judging it. This record gives the
changes, the runs that show each restored check failing on a planted fault
or on a real miss, CI's time, and the ``make signoff`` run on the result. No
RTL, constraint or layout script changed, and the layouts are those of
release 1.2 (commit ``1ba8235``): the cell areas, slacks and sign-off figures
below equal release 1.2's.

1. Changes
==========

``b193ec6``, own check runners (``scripts/lib.sh``)
  A row ``CHECK:ITEM`` of ``signoff/pending`` lists one missed item of an own
  check: the item's words before the first two spaces of its ``MISS`` line,
  with each space written as ``_``. The check is open only when it ended
  with status 1 and every item that it missed has such a row, so its other
  items still fail it. A row whose item did not miss, or whose check
  passed, fails as stale. A row keyed by the check's name alone still
  covers the whole check.

``686ee3a``, flow gate of ``eco1``
  ``scripts/flow_gate.py eco1`` reads the change's last stage, ``12_eco``:
  setup at SS, hold at FF and SS, router violations and the array clock
  leads, with release 1.1's bounds. ``scripts/eco_checks.sh eco1 flow_gate``
  runs it and a planted fault.

``ccd9ed2``, the grade's floorplan and flow gates
  ``scripts/check_floorplan.tcl`` judges the slice's starting utilization at
  the grade as at 1.40 GHz (62 +- 1%). The grade's checks of these kinds
  have keys of their own (``floorplan_slice_1500``, ``flow_slice_1500``,
  ``flow_top_1500``), so that no row of a 1.40 GHz level covers them. The
  grade's flow gates and their planted faults form the job ``flow_gates`` of
  ``scripts/grade_checks.sh``, whose planted top fault now also sets setup
  at SS negative. The miss stands in ``signoff/pending``; the README's
  grade table and specification section 14.2 give target and figure.

``f376092``, CI
  ``.ci/run`` runs ``scripts/grade_checks.sh 1500 flow_gates`` and the
  sign-off's groups placement, macros, grid and routing on both grade
  levels (the slice's in the grade job, the top's as a job of the second
  part), and ``scripts/eco_checks.sh eco1 flow_gate`` after the flow. Each
  fails CI unless ``signoff/pending`` lists it.

``de46211``, the slice's array port bars
  ``signoff/tasu_slice.toml`` holds ``*_rdata*`` at 0.414 ns and the array
  address and write ports at 0.274 ns in ``func``, 9.700 and 9.560 ns in
  ``shift``: the derived budgets of specification section 11.4 (300 ps and
  440 ps inside the slice in both modes). They were 0.180, 0.210, 9.466 and
  9.496 ns, from the budgets before they were derived again.

2. Planted faults and the real miss
===================================

Each added gate was seen to fail once. The planted reports are those of the
existing own checks: a copy of the level's last-stage reports with one line
changed or one marker added. From CI's run of section 3 (logs in
``build/top_1500/checks`` and ``build/eco1/checks``):

=====================================  ==========================================================
Check and fault                        Lines printed
=====================================  ==========================================================
``flow_slice_1500``, real reports      ``setup at SS  8.6 ps ok``, ``hold at FF  7.0 ps ok``,
                                       ``router violations  0  ok``
``flow_top_1500``, real reports        setup at SS 10.4 ps, hold at FF 2.3 ps, 0 router
                                       violations, leads FF 46.4 ps, SS 73.7 to 82.6 ps, all ok
``flow_eco1``, real reports            setup at SS 11.7 ps, hold at FF 2.1 ps, 0 router
                                       violations, leads FF 34.9 ps, SS 64.0 to 71.7 ps, all ok
slice, setup set to -5.0 ps            ``setup at SS  -5.0 ps  MISS``, exit 1
slice, one V5 cut-spacing marker       ``router violations  1  MISS``, exit 1
top, setup -5.0 ps and a lead of 25    setup at SS -5.0 ps and array lead at FF 25.0 ps, each
ps at FF                               ``MISS``, exit 1
top, a lead of 95 ps at SS             ``array lead at SS, most  95.0 ps  MISS``, exit 1
``eco1``, hold at FF set to -3.0 ps    hold at FF -3.0 ps and router violations 1, each
and one M3 short marker                ``MISS``, exit 1
=====================================  ==========================================================

The grade's starting utilization is a real miss. ``scripts/check_floorplan.tcl
slice build/slice_1500/7_detail.def`` with ``GRADE=1500`` prints
``starting utilization  65.5 %  62.0 +- 1.0 %  MISS`` and ends with status 1.
Run through ``scripts/lib.sh`` with ``signoff/pending`` as it was before
(empty), it printed ``FAIL floorplan_slice_1500``; with the row
``floorplan_slice_1500:starting_utilization`` it prints ``OPEN
floorplan_slice_1500`` with the row's reason, and every other item of the
check (scan, chains, pins, aspect, placed utilization 72.5% against the
grade's density of 74%) still passes and is judged.

The runners' handling of item rows was tried on a stand-in check that
prints two items, with the row above in a scratch ``signoff/pending``:
the listed item missing alone gave ``OPEN``; both items missing gave
``FAIL``; both passing gave ``FAIL ... passes, so its rows ... must go``;
only the unlisted item missing gave ``FAIL``; the same miss under the key of
the 1.40 GHz check (``floorplan_slice``) gave ``FAIL``; and a command ending
with status 2 gave ``FAIL``. The stand-in was not kept.

The sign-off's groups are the sign-off's own checks; CI fails on their
verdict, and the project plants nothing in them.

3. CI
=====

``.ci/run`` on a clean checkout of ``de46211``, with an empty home folder
and nothing else on the machine, ended with exit 0 in 41.0 minutes (17:37
to 18:18 UTC). Its parts, from the times that it prints:

==============================================  ==========  =============================================
Part and job                                    Time        Result
==============================================  ==========  =============================================
function checks: ``make test`` and the          15.2 min    ``33 passed, 0 failed``; both levels passed
sign-off's function checks, both levels                     (the top's mutants 587 s)
flow of release 1.1 and ``eco1``, ``eco1``'s    15.2 min    ``flow_eco1`` and its fault passed; lock,
flow gate and function checks                               design, bench, coverage passed
grade through detailed routing, flow gates,     17.1 min    6 passed, 0 failed; early runs passed; the
early sign-off, the slice's layout groups,                  slice's placement 4/4, grid 7/7, routing 6/6
equivalence                                                 (macros N/A); both proved equal
sign-off on the layouts, ``eco1``'s             19.1 min    passed
equivalence and frozen check
the grade top's layout groups                   under 19.1  placement 4/4, grid 7/7, macros 11/11,
                                                min         routing 6/6 (routing 472 s)
own layout checks                               23.9 min    ``46 passed, 0 failed``
==============================================  ==========  =============================================

The aim of 30 minutes is missed. The grade job, which now holds the slice's
layout groups (2.4 minutes when the same run was made alone; the top's took 8.7), is the
longest of the first part, and the second part waits on the own layout
checks, beside which the grade top's groups run. This day's machine was
slower on work that did not change: the function job took 15.2 minutes
against 12.0 in release 1.2's CI run on ``1ba8235`` (29.5 minutes in all),
and the build of every level, made alone at 8 threads, took 31 minutes.
CI of ``1ba8235`` was not run again on this day, so the share of the 11.5
minutes that the added gates cost is not measured.

4. ``make signoff``
===================

``make signoff THREADS=8`` ran on commit ``f3bf199`` (``de46211`` and a
README sentence) in the working copy whose build folder the same sources had
made at ``686ee3a`` from an empty folder: make found every level, the
change and the grade up to date and rebuilt only the hand-off manifests.
It started at 18:19 UTC and ended with exit 0 after 195 minutes. Sign-off
runs, each with ``--record``:

====================  =================  ==========================================================
Configuration         Verdict            Figures
====================  =================  ==========================================================
``tasu_slice``        SIGNOFF PASS (27)  setup +15.0 ps, hold +7.3 ps; ``sdc`` 20 of 20 with the new
                                         array bars, ``slack`` 30 of 30
``tasu_slice_1500``   SIGNOFF PASS (28)  setup +12.4 ps, hold +6.3 ps
``tasu_top``          SIGNOFF PASS (29)  setup +31.4 ps, hold +1.7 ps
``tasu_top_1500``     SIGNOFF PASS (30)  setup +15.4 ps, hold +0.8 ps
``tasu_top_eco1``     SIGNOFF PASS (30)  setup +31.4 ps, hold +1.7 ps
====================  =================  ==========================================================

``runs/signoff.csv`` came out byte for byte unchanged, so every recorded
figure of the five configurations equals release 1.2's. The own checks
ended:

- ``scripts/layout_checks.sh``: ``46 passed, 0 failed``, as on ``1ba8235``;
- ``scripts/eco_checks.sh eco1``: ``33 passed, 0 failed`` (31 on
  ``1ba8235``, and ``flow_eco1`` and its planted fault);
- ``scripts/grade_checks.sh 1500``: ``1 open: listed in signoff/pending``
  and ``46 passed, 0 failed`` (47 passed on ``1ba8235``, when the
  floorplan check did not judge the starting utilization), in 70 minutes.

5. Open
=======

- The grade's slice starts at 65.5% utilization against 62 +- 1%. It
  keeps release 1.1's core for its pins and outline, so that the top of
  either grade takes it in place (specification, section 14.1); meeting the
  target needs a smaller synthesis or a new outline, and neither was made.
  It is listed in ``signoff/pending``.
- CI took 41.0 minutes, over its aim of 30 (section 3).
