.. ===========================================================================
.. release_1_2.rst : release 1.2, the runs of its candidate commit
.. ===========================================================================

=========================================
Release 1.2 (in progress): candidate runs
=========================================

Release 1.2 holds two grades of the unit: release 1.1 as it is (1.40 GHz,
714 ps), and the 1.50 GHz grade (666 ps) of specification section 14, built
from the released RTL with ``eco1``'s patches in its own folders and
pin-compatible with release 1.1. This record gives the runs made on the
candidate commit ``9b55ee0`` and what is still missing before release 1.2
can be stated. Release 1.2 has not been released: ``make signoff`` did not
end on the candidate (section 2), so the release commit and its clean-build
run are still to come.

1. The candidate commit
=======================

Commit ``9b55ee0`` holds the RTL, testbench, constraints and layout scripts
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

2. Runs
=======

All runs below ran in one clone of the repository in a folder of its own,
with an empty home folder, on this machine's 15 cores. CI ran first on a
clean checkout of ``037cd94``; the clone was then moved on to ``9b55ee0``,
which changes only ``scripts/idle_power.tcl``, so that make found every level
up to date and rebuilt none. Times are wall-clock times, and every run shared
the machine with others, as the table says.

==================================  ===========  ========  ==========================================================
Run                                 Commit       Time      Result
==================================  ===========  ========  ==========================================================
CI (``.ci/run``), clean checkout    ``2882fa7``  15.0 min  failed: the grade top's early run found no slice view at
                                                           TT (the grade job wrote none); fixed in ``037cd94``
CI (``.ci/run``), clean checkout    ``037cd94``  48.0 min  exit 0; function checks, release flow and grade flow
                                                           side by side 18.2 min, then the sign-off on the layouts
                                                           and own checks 29.7 min, beside the grade's own checks
                                                           on another build (6 threads) and fault trials
``make signoff``                    ``9b55ee0``  44.5 min  stopped: the disk filled (``No space left on device``)
                                                           during the slices' runs, after the hand-off folders of
                                                           all three; nothing was recorded
sign-off ``tasu_slice``             ``9b55ee0``  34.1 min  ``SIGNOFF PASS tasu_slice: 27 passed`` (``--record``, 7
                                                           threads, beside the next)
sign-off ``tasu_slice_1500``        ``9b55ee0``  31.5 min  ``SIGNOFF PASS tasu_slice_1500: 28 passed``
                                                           (``--record``, 7 threads)
sign-off ``tasu_top_1500``          ``9b55ee0``  64.7 min  ``SIGNOFF PASS tasu_top_1500: 30 passed``
                                                           (``--record``, 5 threads, beside the next two)
sign-off ``tasu_slice_1500``        ``9b55ee0``  47.0 min  ``SIGNOFF PASS tasu_slice_1500: 30 passed``; faults 8
``--release``                                              of 8, record 22 of 22 (5 threads)
``scripts/grade_checks.sh 1500``    ``9b55ee0``  71.4 min  ``47 passed, 0 failed`` (6 threads, beside the sign-off
                                                           runs)
sign-off ``tasu_top_1500``          ``9b55ee0``  60.2 min  ``SIGNOFF PASS tasu_top_1500: 32 passed``; faults 6
``--release``                                              of 6, record 23 of 23 (9 threads)
==================================  ===========  ========  ==========================================================

The disk of this machine filled during the first ``make signoff``, with the
builds of older clones beside it; they were removed, and the sign-off runs
were then started one by one, in the order that let the release runs of the
grade start soonest. A release run of ``tasu_top`` was started beside them
and stopped, because its record check would have failed on the figure
``exceptions`` (section 4).

3. Sign-off report lines
========================

The following excerpts are from the runs' reports
(``build/signoff/NAME/report.json`` and
``build/signoff/tasu_slice_1500_release``).

Grade slice (record run)::

    setup/func/SS   0.012352 ns (at least 0),
                    u_blend...u_fma.prepared_multiplicand[7]$_DFF_P_/QN to
                    u_blend...u_fma.stage_magnitude[34]$_DFF_P_/D
    hold            0.006256 ns (at least 0)
    frozen          ports, pins, pin_order, outline: 0 changes each
    drop/VDD        0.38771 % (at most 1), 2.71 mV at clkbuf_leaf_2_clk
    drop/VSS        0.36214 % (at most 1), 2.54 mV
    total           10.04 mW on the run test=workload, mode func, corner TT
    figures: synth_cells=28504 cell_area_um2=5002.8 power_mw=10.037
      placed_cells=36400, leakage 0.031 mW
    SIGNOFF PASS tasu_slice_1500: 28 passed

Grade slice (release run)::

    PASS  faults       8 of 8 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tasu_slice_1500: 30 passed; not applicable: macros,
      antenna, rebuilt, levels

Grade top (record run)::

    setup/func/SS   0.015441 ns (at least 0), u_pass_control.sweep_map[2]$_SDFFE_PP0P_/QN
                    to u_pass_control.sweep_final$_SDFFE_PP0P_/D
    hold/func/FF    0.000782 ns (at least 0), shd_rgba[5] to
                    u_return_buffer.arrival[5]$_DFF_P_/D
    frozen          ports, pins, pin_order, outline: 0 changes each
    port_skew/func/SS/core_clk  0.019915 ns (at most 0.0333), mean 0.473
    drop/VDD        1.569 % (at most 2), 11 mV at u_kd1_0.u_macro
    drop/VSS        1.4569 % (at most 2), 10.2 mV at u_col1_3.u_macro
    total           549.7 mW on the run test=workload, mode func, corner TT
    figures: synth_cells=11065 placed_cells=20891 cell_area_um2=3178.7
      leakage 5.17 mW, all_levels_cells=237805, mutants 93.3 % (control 95 %)
    SIGNOFF PASS tasu_top_1500: 30 passed; not applicable: antenna,
      rebuilt, faults, record

Grade top (release run)::

    PASS  faults       6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tasu_top_1500: 32 passed; not applicable: antenna, rebuilt



4. Release 1.1 in this commit
=============================

Make rebuilt release 1.1 in the CI run of ``037cd94``. Of 66 files of a
kept copy of the release 1.1 build (the slice's, the released top's and
``eco1``'s synthesis and final netlists, DEFs, SPEF, Liberty views, LEFs,
GDS, and the hand-off folders of releases 1.0 and 1.1), 58 are byte for byte
the same. The hand-off constraints differ in text only (the common part is
written out into each mode's file), each manifest names its commit, and the
views folders of the top and ``eco1`` no longer hold a copy of the view
constraints (``tasu_top.views.sdc``), which this build does not write. The
slice's sign-off gave the figures of ``runs/signoff.csv`` but one:
``exceptions`` reads 1 where release 1.1 recorded 2. The constraints hold the
same exception as before, the case analysis of ``scan_en`` (0 in ``func``,
1 in ``shift``), but since the split into a common part both modes read it
from one line of ``constraints/tasu_slice.common.tcl``, which the sign-off
counts once; before, each mode's file held a line of its own. The released
top and ``eco1`` read theirs from one line of
``constraints/tasu_top.common.tcl`` in the same way, so their runs are
expected to give 1 against the recorded 2 as well; neither ran on this
commit, and their runs with ``--record`` and the release run of ``tasu_top``
are still to be made. Writing the case analysis of each mode on a line of
its own would give the recorded 2 at the 1.40 GHz levels; it was not done
here, because the grade's rows were recorded with 1 and would have to be
recorded again.

5. Open
=======

- ``make signoff`` from a clean checkout has not ended on the candidate
  (section 2); ``tasu_top`` and ``tasu_top_eco1`` have not been run on it,
  and ``scripts/layout_checks.sh`` and ``scripts/eco_checks.sh eco1`` ran
  only in CI (the first) and not at all (the second) on it.
- ``signoff run --release`` on ``tasu_top`` (release 1.1's configuration,
  which gained planted faults in release 1.1): not run. Its 16 faults were
  planted and checked one by one in a copy of the project and build with
  the configuration's commands: 14 were caught as their entries say; the last
  two (idle power and power simulation) had not ended when the machine's
  disk filled.
- The figure ``exceptions`` of the 1.40 GHz levels (section 4).
- CI was not timed on an idle machine: its run of ``037cd94`` (48.0 min)
  shared the machine with other runs.
