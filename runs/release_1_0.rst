.. ===========================================================================
.. release_1_0.rst : release 1.0, its clean build, sign-off and release runs
.. ===========================================================================

=============
Release 1.0
=============

Release 1.0 of the translucency auto-sort unit is commit ``2c52ee9``. This
record gives the runs that released it: one ``make signoff`` from a clean
checkout of that commit, then ``signoff run --release`` at the slice and at
the top on the same build, one at a time. It also gives the runs of commit
``2e7366f`` that came before, and what none of the runs checked.

1. The commit
=============

Commit ``2c52ee9`` holds the RTL of the frozen commit ``cdb920f`` (with the
simulation-only qualifier of its assertions), and the constraints, floorplan
and layout scripts of commit ``2e7366f``, whose closure is recorded in
``array_timing_closure.rst``. Between the two commits only
``scripts/layout_checks.sh`` changed, which now runs the project's own checks
as four jobs side by side, and the README, the integration notes and the run
table. No input of the flow or of the sign-off changed.

2. Runs
=======

Each ``make signoff`` and the CI run started from a clone of the
repository in a folder of its own, with an empty build folder and an empty
home folder, on this machine's 15 cores; the release runs ran on the build
of the ``make signoff`` of the same commit. The ``make signoff`` of
``2e7366f`` ran the own checks one by one (27 minutes of its 64). Times are
wall-clock times.

====================================  ===========  ========  ======================================================
Run                                   Commit       Time      Result
====================================  ===========  ========  ======================================================
``make signoff``, clean checkout      ``2e7366f``  64.4 min  own checks ``41 passed, 0 failed``;
                                                             ``SIGNOFF PASS tasu_slice: 27 passed``;
                                                             ``SIGNOFF PASS tasu_top: 29 passed``
CI (``.ci/run``), clean checkout      ``2c52ee9``  23.6 min  exit 0; function checks and flow 11.4 min side by
                                                             side, then the sign-off on the layouts and the own
                                                             checks 12.2 min side by side (``41 passed, 0 failed``)
``make signoff``, clean checkout      ``2c52ee9``  54.4 min  own checks ``41 passed, 0 failed`` (12.4 min);
                                                             ``SIGNOFF PASS tasu_slice: 27 passed``;
                                                             ``SIGNOFF PASS tasu_top: 29 passed``
``signoff run`` slice ``--release``   ``2c52ee9``  15.4 min  ``SIGNOFF PASS tasu_slice: 29 passed``; faults 8 of
                                                             8, record 22 of 22
``signoff run`` top ``--release``     ``2c52ee9``  36.8 min  ``SIGNOFF PASS tasu_top: 31 passed``; faults 14 of
                                                             14, record 23 of 23
====================================  ===========  ========  ======================================================

Both clean ``make signoff`` runs rebuilt both levels from synthesis to the
hand-off folder (about four minutes for both levels), and both wrote with
``--record`` the same figures as the committed ``runs/signoff.csv``, with no
line changed. The release runs
compared their figures with that file (``record``, 22 items at the slice,
23 items at the top) and passed.

The top's layout picture of the build, ``build/top/tasu_top.png``, is the
same file, byte for byte, in the builds of ``2e7366f`` and ``2c52ee9``; the
README's ``images/top_routed.png`` is reduced from it.

3. Sign-off report lines
========================

The following excerpts are from the release runs (``build/signoff/LEVEL/
report.json``) and the ``make signoff`` run of ``2c52ee9``; the figures of
the two are equal.

Slice::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       22 of 22 items passed
    figures: synth_cells=26419 die_area_um2=6914.8 cell_area_um2=4823.5
      power_mw=9.2769 setup_slack_ns=0.015019 hold_slack_ns=0.007277
    SIGNOFF PASS tasu_slice: 29 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels

Top::

    setup/func/SS   0.03141 ns (at least 0), u_blend_issue.issue_mask[6]$_DFF_P_/QN
                    to u_return_buffer.head[232]$_DFF_P_/D
    drop/VDD        1.4641 % (at most 2), 10.2 mV at u_kd1_0.u_macro
    drop/VSS        1.3594 % (at most 2), 9.52 mV at u_col1_3.u_macro
    total           512 mW on the run test=workload, mode func, corner TT
    port_skew/func/FF/core_clk  0.010631 ns (at most 0.0357)
    slew/func/TT    33.869 ps (at most 60)
    all             28 of 30 caught (1 others proved equivalent)
    control         19 of 20 caught (0 others proved equivalent)
    lines           99.749 % (at least 90), 796 of 798 covered
    branches        99.684 % (at least 90), 315 of 316 covered
    die_area_um2    1.0976e+05 (at most 1.0976e+05)
    PASS  faults       14 of 14 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tasu_top: 31 passed; not applicable: frozen, antenna,
      rebuilt

The faults of the release runs are the project's own checks entered as
``[[fault]]`` entries of the two configurations, each planted by
``tests/faults/plant.py`` in the sign-off's copy of the project and its
build. At the slice the eight were caught as follows.

==============================  ======  ==========================================
Fault                           Exit    Printed
==============================  ======  ==========================================
flow_gate_negative_setup        1       ``-5.0 ps   MISS``
flow_gate_router_violation      1       ``router violations                 1      MISS``
cell_mix_slvt                   1       ``slice SLVT cells:``
cell_mix_hold_names             1       ``slice hold buffer area:``
scan_flush_tied_enable          1       ``BENCH FAIL scan_flush chain``
floorplan_moved_chain_pin       1       ``chain pin pairs: frag_in_word``
floorplan_open_chain            1       ``scan chains: scan_in``
equiv_swapped_inputs            2       ``FAIL equiv_slice``
==============================  ======  ==========================================

At the top the fourteen were caught as follows.

==============================  ======  ==========================================
Fault                           Exit    Printed
==============================  ======  ==========================================
floorplan_flipped_array         1       ``u_macro is MX``
scan_flush_tied_enable          1       ``BENCH FAIL scan_flush chain``
flow_gate_short_array_lead      1       ``20.0 ps   MISS``
pin_alignment_raised_slice      1       ``u_slice3 to u_slice4 frag:``
bump_sources_moved_point        1       ``result: FAIL, 1 of 2 nets differ``
cell_mix_slvt                   1       ``top SLVT cells:``
equiv_swapped_inputs            2       ``FAIL equiv_top``
power_sim_inverted_output       1       ``the workload does not pass on the netlists``
flat_timing_late_leaf           1       ``func hold WNS at ff              -``
flat_timing_slow_cells          1       ``func setup WNS at ss             -``
neighbour_skew_late_slice       1       ``worst neighbour skew:``
flat_timing_unextracted_net     1       ``loaded nets without parasitics:``
flat_timing_late_leaf_shift     1       ``shift hold WNS at ff             -``
idle_power_busy_idle            1       ``idle to load ratio               100.0%``
==============================  ======  ==========================================

The equivalence faults end with exit status 2 at both levels, with the
check's ``FAIL`` line printed; the project's equivalence check passes only
on exit 0. Correction made at release 1.1: the 2 is make's status on the
failed recipe, not the equivalence tool's "no answer"; the check under it
had ended 1 on a proved difference (``release_1_1.rst``, section 4). The
sign-off's copies of the project left out 147 (slice) and 145 (top) built
files of over 1 MB that no fault names under ``needs``.

4. Not checked
==============

The following were not checked by any of these runs, or only in part.

- DRC: the sign-off's deck ran on sampled windows of 10 um, 223 of the top's
  1,113 and 36 of the slice's 78, at a release as at every run. Markers in
  rules that stock blocks break too (498,596 markers in 16 rules at the top,
  17,658 in 13 rules in the slice) were not judged.
- LVS: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins and no device was extracted; in the top's run each slice was
  traced to its pins and not checked inside.
- The arrays have no layout and stand as their LEF pins in DRC, LVS and the
  GDS. Their views at SS and FF are scaled from the kit's typical view
  (specification, section 5), so every array figure, their power and the
  static drop are estimates.
- The kit has no antenna rules, so none were checked.
- Supply: static drop only; dynamic drop and electromigration were not
  analysed. Power was taken at TT only.
- Mutants: five survive the sign-off's draw (top 7, 20 and 106, slice 95 and
  101), above its bars. The bench checks of ``tb/tasu_checks.sv`` catch all
  five in ``make test``, which the sign-off's draw does not count
  (``mutant_survivors.rst``).
- The slice's timing views are checked against the slice's own layout only by
  hand (``scripts/check_views_lib.tcl slice SS``, up to 16 ps pessimistic on
  some array ports); ``make checks`` checks the top's views.
- The ECO stage's routed timing repair had no miss to repair at either level.
