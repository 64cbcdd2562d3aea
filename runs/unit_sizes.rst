.. ===========================================================================
.. unit_sizes.rst : synthesized size of each unit against the plan
.. ===========================================================================

=============================================
Synthesized size by unit against the estimate
=============================================

Both levels were synthesized again outside the flow, at its settings (slow
corner, LVT and RVT, the same registers and constraints), once flat as the
flow builds them and twice with the hierarchy of their units kept. At two
blend lanes the unit comes to 222,362 standard cells: 26,419 in each slice
and 11,010 in the top, besides the 40 arrays. The plan estimated 39,000,
18,000 and about 330,000, so the design is 0.67 of the estimate. The plan
gave cells for each level only, and registers for its units. The design has
15% more registers than planned in the slice but 5.0 cells for each of
them, against the 8.5 that the estimate comes to.

1. Runs
=======

The runs were made by ``make unit-sizes`` on commit ``87a70bd`` with other
files of the tree changed but none that synthesis reads (``87a70bd-dirty``),
in a scratch folder on 4 threads. The three kinds of run are described in
the tools' README, section 2. The top read copies of the slice's and the
arrays' slow views, taken from the flow's folder before the runs, as the
following table gives.

=============================  ================================  ================
View                           MD5                               Written
=============================  ================================  ================
``tasu_slice.SS.lib``          7749d203271c529e39babc0ea70b53b9  2026-12-22 16:23
``fakeregfile_128x64.SS.lib``  c660629dbc1bc23ed751d4738dd34ad6  2026-12-22 16:26
=============================  ================================  ================

For one blend lane, the same script was run outside make, flat and kept,
with a copy of ``tasu_pkg`` in which ``BLEND_LANES`` is 1. The top's
one-lane runs read the two-lane slice view. The runs are named in the
following table by level and hierarchy, and every figure below names its
run.

=============  =========================================  =======  ==========  =========
Run            Hierarchy                                  Cells    Area (um2)  Registers
=============  =========================================  =======  ==========  =========
slice flat     none, as the flow                          26,419   3,659.682   5,270
slice kept     each unit built within its own borders     26,790   3,680.736   5,270
slice grouped  flat netlist, cells put into their module  26,419   3,659.682   5,270
top flat       none, as the flow                          11,010   1,932.841   4,973
top kept       each unit built within its own borders     11,054   1,935.291   4,973
top grouped    flat netlist, cells put into their module  11,010   1,932.841   4,973
slice flat,    none, ``BLEND_LANES`` 1                    19,169   2,758.463   4,642
one lane
slice kept,    units kept, ``BLEND_LANES`` 1              19,932   2,816.827   4,642
one lane
top flat,      none, ``BLEND_LANES`` 1                    11,139   1,944.622   4,997
one lane
top kept,      units kept, ``BLEND_LANES`` 1              11,171   1,947.188   4,997
one lane
=============  =========================================  =======  ==========  =========

The top's cells are standard cells. It also holds the 8 slices and 40
arrays, 48,606.422 um2 by their views. The flat runs give the figures of
the flow's own synthesis reports (26,419 cells in the slice, and 11,058 in
the top with its 48 blocks). Kept borders cost little, as the closing
lines of the two reports show.

::

  tasu_slice  against flat: +371 cells (+1.40%), +21.054 area (+0.58%)
  tasu_top    against flat: +44 cells (+0.40%), +2.450 area (+0.13%)

2. Slice by unit
================

The plan lists the units of the slice with their registers (specification,
section 3.1) and sizes the slice as a whole: 4,600 registers, 39,000 cells
and 4,400 um2. The following table sets its registers by unit against run
*slice kept*, with the cells of run *slice grouped* beside them.

======================  ==================  =========  ======  ==========  =======
Unit                    Planned registers   Registers  Cells   Area (um2)  Grouped
======================  ==================  =========  ======  ==========  =======
``u_frag_stage``        559                 559        1,121   187.849     561
``u_shd_stage``         281                 281        565     94.683      283
``u_drn_stage``         266                 266        791     111.989     656
``u_tag_stage``         280                 280        835     118.083     925
``u_peel``              512 and pipeline    1,246      4,450   676.716     4,361
``u_tag_queue``         680                 695        1,454   291.031     834
``u_color_flags``       256                 256        1,222   164.987     1,237
``u_blend``             pipeline            1,542      15,502  1,945.001   15,388
``u_drain_hold``        128                 144        683     77.930      154
slice level             1                   1          167     12.466      2,020
sum of the units                            5,270      26,790  3,680.736   26,419
slice flat              4,600               5,270      26,419  3,659.682
======================  ==================  =========  ======  ==========  =======

The pipelines of the peel and the blend were planned at 1,638 registers
(4,600 less the 2,962 named bits) and came to 2,276 (734 in the peel, with
``pass_found``, and 1,542 in the blend).

3. Top by unit
==============

The plan lists the units of the top (specification, section 4.1) with about
4,200 bits in its wide registers and the control beside them, and sizes the
top at 18,000 cells. The following table sets them against run *top kept*,
with the cells of run *top grouped* beside them.

======================  ===========================  =========  ======  ==========  =======
Unit                    Planned registers            Registers  Cells   Area (um2)  Grouped
======================  ===========================  =========  ======  ==========  =======
``u_frag_input``        553                          562        1,137   190.094     579
``u_pass_control``      issue register, 128 in the   804        2,416   357.837     2,316
                        maps, control
``u_tag_output``        output register, 7 in the    315        1,047   145.188     749
                        credit counter
``u_return_buffer``     2,232 and the credit         2,535      4,587   945.877     4,308
``u_blend_issue``       command register,            457        1,246   193.885     1,075
                        scoreboard
``u_east``              4 in the turn line, drain    298        600     100.544     325
                        output register
``u_reset``             2                            2          5       0.802       3
top level                                            0          16      1.064       1,655
sum of the units                                     4,973      11,054  1,935.291   11,010
top flat                about 4,200 and control      4,973      11,010  1,932.841
======================  ===========================  =========  ======  ==========  =======

4. Unit
=======

The whole unit is eight slices and the top. The following table gives it
against the plan, from the flat runs.

=====================  ==============  =========  =====  ==========================
Figure                 Plan            Synthesis  Ratio  Run
=====================  ==============  =========  =====  ==========================
Slice cells            39,000          26,419     0.68   slice flat
Top cells              18,000          11,010     0.61   top flat
Unit cells             330,000         222,362    0.67   slice flat, top flat
Slice registers        4,600           5,270      1.15   slice flat
Unit registers                         47,133            slice flat, top flat
Slice cell area (um2)  4,400           3,659.682  0.83   slice flat
Unit cell area (um2)                   31,210.3          slice flat, top flat
Slice cells, one lane  about 25,000    19,169     0.77   slice flat, one lane
Unit cells, one lane   about 220,000   164,491    0.75   slice flat, top flat, one
                                                         lane
=====================  ==============  =========  =====  ==========================

With the units kept the unit comes to 225,374 cells (8 x 26,790 + 11,054),
1.35% above the flat figure.

5. Where the estimate and the design differ
===========================================

The plan gave no cell figure for any unit. It counted registers by unit and
gave each level's cells as one figure, which for the slice is 8.5 cells a
planned register. The registers came out above the plan, by 15% in the
slice, and the cells a third below it. Synthesis gives 5.0 cells a register
in the slice and 2.2 in the top (runs *slice flat* and *top flat*), so the
estimate was high in logic for each register, not in registers.

Most registers hold data with little logic behind them. The fragment and
shaded chain stages are a flip-flop and an inverter for each bit and one
clock gate (``u_frag_stage`` holds 559 flip-flops and 560 inverters in run
*slice kept*), and the drain and tag stages add the multiplexers of their
fill. The flip-flops that synthesis may use have only an inverting output,
and every register keeps its stored value, so nearly every register comes
with an inverter: 5,938 inverters against 5,270 flip-flops in run *slice
flat*, and 3,344 against 4,973 in run *top flat*. The chain stages, tag
FIFO, color flags and drain hold come to 2,481 registers in 6,671 cells (run
*slice kept*). In the top the return buffer holds 2,535 registers in 4,587
cells, and flip-flops and inverters make up 76% of the top's cells.

The logic is in the blend. ``u_blend`` is 15,502 cells, 58% of the slice
in run *slice kept*, at 10.1 cells a register. Its eight fused
multiply-adds take 10,137 cells (1,255 to 1,288 each) in run *slice
grouped*. At one lane it is 8,404 cells (run *slice kept, one lane*), so a
lane comes to 7,098 cells. The
peel's 4,450 cells hold the found flags (1,647 cells with their 512
registers in run *slice grouped*), the two 48-bit compares of each sample,
the bypass and the select.

Kept borders add 371 cells to the slice, because no logic is shared or
moved across them. In run *slice grouped* 2,020 cells, 1,621 of them single
inverters, sit in the slice level between the units, where run *slice kept*
has 167 there. The small units (``u_drain_hold``, ``u_tag_queue``,
``u_drn_stage``, ``u_tag_stage``) therefore differ most between the two runs
and are best read from run *slice kept*, whose units hold all their cells.

6. Not checked and open
=======================

* The top's count depends on the slice's view. A trial run of the same
  script against the slice view that the flow wrote at 16:41 gave the top
  11,078 cells, 68 more.
* The sign-off runs on the layouts of commit ``5cb729d`` counted 26,400 and
  11,020 cells, and the first full synthesis 26,263, 11,003 and 221,107.
  The constraints of the array ports have changed since.
* The one-lane top was synthesized against the two-lane slice's view.
* Cells are counted after synthesis, before the scan flip-flops, buffers,
  clock tree and hold cells of the layout.
