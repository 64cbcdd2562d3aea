.. ===========================================================================
.. mutant_survivors.rst : the five surviving mutants and why no test sees them
.. ===========================================================================

=================================
Surviving mutants
=================================

The sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic at each level. On the frozen RTL (``cdb920f``) and the bench
of commit ``d3cdbb7`` three survive at the top and two in the slice, in
the slice's fourth and the top's sixth whole runs (``top_power_grid.rst``)
and in the partial runs below. The
bars are met (top 28 of 30 and 19 of 20, slice 30 of 30 and 18 of 20). The
following table gives the survivors.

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

1. Reasons
==========

Each mutant changes only state that no input sequence allowed by
``doc/interface.rst`` reads, so no bench test can catch it. The reasons
follow, by the interface document's sections.

- 95: every other write into the found flags also sets group 2 at the same
  quad. Tiles alternate buffers with one pass in flight (3.2, 4.1), and
  every tile in buffer 1 starts with a pass-1 word whose ``pass_start``
  clears group 2 (9.2). While group 2 is live, the only other writes are
  that tile's later passes, which take a sample only where the previous pass
  found a layer (3.4), so they add nothing to group 2. Writes of the tile in
  buffer 0 land after the last read of buffer 1's pass, since ``frag_ready``
  stays low until the sweep has issued (3.3), and are cleared before the
  next read.
- 101: the first tile after reset uses buffer 0 (4.1, 7), and the first
  word of a tile in buffer 1 clears group 2 before its lookup. Pass 1 masks
  the other parity's flags, and marks and sweeps come only from pass 2 on
  (3.4, 4.3), so group 2's value after reset is never read.
- 7 and 20: an array read leaves the array unchanged. The blend operand, the
  drain hold register and the depth compare take read data only one edge
  after a read that the unchanged design makes too (9.4). Extra reads in
  other cycles change only the array's read data, which section 10 defines
  at the array and no port shows. For a sweep the compare stage takes the
  read depths, but with no peel nothing is selected or written.
- 106: every word on the tag chain comes from a mark or sweep request that
  pushed one entry into each slice's queue, in order and at fixed latency,
  about ten cycles before the word reaches slice 3 (9.4). Reset clears the
  queues and the words in flight together (7), so no word meets an empty
  queue.

2. Supporting runs
==================

The reasons were tested in the bench with monitors that were not kept in
the repository: a copy of the RTL carried shadow registers with each
mutation beside the real ones, and all 12 bench runs ran from a random
start (``+verilator+rand+reset+1``) with three seeds. For 95 and 101 the
shadow flags differed from the real ones in thousands of cycles of every
run, but never in a cycle whose lookup used them. For 7 and 20 a read
register that reads in every cycle matched the real one at every use after
reset, and differed in 30 to 16,100 cycles where nothing used it. For 106
no valid tag word met an empty queue in any slice. These runs cover the
bench's own stimulus only and are no proof; the reasons above are the
argument.

Runs of the sign-off command with ``--only bench,coverage,mutants`` on both
levels, on the bench as committed, gave the same survivors, with all 12
bench runs together taking 2.4 s of simulation at each level.
