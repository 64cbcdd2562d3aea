.. ===========================================================================
.. fma_min_normal.rst : blend results at the smallest normal FP16
.. ===========================================================================

==========================================
Blend results at the smallest normal FP16
==========================================

A one-line fault of the blend's multiply-add passed every test of CI on
commit ``9478bbc``. In ``rtl/tasu_fp16_fma.sv``, where the rounding carries
out of the significand, the fault changes

.. code-block:: systemverilog

   assign underflow_carried = exponent_carried[7] || (exponent_carried == 8'd0);

to ``(exponent_carried == 8'd1)``. This record gives the test that catches
it at the ports of ``tasu_top``, the runs that show the test and its checks
failing where they should, and CI's run. The RTL is unchanged, and so are
the bench, its model, generator and vectors, which stay as released.

This record gives the state of commits ``908cc06`` to ``5be22aa``. The
vectors of ``minnormal`` now stand in ``tests/cases``, and the sign-off's
coverage and mutant checks take the run as an extra bench:
``runs/min_normal_extra_bench.rst`` gives those changes and their runs.

1. What the fault changes
=========================

The fault has two effects, of which the outputs show one.

- A sum whose exact magnitude lies in [2^-14 - 2^-26, 2^-14) rounds to 11
  bits with a carry out of the significand, so its rounded magnitude is
  2^-14, the smallest normal FP16. Interface section 5.1 flushes to zero
  only a rounded magnitude below 2^-14, so the result is 0x0400 (or 0x8400).
  The fault takes such a sum, whose exponent after the carry is 1, as an
  underflow and gives zero.
- A sum that rounds up to 2^-15 (exponent 0 after the carry) is no longer
  taken as an underflow. The result is then the exponent field 0 and the
  rounded fraction, which the carry has made 0: the same signed zero as the
  underflow's. No output can tell the two apart, so no test is made for this
  effect.

No vector of the bench has a sum in the first window: with the released
vectors, ``test=blend`` passes on a copy of the sources with the fault.

2. Changes
==========

``908cc06``, the own run ``minnormal`` (``tests/gen_min_normal.py``, ``tests/min_normal/``)
  A generator of its own, which uses ``tests/gen_cases.py``'s tiles, hex
  writer and reference model, writes the run ``minnormal`` in the bench's
  vector format. Its two tiles hold two layers at each of the 64 quad
  positions, as the corner tiles of ``test=blend`` do, and the second blend
  of each pixel, ``fma(1 - C.A, S.x, C.x)``, is steered to an exact result
  of either sign in one of four windows, drawn with weights 5, 1, 1 and 1:
  rounding up from below 2^-14 into 2^-14; staying below 2^-14 after
  rounding, and flushed; 2^-14 up to 2^-14 + 2^-23, without a carry; and
  rounding up from below 2^-13 into 2^-13. The run is not in the bench's
  released list of twelve runs (``designs/tasu_top.json``), which the
  sign-off's bench takes.

``2f0a247``, ``make test`` (``scripts/test.sh``)
  ``vectors_minnormal`` compares the committed vectors with the generator's.
  The testbench reads a run's vectors from ``tests/cases``, which holds the
  released runs only, so ``own_source`` makes a copy of the sources whose
  ``tests/cases`` also holds the own vectors, and ``bench_minnormal`` runs
  ``minnormal`` on it. ``plant_fault`` replaces one line, which must be
  found exactly once, in such a copy, runs the named run and passes only
  when it ends ``BENCH FAIL`` on a drained pixel; ``fault_fma_underflow_carried``
  plants the fault of this record under ``minnormal``.

Of the run's 2,048 channel results, counted from the generator's colors with
the reference model's arithmetic, 860 lie in the first window (447 positive,
413 negative; 790 of the 1,536 color channels and 70 of the 512 alpha
channels), 227 in the second, 346 in the third and 175 in the fourth. The
other 192 color channels belong to pixels whose factor ``1 - C.A`` has one
or two significant bits (1.0 for an alpha below 2^-12, for example), from
which no sum reaches the drawn window; the other 248 alpha channels belong
to pixels that did not look for an alpha whose own blend reaches one (about
one pixel in two looks, among alphas from 2^-12 to below 2^-7).

3. Runs
========

All on this machine, by the team simulator at 0.714 ns.

=========================================  ==========================================================
Run                                        Result
=========================================  ==========================================================
``minnormal``, released RTL                ``BENCH PASS``, 1,241 cycles, 512 pixels drained
``minnormal``, with the fault              ``BENCH FAIL minnormal cycle 486: tile 0 pixel 0``: red
                                           and blue of each sample drained 0x8000 and 0x0000,
                                           expected 0x8400 and 0x0400
``test=blend``, with the fault             ``BENCH PASS``: the released runs miss the fault
``make test`` on ``2f0a247``               ``1 open``, ``39 passed, 0 failed`` in 2.0 minutes;
                                           ``PASS fault_fma_underflow_carried (test=minnormal fails
                                           at tile 0 pixel 0)``
=========================================  ==========================================================

Each new check was seen to fail on a bad input, in throw-away copies of the
project with ``scripts/test.sh`` cut to the new checks:

- the fault planted under ``test=blend`` in place of ``minnormal``: the run
  passed and the check printed ``FAIL fault_fma_underflow_carried`` with
  ``status 0, expected 1``;
- the line written ``(8'd0 == exponent_carried)`` in the copy's RTL: the
  check found no line to change and printed ``FAIL
  fault_fma_underflow_carried`` with ``0 places hold ..., expected 1``;
- one digit of ``tests/min_normal/minnormal.drain.hex`` changed:
  ``FAIL vectors_minnormal`` (the files differ) and ``FAIL
  bench_minnormal`` (``BENCH FAIL minnormal cycle 489: tile 0 pixel 17``).

4. CI
=====

``.ci/run`` on a clean checkout of ``2f0a247``, with an empty home folder
and nothing else on the machine, ended with exit 0 in 39.9 minutes (01:35
to 02:15 UTC): function checks 15.4 minutes (``make test`` ``1 open``,
``39 passed, 0 failed``; the sign-off's lock, design, bench, coverage and
mutants passed at both levels, the top's mutants in 617 s), the flow of
release 1.1 and ``eco1`` reported done at the same time, grade 16.8
minutes (``1 open``, ``9 passed, 0 failed``), sign-off on the layouts and the grade top's layout groups 18.4
minutes, all passed, and own layout checks 23.0 minutes (``47 passed, 0
failed``).

Gate-level runs of ``minnormal``
--------------------------------

By hand, after CI, in CI's checkout of ``2f0a247``, on the routed netlists
that its flow had built, by the team simulator with ``tools/sim_netlist.sh``
(the copy of the sources with the own vectors; for ``eco1`` and the
1.50 GHz grade, the patched copy of ``eco1`` with them):

====================================  ==============  ============================
Netlists                              Period          Result
====================================  ==============  ============================
``build/top``, ``build/slice``        0.714 ns        ``BENCH PASS``, 1,241 cycles
``build/eco1``, ``build/slice``       0.714 ns        ``BENCH PASS``, 1,241 cycles
``build/top_1500``,                   0.666 ns        ``BENCH PASS``, 1,241 cycles
``build/slice_1500``
====================================  ==============  ============================

These runs are not part of CI, ``make checks`` or ``make signoff``.

5. Sign-off
===========

No RTL, bench, vector of the released runs, sign-off configuration,
constraint or layout changed, so the sign-off was not run again; its
verdicts stand from ``make signoff`` on ``f3bf199``
(``runs/checks_1_2.rst``, section 4): ``SIGNOFF PASS`` for ``tasu_slice``,
``tasu_slice_1500``, ``tasu_top``, ``tasu_top_1500`` and ``tasu_top_eco1``.
The sign-off's bench, gate simulation and mutants take the twelve released
runs, so ``minnormal`` counts in none of them.

6. Open
========

- The sign-off's bench does not hold ``minnormal``: its list has twelve
  runs, the most it takes, and the bench is held as released. The own run
  in ``make test`` stands for it on the RTL; the routed netlists ran it
  once by hand (section 4).
- Unchanged by this work: ``frag_rate_pct`` at one blend lane (97.17
  against at least 99), the grade's slice starting utilization (65.5%
  against 62 +- 1%), CI over its aim of 30 minutes, and the open points of
  releases 1.1 and 1.2 that the README lists.
