.. ===========================================================================
.. mutant_survivors.rst : tests against the five surviving mutants
.. ===========================================================================

=================================
Surviving mutants
=================================

The sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic at each level. On the frozen RTL and the port-level bench,
five survived, as the following table gives. None of them changes a port
under the inputs that the interface allows, so each one was answered with a
rule at the array pins or at the slice registers, written into the interface
document, and a check of that rule in every testbench run of ``make test``.

======  =====  =======  ===================================================
Level   No.    Draw     Change
======  =====  =======  ===================================================
slice   95     control  ``group_set`` of found-flag group 2 ({tile 1,
                        parity 0}) ignores tile and parity
slice   101    control  found-flag group 2 is not cleared by reset
top     7      all      slice 3's ``col1`` array reads in every cycle
top     20     all      slice 0's ``kd1`` array reads in every cycle
top     106    control  slice 3's tag queue takes itself as never empty
======  =====  =======  ===================================================

1. Rules and checks
===================

The rules are in the interface document: array enables in section 10.1,
found flags in section 9.5 and tag FIFO occupancy in section 9.6. The
checks are bound into the design from ``tb/tasu_checks.sv``, which the
simulator runs of ``make test`` compile beside the testbench, so that they
run in all 12 runs. The following table gives each check.

======================  ===================================  ==================================
Check                   Bound into                           Fails when
======================  ===================================  ==================================
``tasu_array_check``    every ``fakeregfile_128x64``, whose  ``ren_in`` or ``wen_in`` is high
                        ``ren_in`` and ``wen_in`` are the    while no tile is in flight
                        wrapper's ``ren`` and ``wen``
``tasu_found_check``    ``tasu_peel`` of every slice         a found flag differs from the one
                                                             that the ``kt`` writes, the pass
                                                             starts and reset give
``tasu_queue_check``    ``tasu_tag_queue`` of every slice    the occupancy differs from the
                                                             pushes and pops, an empty FIFO
                                                             fills a bit, a word meets an empty
                                                             FIFO, or it holds more than 20
======================  ===================================  ==================================

The bench itself (``tb/tasu_tb.sv``) counts the tiles in flight from the
ports, as section 10.1 defines them, and tells the bound checks when the
first reset has acted.

2. Results
==========

Each mutant was applied by hand to a copy of the RTL, in the place that the
sign-off names and at the one slice where it names one. All 12 runs then
ran in the simulator in four states from X, and in Verilator from zeros (as
the sign-off's bench runs) and from all ones (as its mutant runs start),
with ``tb/tasu_checks.sv`` compiled in. The following table gives the runs
that failed, of 12, and the first message.

=======  ==========  =====  =====  ==================================================
Mutant   Four-state  Zeros  Ones   First message (workload run, four states)
=======  ==========  =====  =====  ==================================================
none     0           0      0      ``BENCH PASS`` in every run
7        12          12     12     ``cycle 4: tasu_tb.dut.u_col1_3.u_macro.u_array_check:
                                   ren 1 wen 0 while no tile is in flight``
20       12          12     12     ``cycle 4: tasu_tb.dut.u_kd1_0.u_macro.u_array_check:
                                   ren 1 wen 0 while no tile is in flight``
95       11          11     11     ``cycle 19: ...u_slice0.u_peel.u_found_check: found
                                   flags of group 2 (tile 1, parity 0) are ...003``
101      12          1      12     ``cycle 11: ...u_slice0.u_peel.u_found_check: found
                                   flags of group 2 (tile 1, parity 0) are xxx...``
106      12          12     12     ``cycle 11: slice 3: empty tag queue fills ...``
=======  ==========  =====  =====  ==================================================

All five are caught. Mutant 95 passes the ``empty`` run, in which no write
adds a flag that group 2 does not already hold (slice 0, for example, writes
nothing in tile buffer 0 there). From zeros, mutant 101 is caught only by
the ``reset`` run, whose reset at
cycle 2001 (tile 3, pass 2) leaves group 2 set:
``BENCH FAIL reset cycle 2007: ...u_found_check: found flags of group 2
(tile 1, parity 0) are ffffbffdfffdffffffffbffffffffff3, expected 0...``.
From X and from all ones the flags are wrong at the first edge after
reset (cycle 11).

The parts of the queue check that these mutants do not reach were shown to
fail on three planted faults, in four states: a count that never falls
(``slice 7: tag queue holds 3 entries, expected 2``), slice 3 without
pushes (``slice 3: tag word passes an empty tag queue``) and a push for
every quad (``slice 0: tag queue above 20 entries``), each in 12 of 12
runs.

3. The sign-off's counts
========================

The sign-off's counts do not change, as the following table gives. Its bench
may not reach inside the design: with the binds in ``tb/tasu_tb.sv`` the
design check failed with ``fail bench/inside: 3 places where the bench
reaches inside the design``. Its mutant runs also simulate a flattened
netlist, in which the registers of the found flags and the tag queue have
no names. The checks therefore stand outside the sign-off's bench, and the
five mutants still survive there.

==============  ================  ================  ==================
Level, draw     Last whole run    ``v_slice``,      Project's own runs
                                  ``v_top``
==============  ================  ================  ==================
slice, all      30 of 30          30 of 30          30 of 30
slice, control  18 of 20          18 of 20          20 of 20
top, all        28 of 30          28 of 30          30 of 30
top, control    19 of 20          19 of 20          20 of 20
==============  ================  ================  ==================

The project's own column adds the five mutants, caught as above, to the
sign-off's count. The middle column is from
``signoff run signoff/tasu_slice.toml --only lock,design,bench,coverage,mutants
--out build/signoff/v_slice`` and the same for the top. Both ended with
every selected check passed (lock, design, bench, coverage and mutants), and
their mutant lines were as follows, with the items from ``report.json``.

::

   tasu_slice  PASS  mutants      2 of 2 items passed, 72 s
                 all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
                 control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
                 note: survivor 95 (control): rtl/tasu_found_flags.sv:37: ...
                 note: survivor 101 (control): rtl/tasu_found_flags.sv:36: ...
   tasu_top    PASS  mutants      2 of 2 items passed, 352 s
                 all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                 control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
                 note: survivor 7 (all): rtl/tasu_blend.sv:38: ...
                 note: survivor 20 (all): rtl/tasu_sram_128x64.sv:27: ...
                 note: survivor 106 (control): rtl/tasu_tag_queue.sv:27: ...

Both runs drew the same mutants with the same verdicts as the last whole
runs. The sign-off's gate simulation of the changed bench, run alone with
``--only gatesim`` at each level, ended ``PASS  gatesim      24 of 24 items
passed`` at both.

4. Random starts
================

The RTL's checks opened on the synchronized reset register alone. In the
simulator with the top in two states from a random start, seeds 4, 6 and 7
left that register low at the first edge, and all 12 runs failed on
``balance_positive`` (``tasu_blend_issue.sv``), ``backlog_bound``
(``tasu_return_buffer.sv``) or ``credit_bound`` (``tasu_tag_output.sv``).
Each module's checks now open after the first edge that sees its reset
register high, by a flag that only the checks read and synthesis drops.
The following table gives the runs that passed, of 12.

==============  =========  ========
Start           Before     After
==============  =========  ========
random, seed 4  0          12
random, seed 6  0          12
random, seed 7  0          12
all ones        12         12
==============  =========  ========

The bound slice checks first opened at the first edge with the slice's
reset register high and failed from seed 4
(``slice 0: tag word passes an empty tag queue``). Slice 0's reset register
had started in reset and slice 1's had not, so slice 1 passed a word from its
random state to slice 0. They now open once the bench has seen its reset
act. In Verilator the bench with the checks passed all 12 runs from
zeros, from all ones and from random starts with seeds 1, 2 and 3.

A reset value of 10 planted in the return buffer's credit backlog still
failed ``backlog_bound`` (``tasu_return_buffer.sv:214``) from X, from seed
4 and from all ones.

Both levels were synthesized before and after the change into a folder
outside ``build/``. The netlists and register records are the same byte for
byte: slice ``f9adfcbd``, and top ``f9e54eae`` with the slice's views before
their last rebuild and ``1346a05d`` with those after it. The equivalence
check of each netlist against the changed RTL, run by a copy of
``tools/equiv.sh`` with its work folder outside ``build/``, ended
``EQUIVALENT (exit 0)``.

5. Open points
==============

- The five mutants still survive in the sign-off's count. The bound checks
  run only in the project's own simulator runs, and neither the sign-off's
  gate simulation nor its mutant runs see them.
- The array rule is checked only where no tile is in flight. An extra read
  while a tile is in flight, such as a ``kd`` read for a sweep, is not
  caught.
- Mutant 106 changes no register under legal inputs: no word meets an empty
  FIFO. It is caught only by the rule that an empty FIFO fills nothing,
  which the check applies in every cycle and not only when a word passes.
- The RTL checks open on the module's own reset register. That is safe while
  ``rst_n`` is low from the first edge, as in the bench. A bench that starts
  with ``rst_n`` high could open them before the slices have been reset.
