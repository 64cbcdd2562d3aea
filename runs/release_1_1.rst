.. ===========================================================================
.. release_1_1.rst : release 1.1, its clean build, sign-off and release runs
.. ===========================================================================

=============
Release 1.1
=============

Release 1.1 of the translucency auto-sort unit is commit ``9bf58c1``: the
routed top of release 1.0 with the metal-only change ``eco1`` (pass limit 16
after reset, ``eco1.rst``), and the slice of release 1.0. This record gives
the runs that released it: one ``make signoff`` from a clean checkout of
that commit, then ``signoff run --release`` on the slice and on the changed
top on the same build, one at a time. It also gives what changed from
release 1.0 and what none of the runs checked.

1. The commit
=============

Commit ``9bf58c1`` holds the RTL, constraints and layout scripts of release
1.0 (commit ``2c52ee9``) unchanged, so that make rebuilds both levels of 1.0
as they were. It adds:

- the patches of ``eco1`` in ``eco/`` and the stage that applies them to a
  copy, synthesizes it, maps the change onto a spare cell and reroutes the
  changed nets on the released top's routed database (``make eco1``);
- the sign-off configuration ``signoff/tasu_top_eco1.toml``, with the top's
  locked limits, modes, corners, arrays and power settings
  (``signoff/tasu_top.common.toml``, shared with ``signoff/tasu_top.toml``)
  and a ``[frozen]`` check against the released top;
- the own checks of the changed top (``scripts/eco_checks.sh``);
- the fixes of three weaknesses of release 1.0 (section 4).

2. Runs
=======

The ``make signoff`` and both CI runs started from a clone of the repository
in a folder of their own, with an empty build folder and an empty home
folder, on this machine's 15 cores; the release runs ran on the build of the
``make signoff``. Times are wall-clock times. The machine was shared as
follows: the first CI run (commit ``04259ef``) ran alone until 04:51 UTC and
then beside the ``make signoff``, the second (commit ``601ae7d``, which
differs from ``9bf58c1`` in ``.ci/run`` only) ran beside its own checks and
the slice's sign-off, and the slice's release run ran beside the sign-off of
the released top, into a folder of its own (``--out``, 14 threads in all),
so that the changed top's release run could end within the session.

====================================  ===========  ========  ======================================================
Run                                   Commit       Time      Result
====================================  ===========  ========  ======================================================
CI (``.ci/run``), clean checkout      ``04259ef``  58.9 min  exit 0; function checks (eco1's mutants among them)
                                                             and flow 28.2 min side by side, then the sign-off on
                                                             the layouts and the own checks 30.0 min beside the
                                                             ``make signoff`` (``46 passed, 0 failed``)
``make signoff``, clean checkout      ``9bf58c1``  177 min   own checks ``46 passed, 0 failed`` and
                                                             ``31 passed, 0 failed``;
                                                             ``SIGNOFF PASS tasu_slice: 27 passed``;
                                                             ``SIGNOFF PASS tasu_top: 29 passed``;
                                                             ``SIGNOFF PASS tasu_top_eco1: 30 passed``
CI (``.ci/run``), clean checkout      ``601ae7d``  50.0 min  exit 0; function checks and flow 16.8 min side by
                                                             side, then the sign-off on the layouts and the own
                                                             checks 33.2 min beside the ``make signoff``
                                                             (``46 passed, 0 failed``)
``signoff run`` slice ``--release``   ``9bf58c1``  42.7 min  ``SIGNOFF PASS tasu_slice: 29 passed``; faults 9 of
                                                             9, record 22 of 22
``signoff run`` eco1 ``--release``    ``9bf58c1``  58.2 min  ``SIGNOFF PASS tasu_top_eco1: 32 passed``;
                                                             faults 7 of 7, record 23 of 23
====================================  ===========  ========  ======================================================

The ``make signoff`` rebuilt both levels and the change from synthesis to
the hand-off folders of both releases (10 minutes), and wrote with
``--record`` the same figures for the slice and the released top as the
committed ``runs/signoff.csv``, with no line changed; the changed top's
figures are new rows. The CI runs show that it passes; neither ran on an
idle machine, so they do not show the aim of 30 minutes met. The second
run's first part, with eco1's mutant runs left to ``make signoff``, took
16.8 minutes against 28.2 with them; its second part ran beside the
``make signoff``'s own checks, which use 12 to 14 threads.

3. Sign-off report lines
========================

The following excerpts are from the ``make signoff`` run
(``build/signoff/NAME/report.json``) and the release runs
(``build/signoff/tasu_slice_release`` and
``build/signoff/tasu_top_eco1_release``). The slice's and the released
top's figures equal those of release 1.0.

Slice (release run)::

    PASS  faults       9 of 9 items passed
    PASS  record       22 of 22 items passed
    equiv_inverted_port    exit 2, printed 'NOT-EQUIVALENT at drn_out_word[0]'
    equiv_swapped_inputs   exit 2, printed 'NOT-EQUIVALENT at '
    figures: synth_cells=26419 cell_area_um2=4823.5 power_mw=9.2769
      setup_slack_ns=0.015019 hold_slack_ns=0.007277
    SIGNOFF PASS tasu_slice: 29 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels

Changed top (``make signoff``)::

    setup/func/SS   0.031411 ns (at least 0), u_blend_issue.issue_mask[6]$_DFF_P_/QN
                    to u_return_buffer.head[232]$_DFF_P_/D
    hold/func/FF    0.001651 ns (at least 0), shd_rgba[2] to
                    u_return_buffer.arrival[2]$_DFF_P_/D
    frozen          ports, pins, pin_order, outline, base_layers, placement,
                    clock_tree: 0 changes each
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    nets_rerouted   5 (at most 5)
    equiv           4973 of 4973 registers' next states and 551 of 551
                    outputs proved equal to the synthesised netlist
    drop/VDD        1.4641 % (at most 2), 10.2 mV at u_kd1_0.u_macro
    drop/VSS        1.3594 % (at most 2), 9.52 mV at u_col1_3.u_macro
    total           512 mW on the run test=workload, mode func, corner TT
    all             28 of 30 caught; control 19 of 20 caught
    lines           99.749 %, branches 99.684 %
    SIGNOFF PASS tasu_top_eco1: 30 passed; not applicable: antenna,
      rebuilt, faults, record

Changed top (release run), its faults::

    reset_xcheck_released_netlist    the command exited with 1 and printed 'BENCH FAIL reset_xcheck idle'
    scan_flush_tied_enable           the command exited with 1 and printed 'BENCH FAIL scan_flush chain'
    pin_alignment_raised_slice       the command exited with 1 and printed 'u_slice3 to u_slice4 frag: '
    cell_mix_slvt                    the command exited with 1 and printed 'top SLVT cells: '
    equiv_released_netlist           the command exited with 2 and printed 'NOT-EQUIVALENT at '
    flat_timing_unextracted_net      the command exited with 1 and printed 'loaded nets without parasitics: '
    neighbour_skew_late_slice        the command exited with 1 and printed 'worst neighbour skew: '
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tasu_top_eco1: 32 passed

4. Weaknesses of release 1.0 fixed here
=======================================

The issue list of release 1.0 named three weaknesses, each fixed here with a
planted fault or a check that shows it.

- Flat timing: ``scripts/flat_timing.tcl`` lists the loaded nets that have
  no parasitics from the timer's list of unannotated drivers. That list
  already escapes the brackets inside a name, and the script escaped them a
  second time, so a driver with an escaped name (a register such as
  ``u_tag_output.tag_quad[0]$_DFF_P_``) was not found and its net was passed
  over. Only the wildcards are escaped now, and a listed driver that is not
  found exactly once ends the check with status 2. The planted fault
  ``top_escaped_net_unextracted`` removes such a net's parasitics; the old
  script passed it, and the fixed one fails with ``loaded nets without
  parasitics: u_tag_output.tag_quad\[0\]`` (own check
  ``flat_timing_escaped_net``, and the top's sign-off fault of the same
  name).
- Slice views: the slice's timing views read up to 16 ps more pessimistic
  than the slice's own layout on some array ports. The cause lies in their
  writing: the layout tool times the inputs of a gate that carry one signal
  (tied, or through buffers and inverters) as switching together, where the
  timer of the checks and the sign-off takes them one by one. The views of
  release 1.1 are written with that timing turned off
  (``tools/hooks/view_timing.tcl``), and ``make checks`` checks them against
  the slice's layout with the top's tolerance (1% or 0.5 ps) at SS, TT and
  FF: all pass, worst 0.74 ps (``views_lib_slice_*``), and a planted fault
  in them is caught. The views of release 1.0 are kept, since the released
  top's flow reads them; against the layout they miss at SS by up to
  16.23 ps (hold of ``kt_rdata[29]``, 40 of 6,880 input hold values and 38
  input setup values outside the tolerance), at TT by 11.14 ps and at FF by
  8.08 ps.
- Equivalence faults: the planted faults of 1.0 swap the inputs of one gate
  inside the logic. ``runs/release_1_0.rst`` gave their exit status as 2 (no
  answer); that was make's status on a failed recipe, and the equivalence
  check under it had ended 1 on the equivalence tool's proof of a
  difference. The check now prints the point of a proved difference with
  its frame and values, and
  a new fault at each level puts an inverter in place of the buffer of one
  output bit, which the check proves different at that bit:
  ``NOT-EQUIVALENT at drn_rgba[0]`` at the top and ``NOT-EQUIVALENT at
  drn_out_word[0]`` at the slice. The swapped-input faults now ask for
  ``NOT-EQUIVALENT at`` too.

5. Not checked
==============

The following were not checked by any of these runs, or only in part.

- DRC: the sign-off's deck ran on sampled windows of 10 um, at a release as
  at every run. Markers in rules that stock blocks break too were not
  judged.
- LVS: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins and no device was extracted; in the top's runs each slice was
  traced to its pins and not checked inside.
- The arrays have no layout and stand as their LEF pins in DRC, LVS and the
  GDS. Their views at SS and FF are scaled from the kit's typical view, so
  every array figure, their power and the static drop are estimates.
- The kit has no antenna rules, so none were checked.
- Supply: static drop only; dynamic drop and electromigration were not
  analysed. Power was taken at TT only.
- Mutants: three survive the sign-off's draw at the released and the
  changed top (7, 20 and 106) and two at the slice (95 and 101), above its
  bars; the bench checks of ``tb/tasu_checks.sv`` catch all five in
  ``make test`` (``mutant_survivors.rst``). The changed top's mutant runs
  are not in CI.
- The released top was not run with ``--release`` again: its configuration
  gained two planted faults (the escaped-name net and the inverted output
  bit), which ran in the own checks and not as sign-off faults.
- The slice's views of release 1.0 miss the view check (section 4); they
  stay in release 1.0's hand-off only.
