.. ===========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ===========================================================================

=========================================
Translucency auto-sort unit design review
=========================================

1. Findings on the plan
=======================

The architecture of the unit was reviewed against its requirements before
design work began, by working concrete cases through it step by step. Each
finding below is a case that failed in the first plan, and the design in the
specification carries its fix. Tests are runs of the top-level testbench,
named by their ``test`` argument, and timing runs are named by level. The
following table gives each finding with its severity, its fix and the test
or run that covers it.

====  ==============================================  ========  ==============================================  ========================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ========================
R1    Short tiles back to back (16 quads, one pass)   serious   Each tile buffer steps through free, peeling,   test=shorttiles
      let the first blends of tile N+2 reach buffer             waiting, draining and free. A first quad
      0 about 115 cycles before tile N had drained              waits until its buffer is free, and tiles
      from it, so tile N drained wrong colors.                  drain in order.
R2    With one shaded color per pixel, a pixel on     serious   Dispatch returns one shaded quad for each       test=twoprim
      the edge between two triangles (tag 10 on                 primitive, masked to its samples. The drain
      samples 0 and 1, tag 11 on samples 2 and 3)               waits until the samples returned match the
      got a wrong color on two samples.                         samples sent.
R3    A tag sweep after each pass held                serious   The tags of pass p leave during pass p+1 from   test=workload
      ``frag_ready`` low for up to 96 cycles. A                 the ``kt`` read that the peel makes anyway.     (``frag_rate_pct``)
      tile of 320 quads and three passes took 960               Sweeps remain only for positions left without
      quads in 1,248 cycles (77%), and the rate                 a credit and after a tile ends at its limit.
      figure hid this by counting replay cycles                 ``frag_rate_pct`` counts each cycle in which
      only.                                                     a quad is offered.
R4    Drain slots read the color arrays in all        serious   One drain command for each position, 64 a       test=workload
      slices once for each of the 256 pixels of a               tile, with each slice holding its two colors    (``blend_rate_pct``),
      tile, which halved the blend rate during a                until its pixel passes. Drains take idle        test=shorttiles
      drain. The blend figure left drain slots out.             cycles and at least one cycle in eight.
                                                                ``blend_rate_pct`` counts drain slots and
                                                                hazard holds as lost.
R5    Balanced to the slice clock pins, the top       serious   Each slice clock pin is given the insertion     top clock tree run
      registers ran early by the insertion delay of             delay from the timing views of the slice, and   (open)
      a slice (about 200 to 250 ps at SS). On the               the top registers and SRAMs are balanced to
      hops between the top and slices 0 and 7 this              the slice registers. These hops join the
      broke the 120 ps skew limit and needed hold               40 ps skew budget.
      buffers of 15 to 20% of the top area
      against 7%.
R6    The registered outputs stayed live for a        serious   ``rst_n`` is held low for at least four         test=reset
      cycle after ``rst_n`` fell, a credit granted              cycles, and the top holds its reset one cycle
      in the first cycle after release was lost,                longer than it registers it. The interface
      and after a reset of one cycle the top left               states the reset window of the ports, from
      reset before the slices and forwarded their               one edge after ``rst_n`` falls to two edges
      stale outputs.                                            after it rises.
R7    After a reset of the unit alone while           serious   On a reset of the unit, dispatch discards all   test=reset
      dispatch held 12 tag words, dispatch used the             that it holds for the unit and clears both
      eight new credits for stale quads, which                  credit counts, as the interface requires.
      landed in buffer 0 of the next tile and upset
      its sample count.
R8    An early SRAM clock of 60 ps built from         minor     The offset is set at the fast corner, at        top clock tree run
      buffers shrinks to about 33 ps at FF, which               least 60 ps there and about 110 ps at SS.       (open)
      leaves -2 to +8 ps against the 50 ps hold of              The address and write paths give up the
      the arrays (55 ps derated).                               offset from their setup time.
R9    A sweep request in the slot right after the     minor     Sweeps start after the pass answer, at edge     test=passlimit
      last quad of a pass read ``kt`` in slice 7 at             17 or later, well after the last write at
      the edge of that quad's write and sent an old             edge 13 (S2).
      tag.
R10   A hazard scoreboard that compared sample        minor     The scoreboard compares tile, position and      test=workload
      masks alone held full-coverage quads at                   sample.                                         (``blend_rate_pct``)
      different positions to one per 5 or 6 cycles.
R11   Under tag credit starvation (16 credits, then   minor     The bound is stated as 96 cycles with a credit  test=starve
      one every 4 cycles) a sweep held                          free in every cycle, plus any wait for
      ``frag_ready`` low for about 225 cycles,                  credits.
      beyond the stated 96.
R12   A configuration word in mid-tile (limit 4       minor     The word is held pending and is loaded at the   test=passlimit
      changed to 2 during pass 3) ended the tile                first quad of the next tile. The limit resets
      early or never, although it should apply from             to 8, and 0 stands for 16.
      the next tile.
====  ==============================================  ========  ==============================================  ========================

The peel over three passes with equal depths and back-to-back quads at one
position, the parity swap of the arrays, the pass answer bound, the pin
counts and the port budgets were worked through as well, and held.

2. Findings on the refined design
=================================

A second review worked four cases through the design after the fixes above.
The following table gives each case with its outcome in this design and the
bench run that holds the case.

====  ==============================================  ========  ==============================================  ========================
Id    Failing case                                    Severity  Outcome                                         Covered by
====  ==============================================  ========  ==============================================  ========================
S1    A tile could start draining before its last     serious   Fixed. A buffer drains only when peeling and    test=shorttiles
      layers were sent or blended. In a tile of one             sweeps are done, the closing word has left,
      quad the answer comes at edge 17 while its                no tag word of the tile is on the chain, the
      tag word leaves at about edge 22, and both                sample counts match and the last blend
      sample counts are still 0.                                command issued at least ``BLEND_LOOP``
                                                                cycles earlier.
S2    The sweep after a tile that ends at its pass    none      No fault. The sweep follows the answer at       test=passlimit
      limit could read tags before the last quad                edge 17 or later, while the last write to
      wrote them (limit 1, last quad at the first               ``kt`` is taken at edge 13 (slice 7 holds the
      position swept).                                          quad at edge 9).
S3    ``tag_last`` had no definition.                 minor     Fixed. The closing word carries ``tag_last``    test=empty
                                                                and an empty mask, uses a credit, is not
                                                                dropped and follows all words of the tile.
S4    The number of tag credits was not agreed with   minor     Fixed. At most 64 credits may be outstanding,   test=credits,
      dispatch.                                                 held in a 7-bit counter. 32 credits give full   test=starve
                                                                rate with a dispatch that returns each credit
                                                                within 8 cycles.
====  ==============================================  ========  ==============================================  ========================

3. Findings on the signed-off layouts
=====================================

A review of the layouts that were first signed off at both levels (commit
``5cb729d``) found the cases below. The following table gives each with its
severity, its fix and the test or run that covers it. The runs are recorded
in ``runs/array_timing_closure.rst``.

====  ==============================================  ========  ==============================================  ========================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ========================
C1    The arrays were timed at SS and FF by their     serious   Views at SS and FF scaled by the corner         top and slice sign-off
      typical view with 10% on delays only, while               ratios of two kit cells (1.600 and 0.670),      timing, array paths in
      kit cells slow down by up to 1.6 times at SS.             checks scaled at SS (section 5). Array clock    the run record, flow
      On the signed-off top, timed with the scaled              leads of at least 30 ps at FF and 40 to 90 ps   gate on the leads
      views, the write address of ``u_kd1_7`` missed            at SS, and the slice's array port budgets
      setup by 21.0 ps.                                         derived from them (section 7, 11.4).
C2    The floorplan derived the slice's core from     minor     The slice's core and the top's die are frozen   sign-off goals
      the synthesized cell area, so any later                   settings of the floorplan. The floorplan        (``die_area_um2``),
      synthesis moved the outline that integration              check reports the starting utilization          ``check_floorplan.tcl``
      plans with.                                               against them.
C3    Five mutants survived the bench: two arrays     moderate  Arrays are enabled only for a tile in flight    bench checks in every
      read in every cycle, a found-flag group set               (interface 10.1), and the found flags and the   run of ``make test``,
      by other tiles or not cleared by reset, and a             tag FIFO occupancy are defined at the           which catch all five;
      tag FIFO taken as never empty.                            registers (interface 9.5, 9.6). The bench       the sign-off's draw
                                                                checks all three in every run.                  still counts them as
                                                                                                                survivors (open)
C4    From a random start, the RTL's assertions       moderate  The checks open only after the first edge at    bench from random starts
      could fire before the reset reached the                   which the reset has acted. The netlists are     (three seeds and all
      register that qualified them.                             unchanged.                                      ones), equivalence
C5    Hold at FF into the return buffer from          minor     Kept met. The return buffer's registers are     top sign-off hold at FF
      ``shd_rgba`` was 1.9 ps.                                  clocked up to 32 ps after the mean arrival
                                                                that the port budget counts from, so the path
                                                                from the port needs about 47 ps, which a port
                                                                buffer and one hold cell give.
C6    CI took about 40 minutes against its aim of     minor     The function checks run beside the flow, and    CI run time:
      30.                                                       the sign-off on the layouts beside the          23.6 minutes on a
                                                                project's own checks, at pinned thread counts.  clean checkout of
                                                                The own checks run as four jobs side by side    ``2c52ee9``
                                                                (11.6 minutes, 27 one by one).
====  ==============================================  ========  ==============================================  ========================

4. Findings on the 1.50 GHz grade
=================================

The budgets of the 1.50 GHz grade (specification, section 14) were reviewed
at 666 ps against the paths and budgets of the released design. The
following table gives each finding with its severity, its fix and the run
that covers it. None of these runs has been made yet, so each is marked
open.

====  ==============================================  ========  ==============================================  ========================
Id    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ========================
G1    The port budgets outside the unit were first    serious   The outside budgets stay at 320, 360, 320 and   sign-off of
      scaled with the period, although the chip                 290 ps, which leaves 325, 285, 325 and 355 ps   ``tasu_top_1500``,
      floorplan and its wires stay as they are and              inside (specification, section 14.3.1). The     ``runs/release_1_2.rst``
      the 360 ps of the shaded return is mostly wire            path from the ``shd_*`` pins into the return    (passed)
      from a distant shader. With 336 ps outside,               buffer's arrival register, at most 301.6 ps in
      the top would close ``shd_rgba`` to                       the release, must gain up to 17 ps.
      666 - 336 - 21 = 309 ps inside, and across the
      boundary the path would take
      360 + 309 + 21 = 690 ps against 666 ps, 24 ps
      short and seen by neither level's sign-off.
      ``frag_*`` and ``tag_*`` would lose 21 ps in
      the same way and ``drn_*`` 19 ps.
G2    With the array clock lead window of release     serious   The window is 70 to 85 ps at SS with a lead of  array clock branches in
      1.1 (40 to 90 ps at SS) and its read allowance            at least 38 ps at FF, and the read allowance    the top's clock report,
      of 30 ps, the slice's array budgets at 666 ps             is 15 ps. The slice gets 297 ps for read data   sign-off of
      are 252 ps for read data and 392 ps for                   and 397 ps for address and write, about 15 ps   ``tasu_slice_1500`` and
      address and write, 644 ps in all. The released            more than the released paths on each            ``tasu_top_1500``
      paths take 281.2 ps on reads and about 381.7              (specification, section 14.3.3).
      ps on the write mask of ``u_kd0_7``, 18.9 ps
      more. Moving the lead trades one budget for
      the other, since their sum depends only on the
      width of the window.
G3    Hold into the arrays at FF was derived for RVT  minor     The lead at FF is at least 38 ps, which gives   hold at FF in the
      scan flops, with about 31 ps of clock to                  38 + 21.8 - 50 - 8 = +1.8 ps. A register that   sign-off of
      output. An SLVT scan flop on the peel's select            drives an array pin takes SLVT only where its   ``tasu_top_1500``,
      register, which drives the write pins of                  hold into the array is shown.                   cell-mix check,
      ``kd0``, ``kd1`` and ``kt``, gives about 21.8                                                             ``array_drivers.tcl``
      ps, so at the release's FF lead of 30 ps the
      hold margin is 30 + 21.8 - 50 - 8 = -6.2 ps
      before the wire.
====  ==============================================  ========  ==============================================  ========================

Rows G1 to G3 were covered by the runs on the layouts of commit
``9b55ee0``, and again with the same figures by those of release 1.2's
commit ``1ba8235`` (``runs/release_1_2.rst``): the sign-off of ``tasu_top_1500``
passed with the port budgets of G1 (hold at FF +0.8 ps on ``shd_rgba[5]``
into the return buffer, setup at SS +15.4 ps), and that of
``tasu_slice_1500`` with the array budgets of G2 (setup at SS +12.4 ps); the
top's clock report gives leads of 73.7 to 82.6 ps at SS and at least 46.4 ps
at FF; for G3, ``scripts/array_drivers.tcl`` finds no SLVT register on an
array pin of the grade's slice, and the top's sign-off passed hold at FF.

The estimates behind the rest of the grade held. Every path of
specification section 14.5 loses 48 ps. The hop between slices fits once its
two sides are split again within 642 ps. The arrays' own windows at the top
keep +32.6 ps on writes and +47.3 ps on reads at 666 ps. The pass answer
stays within 22 cycles. The static drop is about 1.57% of the top's 2.0%,
with 11.47 mW for each array, and about 0.47% of the slice's 1.0%. The idle
ratio comes to about 12% with a quarter of the cells in SLVT.
