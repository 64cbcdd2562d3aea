.. ===========================================================================
.. release_1_2.rst : release 1.2, the runs of its release commit
.. ===========================================================================

===========
Release 1.2
===========

Release 1.2 holds two grades of the unit: release 1.1 as it is (1.40 GHz,
714 ps: the slice ``tasu_slice``, the released top ``tasu_top`` and the
changed top ``tasu_top_eco1``), and the 1.50 GHz grade (666 ps) of
specification section 14 (``tasu_slice_1500``, ``tasu_top_1500``), built
from the released RTL with ``eco1``'s patches in its own folders and
pin-compatible with release 1.1. Its release commit is ``1ba8235``. This
record gives the ``make signoff`` from a clean checkout of that commit and
the release runs on the same build (sections 2 to 4), the first attempt on
commit ``eedfdae``, whose ``make signoff`` lost a run for memory
(section 5), and the runs of the candidate ``9b55ee0`` that came before
both (section 6).

1. The release commit
=====================

Commit ``1ba8235`` holds the RTL, testbench, constraints and layout scripts
of release 1.1, so that make rebuilds the slice, the released top and
``eco1`` as they were, and adds the grade:

- ``flow/tasu_slice_1500.mk`` and ``flow/tasu_top_1500.mk`` (the slice
  places at a target density of 0.74, ``grade_1500_trial.rst``; the top's
  array clock lead, its delay cells and head trim, and 10 ps of setup margin),
  the grade's constraints, which take every budget from the period and the
  plan's quantities in the common part of each level;
- ``signoff/tasu_slice_1500.toml`` and ``signoff/tasu_top_1500.toml`` with the
  locked limits, ``[frozen]`` checks against release 1.1's slice and changed
  top, and planted faults;
- the own checks of the grade (``scripts/grade_checks.sh 1500``), the grade
  in ``make checks``, ``make signoff`` and CI, and ``make handoff-1500``.

It differs from the candidate ``9b55ee0`` (section 6) in records and docs,
and in three files that the build reads:

- ``constraints/tasu_slice.common.tcl`` and ``constraints/tasu_top.common.tcl``
  hold the case analysis of ``scan_en`` on a line of its own for each mode
  (``2a2ea33``). Since the constraints were split into a common part, both
  modes had read it from one line, which the sign-off counts once, so the
  figure ``exceptions`` of the slice read 1 on the candidate where release
  1.1 recorded 2. With a line a mode it reads 2 at every level again, and
  the rows of release 1.1 in ``runs/signoff.csv`` stay as they were; the
  grade's rows, recorded with 1 on the candidate, were recorded with 2 on
  ``eedfdae`` (``36682f9``). Synthesis, layouts and every other figure are
  unchanged: the slice's synthesis gives 26,419 cells as before, the five
  sign-off runs below give the candidate's figures, and the picture of the
  grade's routed top is byte for byte that of the candidate.
- ``Makefile``: ``make signoff`` starts each top's sign-off as soon as its
  slice's run has passed, beside the own checks (``eedfdae``), and the
  released top and the changed top take turns on one lock file, so that at
  most two tops' runs share the machine with the own checks (``59fdb0b``).

It differs from ``eedfdae`` in that lock file of the ``Makefile``, in the
three rows of ``runs/signoff.csv`` named above, and in records and docs.

2. Runs
=======

All runs below ran in one clean clone of ``1ba8235`` in a folder of its
own, with an empty build folder and an empty home folder, on this machine's
15 cores (48 GB), and read the build that its ``make signoff`` made. The
machine ran nothing but these runs. Times are wall-clock times.

==================================  ==========  ==========================================================
Run                                 Time        Result
==================================  ==========  ==========================================================
``make signoff`` (``THREADS=8``)    135.8 min   exit 0: every level, ``eco1`` and the grade rebuilt from
                                                synthesis to the hand-off folders of releases 1.0, 1.1 and
                                                1.2 (13.7 min); own checks ``46 passed, 0 failed``
                                                (``layout_checks.sh``), ``31 passed, 0 failed``
                                                (``eco_checks.sh eco1``), ``47 passed, 0 failed``
                                                (``grade_checks.sh 1500``); ``SIGNOFF PASS tasu_slice: 27
                                                passed``, ``SIGNOFF PASS tasu_slice_1500: 28 passed``,
                                                ``SIGNOFF PASS tasu_top: 29 passed``, ``SIGNOFF PASS
                                                tasu_top_1500: 30 passed``, ``SIGNOFF PASS tasu_top_eco1: 30
                                                passed`` (all ``--record``)
sign-off ``tasu_slice_1500``        30.5 min    ``SIGNOFF PASS tasu_slice_1500: 30 passed``; faults 8 of
``--release``                                   8, record 22 of 22 (4 threads)
sign-off ``tasu_top_1500``          39.0 min    ``SIGNOFF PASS tasu_top_1500: 32 passed``; faults 6 of 6,
``--release``                                   record 23 of 23 (6 threads)
sign-off ``tasu_top``               31.1 min    killed for memory in the check ``faults``, after 29 checks
``--release`` (7 threads)                       had passed (below)
sign-off ``tasu_top``               62.8 min    ``SIGNOFF PASS tasu_top: 31 passed``; faults 16 of 16,
``--release`` (4 threads)                       record 23 of 23
==================================  ==========  ==========================================================

``make signoff`` built for 13.7 minutes (its hand-off folder of the grade
was written at 05:42 UTC, the run having started at 05:29). It then ran the
own checks beside both slices' sign-off (4 threads each), which passed after
26 minutes; the sign-off of ``tasu_top_1500`` and of ``tasu_top`` then ran
side by side (4 threads each, 51 minutes), and that of ``tasu_top_eco1``,
which waited on the lock for the released top, followed it (45 minutes).
The most memory in use, sampled every 30 seconds, was 42.8 GB, five minutes
after both tops had started beside the own checks; 5.5 GB were then left.
The release run of ``tasu_slice_1500`` ran beside both tops' runs into a
folder of its own (``--out``), that of ``tasu_top_1500`` beside the changed
top's run, and that of ``tasu_top`` after ``make signoff`` had ended,
beside the last 19 minutes of the grade top's; each release run was made
the first choice of the kernel's out-of-memory killer (``oom_score_adj``
1000), so that a shortage would not stop a run of ``make signoff``.

The first release run of ``tasu_top``, at 7 threads, ran alone from
08:03 UTC. 25 minutes in, its check ``faults`` started the planted faults of
the top's configuration side by side at the run's thread count; these run
the own checks, whose flat timing sessions were seen at up to 6.3 GB each,
the idle power session at 4.7 GB and the netlist simulations at 2 GB in the
run that followed. In six minutes the memory in use rose from 11 to 47.9 GB,
and the kernel killed the run's main process, after 29 checks had passed.
The same command at 4 threads, alone, passed; the most memory in use was
then 29.3 GB. A top's release run is therefore made at 4 threads.

All five configurations recorded the figures of ``runs/signoff.csv``
unchanged: the clone's copy of the file was byte for byte the committed one
after the runs.

3. Sign-off report lines
========================

The following excerpts are from the reports of the runs of section 2
(``build/signoff/NAME/report.json`` and the release runs' folders
``build/signoff/NAME_release``). Each line is as in the runs on
``eedfdae`` (section 5).

Grade slice (``make signoff``, ``--record``)::

    setup_slack_ns=0.012352 hold_slack_ns=0.006256 exceptions=2
    synth_cells=28504 cell_area_um2=5002.8 power_mw=10.037
    SIGNOFF PASS tasu_slice_1500: 28 passed; not applicable: macros,
      antenna, rebuilt, levels, faults, record

Grade slice (release run)::

    PASS  faults       8 of 8 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tasu_slice_1500: 30 passed; not applicable: macros,
      antenna, rebuilt, levels

Grade top (``make signoff``, ``--record``)::

    setup_slack_ns=0.015441 hold_slack_ns=0.000782 exceptions=2
    synth_cells=11065 cell_area_um2=3178.7 power_mw=549.67
    SIGNOFF PASS tasu_top_1500: 30 passed; not applicable: antenna,
      rebuilt, faults, record

Grade top (release run)::

    setup/func/SS  0.015441 ns, u_pass_control.sweep_map[2]$_SDFFE_PP0P_/QN
                   to u_pass_control.sweep_final$_SDFFE_PP0P_/D
    hold/func/FF   0.000782 ns, shd_rgba[5] to u_return_buffer.arrival[5]$_DFF_P_/D
    frozen         ports, pins, pin_order, outline: 0 changes each
    drop/VDD       1.569 % (at most 2), 11 mV at u_kd1_0.u_macro
    drop/VSS       1.4569 % (at most 2), 10.2 mV at u_col1_3.u_macro
    PASS  faults   6 of 6 items passed
    PASS  record   23 of 23 items passed (exceptions 2, recorded as 2)
    SIGNOFF PASS tasu_top_1500: 32 passed; not applicable: antenna, rebuilt

Slice of release 1.1 (``make signoff``, ``--record``)::

    setup_slack_ns=0.015019 hold_slack_ns=0.007277 exceptions=2
    synth_cells=26419 cell_area_um2=4823.5 power_mw=9.2769
    SIGNOFF PASS tasu_slice: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record

Changed top of release 1.1 (``make signoff``, ``--record``)::

    setup_slack_ns=0.031411 hold_slack_ns=0.001651 exceptions=2
    synth_cells=11021 cell_area_um2=3154.7 power_mw=512.04
    SIGNOFF PASS tasu_top_eco1: 30 passed; not applicable: antenna,
      rebuilt, faults, record

Released top (``make signoff``, ``--record``)::

    setup_slack_ns=0.03141 hold_slack_ns=0.001651 exceptions=2
    synth_cells=11078 cell_area_um2=3154.7 power_mw=512.04
    SIGNOFF PASS tasu_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Released top (release run)::

    setup/func/SS  0.03141 ns, u_blend_issue.issue_mask[6]$_DFF_P_/QN to
                   u_return_buffer.head[232]$_DFF_P_/D
    hold/func/FF   0.001651 ns, shd_rgba[2] to u_return_buffer.arrival[2]$_DFF_P_/D
    drop/VDD       1.4641 % (at most 2), drop/VSS 1.3594 %
    synth_cells=11078 cell_area_um2=3154.7 power_mw=512.04 exceptions=2
    PASS  faults   16 of 16 items passed (idle_power_busy_idle printed
                   'idle to load ratio 100.0%', power_sim_inverted_output
                   'the workload does not pass on the netlists')
    PASS  record   23 of 23 items passed
    SIGNOFF PASS tasu_top: 31 passed; not applicable: frozen, antenna, rebuilt

4. Own checks
=============

The own checks of ``make signoff`` of ``1ba8235`` gave the figures that the README's
tables give, for release 1.1 the same as on ``9bf58c1`` and for the grade
the same as on the candidate:

- ``scripts/eco_checks.sh eco1``: flat timing func setup +11.1 ps at SS, hold
  +5.5 ps at FF; worst neighbour skew 19.6 ps over 11,675 pairs; hold cells
  4.47% (slice), 4.01% (top), 4.44% (all); SLVT 0.00%, 0.16%, 0.01%; idle
  power 9.242 mW, 10.3% of full load.
- ``scripts/grade_checks.sh 1500``: flat timing func setup +8.6 ps, hold
  +3.1 ps, shift hold +3.1 ps; worst neighbour skew 28.1 ps; hold cells
  4.17%, 4.95%, 4.22%; SLVT 0.89%, 0.97%, 0.89%; array lead SS 73.7 to
  82.6 ps, FF 46.4 ps; idle power 9.890 of 97.343 mW, 10.2%.
- Each planted fault of the three scripts was caught, as their lines
  ``seen to miss`` and ``seen to print`` say.

5. The first attempt: commit ``eedfdae``
========================================

Release 1.2 was first made on commit ``eedfdae``, whose ``make signoff`` ran
three tops' sign-off side by side. All runs below ran in one clean clone of
``eedfdae`` in a folder of its own, with an empty home folder, on this
machine's 15 cores, and read the build that its ``make signoff`` made.
Times are wall-clock times.

==================================  ==========  ==========================================================
Run                                 Time        Result
==================================  ==========  ==========================================================
``make signoff`` (``THREADS=8``)    167 min     exit 2: every level, ``eco1`` and the grade rebuilt from
                                                synthesis to the hand-off folders of releases 1.0, 1.1 and
                                                1.2 (35 min); own checks ``46 passed, 0 failed``
                                                (``layout_checks.sh``), ``31 passed, 0 failed``
                                                (``eco_checks.sh eco1``), ``47 passed, 0 failed``
                                                (``grade_checks.sh 1500``); ``SIGNOFF PASS tasu_slice: 27
                                                passed``, ``SIGNOFF PASS tasu_slice_1500: 28 passed``,
                                                ``SIGNOFF PASS tasu_top_eco1: 30 passed``, ``SIGNOFF PASS
                                                tasu_top_1500: 30 passed`` (all ``--record``); the run of
                                                ``tasu_top`` was killed by the kernel's out-of-memory
                                                killer 20 minutes in (below)
sign-off ``tasu_slice_1500``        45.0 min    ``SIGNOFF PASS tasu_slice_1500: 30 passed``; faults 8 of
``--release``                                   8, record 22 of 22 (4 threads)
sign-off ``tasu_slice``             45.7 min    ``SIGNOFF PASS tasu_slice: 27 passed`` (``--record``, the
(again, below)                                  command of ``make signoff``; figures and rows unchanged)
sign-off ``tasu_top``               128.6 min   ``SIGNOFF PASS tasu_top: 31 passed``; faults 16 of 16,
``--release``                                   record 23 of 23 (4 threads)
sign-off ``tasu_top_1500``          97.0 min    ``SIGNOFF PASS tasu_top_1500: 32 passed``; faults 6 of 6,
``--release``                                   record 23 of 23 (4 threads)
sign-off ``tasu_top``               51.7 min    killed for memory (below), after 25 checks had passed
(``--record``, first repeat)
sign-off ``tasu_top``               53.4 min    ``SIGNOFF PASS tasu_top: 29 passed`` (``--record``, 6
(``--record``, second repeat)                   threads; figures and rows unchanged)
==================================  ==========  ==========================================================

``make signoff`` ran the own checks and both slices' sign-off side by side,
and each top's sign-off once its slice had passed. Three tops' runs side by
side with the own checks took the machine's 48 GB: the kernel killed the
main process of the released top's run (9.3 GB resident) 20 minutes in,
after its checks lock to design had passed. ``make signoff`` therefore
ended with exit status 2, with every other run passed. The next commit,
``59fdb0b``, lets the released top and the changed top take turns, so that
at most two tops run beside the own checks; ``make signoff`` of ``1ba8235``
ran with that schedule and passed (section 2).

The released top's run was then made again with the command of
``make signoff`` (``signoff run signoff/tasu_top.toml --record``). A
``make signoff-tasu_top`` started first for it also starts the slice's run
that it depends on, which empties ``build/signoff/tasu_slice``; it was
stopped within a minute, and the slice's run was made again with the same
command (``-j 4``) before the released top's release run reached the check
``levels``, which reads it. The release runs of ``tasu_top`` and
``tasu_top_1500`` ran beside these, each into a folder of its own
(``--out``, 4 threads each). The first repeat of the released top's run
(``-j 4``), started beside both release runs and the slice's, was made the
kernel's first choice for its out-of-memory killer (``oom_score_adj`` 500),
so that a shortage would not stop a release run; it was killed 52 minutes
in, after 25 of its checks had passed. The second repeat (``-j 6``) started
beside the end of ``tasu_top``'s release run and ended ``SIGNOFF PASS
tasu_top: 29 passed`` (as release 1.1's run), writing the committed rows
unchanged. So each of the five configurations passed a whole sign-off run
with ``--record`` on the build of the one ``make signoff``, the released top
only in a repeat outside it.

All five configurations recorded the figures of ``runs/signoff.csv`` with
one change against the file of the time: ``exceptions`` of ``tasu_slice``,
``tasu_slice_1500`` and ``tasu_top_1500`` is 2 (the candidate recorded 1;
section 1), which ``36682f9`` committed. The rows of release 1.1's three
levels are therefore those of release 1.1 again. Its figures and those of
the own checks equal those of sections 3 and 4.

6. The candidate ``9b55ee0``
============================

Before ``eedfdae``, the candidate ``9b55ee0`` ran as follows, in one
clone, beside other runs. Its ``make signoff`` stopped when the machine's
disk filled, and its sign-off runs were then made one by one.

==================================  ===========  ========  ==========================================================
Run                                 Commit       Time      Result
==================================  ===========  ========  ==========================================================
CI (``.ci/run``), clean checkout    ``2882fa7``  15.0 min  failed: the grade top's early run found no slice view at
                                                           TT (the grade job wrote none); fixed in ``037cd94``
CI (``.ci/run``), clean checkout    ``037cd94``  48.0 min  exit 0, beside other runs
``make signoff``                    ``9b55ee0``  44.5 min  stopped: the disk filled (``No space left on device``)
sign-off ``tasu_slice``             ``9b55ee0``  34.1 min  ``SIGNOFF PASS tasu_slice: 27 passed``, exceptions 1
sign-off ``tasu_slice_1500``        ``9b55ee0``  31.5 min  ``SIGNOFF PASS tasu_slice_1500: 28 passed``
sign-off ``tasu_top_1500``          ``9b55ee0``  64.7 min  ``SIGNOFF PASS tasu_top_1500: 30 passed``
sign-off ``tasu_slice_1500``        ``9b55ee0``  47.0 min  ``SIGNOFF PASS tasu_slice_1500: 30 passed``; faults 8
``--release``                                              of 8, record 22 of 22
``scripts/grade_checks.sh 1500``    ``9b55ee0``  71.4 min  ``47 passed, 0 failed``
sign-off ``tasu_top_1500``          ``9b55ee0``  60.2 min  ``SIGNOFF PASS tasu_top_1500: 32 passed``; faults 6
``--release``                                              of 6, record 23 of 23
CI (``.ci/run``), clean checkout    ``c510ae6``  52.8 min  passed (3,167 s), after the other runs had ended,
                                                           on an otherwise idle machine
==================================  ===========  ========  ==========================================================

7. CI time
==========

CI's aim is 30 minutes on an idle machine. On a clean checkout of the
release commit ``1ba8235``, with an empty home folder and nothing else on
the machine, ``.ci/run`` ended with exit 0 in 29.5 minutes, so the aim is
held. Its jobs, from the times that it prints:

==========================================  ==========  ==============================================
Part and job                                Time        Result
==========================================  ==========  ==============================================
packages and the arrays' views              0.1 min
function checks: ``make test`` and the      12.0 min    ``33 passed, 0 failed``; lock, design, bench,
sign-off's function checks, both levels                 coverage and mutants passed at both levels
                                                        (the top's mutants 531 s)
flow of release 1.1 and ``eco1`` to the     6.9 min     passed, beside the other two jobs
hand-off folders, ``eco1``'s function
checks
grade through detailed routing, early       8.0 min     passed, beside the other two jobs
sign-off, equivalence
sign-off on the layouts, ``eco1``'s         13.7 min    passed
equivalence and frozen check
own layout checks                           17.4 min    ``46 passed, 0 failed``, beside the sign-off
==========================================  ==========  ==============================================

The earlier run on an otherwise idle machine, on a clean checkout of
``c510ae6`` (whose ``.ci/run`` and build are those of ``1ba8235``; the two
differ only in how ``make signoff`` schedules its runs, which CI does not
call), took 52.8 minutes, and its log was not kept. The runs on ``1ba8235``
were faster throughout: the ``make signoff`` of section 2 built every level
in 13.7 minutes, where that of section 5 took 35. The cause of that
difference was not found, so CI's time is given with both runs: 29.5
minutes on ``1ba8235`` and 52.8 minutes on ``c510ae6``.

8. Open
=======

- CI met its aim of 30 minutes in one run (29.5 minutes) and missed it in
  another (52.8 minutes) on the same work (section 7).
- Memory: ``make signoff`` used up to 42.8 of the machine's 48 GB, and a
  top's release run at 7 threads ran out of it in the check ``faults``
  (section 2). Release runs of a top are made at 4 threads.
- The other open points of release 1.1 stand (README): the slice views of
  release 1.0, the five surviving mutants that no port shows, the array
  views scaled from the kit's typical view, the thin hold at ``shd_rgba``
  (+0.8 ps at the grade's top, +1.7 ps at 1.40 GHz), the sign-off's sampled
  DRC windows and the missing LVS deck of ASAP7.
