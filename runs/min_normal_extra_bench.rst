.. ===========================================================================
.. min_normal_extra_bench.rst : the run minnormal in tests/cases and in the
..                              sign-off's coverage and mutant checks
.. ===========================================================================

========================================================
The run minnormal in the sign-off's coverage and mutants
========================================================

The own run ``minnormal`` (``tests/gen_min_normal.py``; the fault it catches
and its first runs are in ``runs/fma_min_normal.rst``) is outside the
bench's released list of twelve runs, the most that the sign-off's bench
takes. This record gives the changes that put its vectors in
``tests/cases`` and the run into the sign-off's coverage and mutant checks,
and the runs made on them. No RTL, constraint, flow script, layout or file
held as released changed.

1. Changes
==========

``a34aff5``, vectors and ``make test``
  ``tests/gen_min_normal.py`` writes to ``tests/cases`` by default, and the
  six files stand there unchanged beside the released runs' files. The
  testbench reads them from the project's root, so ``make test`` runs
  ``minnormal`` on the sources themselves; the planted fault
  ``fma_underflow_carried`` is made in a plain copy. The vector checks
  compare each generator's own files: ``vectors`` (``tests/gen_cases.py``)
  and ``vectors_minnormal`` compare every file that their generator writes
  with ``tests/cases``, and ``vectors_complete`` fails on a file there that
  neither writes. ``scripts/eco_source.sh`` runs both generators of a
  patched copy (``eco1``, the 1.50 GHz grade) and compares the copy's
  ``tests/cases`` with their output.

``3061974``, sign-off configurations
  Each of the five configurations draws mutants from the blend's
  multiply-add (``rtl/tasu_fp16_fma.sv``; six of the top's 51 mutants in
  the run below). Each now names ``minnormal`` as an ``[[extra_bench]]``:
  the testbench and files of its design's bench, with ``+test=minnormal``.
  The sign-off counts an extra bench in its coverage and mutant checks, not
  in its bench check, gate simulation or a release.

2. Checks seen to fail
======================

In a throw-away copy of the project with ``scripts/test.sh`` cut to its
vector checks:

==========================================  ============================================
Bad input                                   Result
==========================================  ============================================
``tests/cases/stray.hex`` added             ``FAIL vectors_complete``
one digit of ``minnormal.drain.hex``        ``FAIL vectors_minnormal``
one digit of ``blend.drain.hex``            ``FAIL vectors``
``minnormal.tag.hex`` removed               ``FAIL vectors_minnormal``,
                                            ``FAIL vectors_complete``
the copy unchanged                          ``4 passed, 0 failed``
==========================================  ============================================

``scripts/eco_source.sh eco1`` on that copy with the stray file ended
``FAIL eco_source eco1 ... the vectors of ... differ from what its
generators write``.

3. Runs
========

On this machine, on the tree of ``3061974``:

- ``make test``: ``1 open``, ``39 passed, 0 failed`` in 1.8 minutes, with
  ``PASS bench_minnormal`` and ``PASS fault_fma_underflow_carried
  (test=minnormal fails at tile 0 pixel 0)``.
- ``signoff lock``: ``LOCK PASS``, 0 of 81 locked files missing or changed.
- ``signoff run signoff/NAME.toml -j 4 --only design,bench,coverage,mutants``
  (with ``lock`` at the two released levels), each into its own folder.
  All passed, and ``minnormal`` ended ``BENCH PASS`` in each coverage run
  (1,238 cycles):

================  ==============================  ==================================  ========
Configuration     Coverage (lines, branches)      Mutants caught (all, control)       Mutants
================  ==============================  ==================================  ========
tasu_slice        100%, 100%                      30 of 30 (3 equivalent), 18 of 20   208 s
tasu_slice_1500   100%, 100%                      30 of 30 (3 equivalent), 18 of 20   208 s
tasu_top          99.749%, 99.684%                28 of 30 (1 equivalent), 19 of 20   642 s
tasu_top_1500     99.749%, 99.684%                28 of 30 (1 equivalent), 19 of 20   649 s
tasu_top_eco1     99.749%, 99.684%                28 of 30 (1 equivalent), 19 of 20   653 s
================  ==============================  ==================================  ========

The survivors are the five of ``runs/mutant_survivors.rst``, as in CI's
run on ``2f0a247``: numbers 95 and 101 at the slices, 7, 20 and 106 at the
tops. Of the drawn mutants, 13 at the slices and 6 at the tops lie in
``rtl/tasu_fp16_fma.sv``; each caught mutant failed a released run, so
``minnormal`` is the catching run of none.

4. CI
=====

``.ci/run`` on a clean checkout of ``3061974``, with an empty home folder
and nothing else on the machine, ended with exit 0 in 40.0 minutes (04:23
to 05:04 UTC). The function checks (``make test`` ``1 open``, ``39 passed,
0 failed``; the sign-off's lock, design, bench, coverage and mutants
passed at both levels, the slice's mutants in 194 s and the top's in
638 s), the flow of release 1.1 and ``eco1`` (``eco_source`` and its
coverage with ``minnormal`` passed) and the grade (``1 open``, ``9 passed,
0 failed``) reported done at 15.9 minutes. The sign-off on the layouts and
the grade top's layout groups passed at 35.2 minutes, and the own layout
checks ended ``47 passed, 0 failed`` after 24.0 minutes of their own.

5. Sign-off
===========

``make signoff THREADS=8`` in CI's checkout of ``3061974``, after CI and
with its build, ended with exit 0 in 166.1 minutes (05:04 to 07:50 UTC),
with ``runs/signoff.csv`` unchanged and these last lines:

.. code-block:: text

   SIGNOFF PASS tasu_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tasu_slice_1500: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tasu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tasu_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tasu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its own checks ended ``47 passed, 0 failed`` (layout), ``33 passed, 0
failed`` (``eco1``) and ``48 passed, 0 failed`` with ``1 open`` (grade).
In each configuration ``minnormal`` ended ``BENCH PASS`` in the coverage
run, and coverage and mutants gave the figures of section 3: 30 of 30 and
18 of 20 caught at the slices, 28 of 30 and 19 of 20 at the tops, none by
``minnormal`` as the catching run.
