.. ===========================================================================
.. integration.rst : datasheet of the unit for chip integration
.. ===========================================================================

=================================================
Translucency auto-sort unit integration datasheet
=================================================

1. Unit
=======

The translucency auto-sort unit (``tasu_top``) orders the translucent
fragments of one 16x16-pixel tile at 4x MSAA by depth peeling, and one unit
serves one GPU core. It is a hard block on ASAP7, signed off for 1.40 GHz
(714 ps) at SS (0.63 V, 100 C) with hold met at FF. It holds eight slice
partitions (``tasu_slice``, ``u_slice0`` to ``u_slice7``) in one row, the
port logic, the pass controller and 40 SRAM arrays (``fakeregfile_128x64``).
The function and the port rules are given in the documents *Translucency
auto-sort unit specification* and *Translucency auto-sort unit interface*.

The figures below come from the layouts of commit ``2e7366f``, built by
``make signoff`` from a clean checkout, and each names the run that gave it
by the short names of the following table. Release 1.0 is commit
``2c52ee9``, whose flow and sign-off inputs are those of ``2e7366f``; its
``make signoff`` from a clean checkout and its release runs gave the same
figures. Release 1.1 is the top of release 1.0 with the metal-only change of
section 13, which moved no cell, pin or supply: the figures of the other
sections hold for it, and section 13 gives what the change altered.

==============  ==============================================================
Run             What it is
==============  ==============================================================
slice run 5     fifth whole sign-off run of the slice, ended
                ``SIGNOFF PASS tasu_slice: 27 passed``
                (``build/signoff/tasu_slice/report.json``)
top run 7       seventh whole sign-off run of the top, ended
                ``SIGNOFF PASS tasu_top: 29 passed``
                (``build/signoff/tasu_top/report.json``)
own checks      ``scripts/layout_checks.sh`` on the same layouts, ended
                ``41 passed, 0 failed`` (logs in ``build/layout_checks/``)
flow            the stage reports and logs of the same build
                (``build/LEVEL/reports``, ``build/LEVEL/logs``)
==============  ==============================================================

2. Outline and origin
=====================

Both levels have their origin at the lower left corner of the die. The
outlines are given in the following table.

=========  =====================  =====================  =============  =========
Level      Die (um)               Core (um)              Core margin    Run
=========  =====================  =====================  =============  =========
top        523.854 x 209.520      519.534 x 205.200      2.16 um        top run 7
slice      53.244 x 129.870       51.084 x 127.710       1.08 um        slice run 5
=========  =====================  =====================  =============  =========

The slices stand 58.176 um apart, each origin on a multiple of 0.192 um, and
the arrays stand in two rows along the north and south core edges (the
*Translucency auto-sort unit specification*, section 6).

3. Pins
=======

3.1 Signal pins
---------------

The top has 1,568 signal pins and the supply pins of section 5.1. The pin
plan places each port group level with the slice pins that its logic drives
or reads, as the following table gives.

=======  ===========================================  =====  ======  ==========================
Edge     Ports                                        Pins   Layers  Place
=======  ===========================================  =====  ======  ==========================
west     ``frag_*``                                   556    M4, M6  upper band
west     ``tag_*``                                    282    M4, M6  middle band
west     ``shd_*``                                    281    M4, M6  lower band
east     ``drn_*``                                    266    M4, M6  level with the drain
                                                                     chain of ``u_slice7``
north    ``scan_in``, ``scan_out`` of each slice      160    M5      column between the
                                                                     slice's ``kd1`` and ``kt``
                                                                     arrays
north    ``clk``                                      1      M5      among the scan pins of the
                                                                     column nearest the centre
north    ``rst_n``, ``scan_en``, the top's own        22     M5      over the west column, one
         ``scan_in`` and ``scan_out``                                ``scan_out`` over the east
                                                                     column
=======  ===========================================  =====  ======  ==========================

The counts of the west and east bands come from the floorplan stage
(``pins: 556 fragment, 282 tag, 281 shaded, 266 drain``, flow), and the own
checks found every pin on its planned edge (``port sides 1568 of 1568``). The
exact place of each pin is in the top's LEF of section 15.

3.2 Tracks
----------

The pins stand on the kit's track grid, which the top and the slices share.
The tracks of the pin and strap layers are given in the following table.

=====  ==========  ==========  ===========  ======================================
Layer  Direction   Pitch (um)  Offset (um)  Used for pins
=====  ==========  ==========  ===========  ======================================
M4     horizontal  0.048       0.012        west and east ports, every second
                                            track where the band has room
M5     vertical    0.048       0.012        north ports
M6     horizontal  0.064       0.016        west and east ports, as M4
M7     vertical    0.064       0.016        none
M8     horizontal  0.080       0.116        none
M9     vertical    0.080       0.116        supply pins (straps)
=====  ==========  ==========  ===========  ======================================

4. Layers
=========

The unit uses every metal layer of the kit up to M9, and its grid covers the
core on M8 and M9, so the chip must not route over the unit on M1 to M9.
The use of each layer is given in the following table.

======  ===========================================================  =========
Layer   Use inside the unit                                          Chip
                                                                     routes
======  ===========================================================  =========
M1, M2  cell rails, signal wires from M2                             no
M3, M4  signal wires                                                 no
M5, M6  signal wires, the slices' straps and the straps over each    no
        array
M7      signal wires (top limit of the top's signal routing) and     no
        straps at a 5.4 um pitch that reach the slices' M6 straps
M8      supply straps over the whole core, 1.6 um wide in pairs at   no
        a 5.6 um pitch
M9      supply straps as M8, the unit's supply pins                  no
Pad     none (wire length 0 um in top run 7)                         bump pads
======  ===========================================================  =========

The slices route signals on M2 to M6 and the top on M2 to M7 (top run 7:
``0 nets above M7``, slice run 5: ``0 nets above M6``). The bump pads and
their join to the M9 straps are the chip's, and are not drawn in the unit.

5. Power
========

5.1 Supply pins
---------------

The unit has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
M9 straps over the whole core, which alternate between the two nets. Inside,
each slice takes its supply on its own M6 straps (24 pin shapes of each
net), which the top's M7 straps reach.

5.2 Bump pattern
----------------

The top's grid, and the static drop of section 5.3, assume the bump pattern
of the following table. The power grid stage places the sites from the die
size (``flow/tasu_top.mk`` and ``flow/tasu_top.pdn.tcl``) and writes the
feed points under them to ``build/top/reports/4_pdn.bumps.toml``, which the
sign-off configuration copies.

===============================  =============================================
Item                             Value
===============================  =============================================
Pitch of each rail's bumps       40 um in x and y
Offset of ``VSS`` from ``VDD``   20 um in x and 20 um in y (checkerboard)
Pad                              16 um, every pad inside the die
Sites                            26 columns x 10 rows, 20 um apart, centred on
                                 the die, each rail on every second site
Bumps                            130, 65 of each rail (flow)
First ``VDD`` bump               (11.927, 14.760) um
First ``VSS`` bump               (31.927, 34.760) um
Feed points                      510 on each rail: points on the M9 straps of
                                 the rail that lie under a pad (flow)
===============================  =============================================

5.3 Static drop
---------------

The limit is 3% of the supply on each rail, shared as 2.0% for the top's
grid (bumps to slice and array pins) and 1.0% for the slice's grid. The
drop analysis is static, with the supplies ideal at the feed points (top)
or at the M6 pins (slice), each array drawing 10.7 mW and each slice the
9.28 mW of its own power run. The measured drops and what they leave of 3%
are given in the following table, in percent of 0.70 V.

=====================  ===========================  ===========================
Figure                 ``VDD``                      ``VSS``
=====================  ===========================  ===========================
top (top run 7)        1.464% (10.2 mV), at         1.359% (9.52 mV), at
                       ``u_kd1_0``                  ``u_col1_3``
slice (slice run 5)    0.376% (2.63 mV)             0.428% (2.99 mV)
unit, top and slice    1.840%                       1.787%
left for the chip      1.160% (8.1 mV)              1.213% (8.5 mV)
=====================  ===========================  ===========================

The chip's grid, bumps and package must stay within what is left, measured to
the bump sites of section 5.2.

6. Power of the unit
====================

The sign-off's power corner is its default, TT, so the figures at TT and at
the sign-off's power corner are the same. Power at SS and FF was not
measured. Two runs give the power. Top run 7 takes the whole workload
(17,485 ns, with its load and idle windows) with every cell, each slice at
its own run's 9.28 mW and each array at the kit view's power plus the 3 mW
estimate of the limits. The idle power check of the own checks
(``scripts/idle_power.tcl``) takes the final netlists over the load window of
the sustained workload (18,588 cycles), which stands for full load, and over
an idle window of 1,024 cycles with the clock running and no tile in flight,
with the arrays at the kit view alone. Both take their activity from a run
without cell delays, so glitch power is left out. The following table gives
one unit and ten units (ten times one unit, not a run of ten).

===============================================  ============  ============  ==========
Figure at TT                                     One unit      Ten units     Run
                                                 (mW)          (mW)
===============================================  ============  ============  ==========
whole workload, cells and arrays                 512.0         5,120         top run 7
  of which arrays (40 x 10.68)                   427.2         4,272         top run 7
  of which slices (8 x 9.28)                     74.2          742           top run 7
full load, standard cells                        89.92         899.2         own checks
full load, arrays (kit view)                     306.72        3,067.2       own checks
idle, standard cells                             9.24          92.4          own checks
idle, arrays (kit view)                          306.56        3,065.6       own checks
===============================================  ============  ============  ==========

Idle standard-cell power is 10.3% of that at full load, against the limit of
15%, which leaves the arrays out. The arrays' clocks run ungated, and the
kit's view gives them almost the same power idle as at full load. The array
figures are only what that view states, with the 3 mW estimate added in top
run 7, so they are estimates.

7. Clock
========

The unit has one clock, ``core_clk`` on the pin ``clk``, with a period of 714
ps in mode ``func`` and 10 ns in mode ``shift``. The sign-off takes 21 ps of
setup and 8 ps of hold uncertainty, and derates cells and wires by 5% early
and late. The insertion delay is the mean clock arrival at the top's
registers, measured from the ``clk`` pin, and is given in the following
table.

================================================  ==========  ==========  ==========  =========
Figure                                            SS          TT          FF          Run
================================================  ==========  ==========  ==========  =========
insertion delay of the unit                       412.3 ps    303.6 ps    241.9 ps    top run 7
port registers, furthest from the mean            7.3 ps      8.4 ps      10.6 ps     top run 7
  (limit 35.7 ps)
insertion delay of a slice, from its ``clk`` pin  234.5 ps    172.1 ps    137.2 ps    slice run 5
clock slew, worst (limit 60 ps)                               33.9 ps                 top run 7
================================================  ==========  ==========  ==========  =========

The port budgets of section 8 count from the mean clock arrival at the
unit's registers, not from the ``clk`` pin. The chip's tree must therefore
reach the unit's ``clk`` pin earlier than the chip's own registers at the
other end of the port paths, by the insertion delay of the table at each
corner, in the same way as the top's tree takes each slice's ``clk`` pin
with the slice's insertion delay. Any skew left between the chip's
registers and that arrival is taken from the chip's side of the budget.

8. Port budgets
===============

Each port path gives the chip the outside share of the period in the
following table, with the rest taken inside the unit. Every output comes
straight from a register. The budgets hold with a ``BUFx2_ASAP7_75t_R``
driving each input and 4 fF on each output, and the minimum delay is 0 ps on
every port. An input from the chip must therefore not change before the
mean clock arrival, and an output is timed against a chip register that
needs no hold time after it.

===================================  =====  ==============  ==============  ==================
Ports                                Dir    Outside (ps)    Inside (ps)     Mode
===================================  =====  ==============  ==============  ==================
``frag_*``                           in     320             373             ``func``
``frag_ready``, ``frag_pass_*``      out    320             373             ``func``
``shd_*``                            in     360             333             ``func``
``shd_credit``                       out    360             333             ``func``
``tag_*``                            out    320             373             ``func``
``tag_credit``                       in     320             373             ``func``
``drn_*``                            out    290             403             ``func``
``rst_n``, ``scan_en``, ``scan_in``  in     320             373             ``func``
``scan_out``                         out    320             373             ``func``
every port                           both   3,000           6,979           ``shift``
===================================  =====  ==============  ==============  ==================

The margins at the ports in top run 7 are given in the following table. Hold
at FF on the shaded-return input is the thinnest.

=====================  ==========  =====================================================
Check                  Slack       Path
=====================  ==========  =====================================================
input hold at FF       +1.7 ps     ``shd_rgba[2]`` to the return buffer's arrival
                                   register
output setup at SS     +57.6 ps    ``u_slice0`` to ``scan_out[2]`` (``func``)
output hold at FF      +48.1 ps    ``u_east.drn_rgba[112]`` to ``drn_rgba[112]``
=====================  ==========  =====================================================

9. Reset
========

``rst_n`` is synchronous and active low, and must be held low for at least
four cycles with the clock running. With edge ``t`` the first edge at which
``rst_n`` is sampled low and edge ``r`` the first edge after it at which it
is sampled high, the ports behave as in the following table.

==========  ======================================================================
Edge        Ports
==========  ======================================================================
``t + 1``   in reset: ``frag_ready``, ``frag_pass_valid``, ``shd_credit``,
            ``tag_valid`` and ``drn_valid`` are low, and inputs are ignored
``r + 2``   out of reset: a ``tag_credit`` pulse is counted, the eight
            shaded-return credits follow, and ``frag_ready`` may rise
``r + 3``   the first fragment word can be transferred
==========  ======================================================================

A reset discards every tile in flight. Dispatch must then clear its tag and
shaded-return credits and drop what it holds for the unit, and the front end
starts again at the first quad of a new tile (the *Translucency auto-sort
unit interface*, section 7). The four-state reset check on the RTL
(``tools/reset_xcheck.sh``) found no control output unknown after reset in
852 cycles over three passes.

10. Scan
========

Every register is a scan register of the kit, and the chains are stitched by
location inside each slice and inside the top, so no chain crosses a slice
edge. ``scan_en`` at 1 selects shift, and is also the test enable of every
clock gate. The chains shift on ``clk``, constrained at 10 ns, and are
neither compressed nor wrapped. The chains of the layouts of ``2e7366f`` are
given in the following table, from the own checks' scan flush, which passed
on both final netlists.

===========  =================================  ======  =========  =====================
Level        Ports                              Chains  Registers  Data at ``scan_out``
===========  =================================  ======  =========  =====================
slice ``n``  ``scan_in[10n +: 10]``,            10      527 each   inverted
             ``scan_out[10n +: 10]``
top          ``scan_in[89:80]``,                10      497 or     inverted, except
             ``scan_out[89:80]``                        498        chains 81, 84 and 88
===========  =================================  ======  =========  =====================

A full load of the longest chain takes 527 cycles, 5.27 us at 10 ns. The
lengths and inversions follow the stitching and change with each layout.

11. Arrays
==========

11.1 Views
----------

The 40 arrays are the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um), five
for each slice, named ``u_kd0_<n>``, ``u_kd1_<n>``, ``u_kt_<n>``,
``u_col0_<n>`` and ``u_col1_<n>``. The kit gives the array a LEF and a typical
view only, and no layout. Its timing and power are what that view states, so
every figure that rests on an array is an estimate.

The views at SS and FF are scaled from the typical view by the ratio
between corners of two kit cells (the *Translucency auto-sort unit
specification*, section 5): delays, transitions, setup and hold times by
1.600 at SS, and delays and transitions by 0.670 at FF with the typical
setup and hold times, and the constraints derate the arrays' delays by a
further 10%. ``make handoff`` writes them to ``build/arrays/``. In top run 7
the worst array paths are the write mask of ``u_kd0_7`` at +80.6 ps of setup
at SS, the read data of ``u_col0_6`` at +95.3 ps, and hold into ``u_col0_0``
at +20.9 ps at FF.

11.2 Clock lead
---------------

Each group of arrays (north and south of a slice) is clocked on a branch of
its own, ahead of the registers of its slice, which covers the arrays' hold
time. The lead must be at least 30 ps at FF and 40 to 90 ps at SS (the
*Translucency auto-sort unit specification*, section 7). The leads of the
release layouts are given in the following table, from the flow's clock
report of the last stage.

=======  =============  ============  ==============================  ======
Corner   Least lead     Most lead     Least at                        Run
=======  =============  ============  ==============================  ======
SS       63.9 ps        71.7 ps       ``u_slice0`` south              flow
FF       34.8 ps        40.0 ps       ``u_slice0`` south              flow
=======  =============  ============  ==============================  ======

12. Spare cells
===============

Spare cells stand in clusters on a grid over the standard-cell area of each
level. Each cluster holds 13 cells: two each of ``INVx2``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, and one each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1`` and ``TIELOx1``, all RVT, with every input tied low
and every output open. Their instance names start with ``spare_``. The
figures below come from the place stage's report
``build/LEVEL/reports/5_place.spares.rpt``, whose share counts the cell area
of the placement stage. The counts are given in the following table.

=======  ===========  ========  =====  ==========  =============  ============
Level    Grid         Clusters  Cells  Area (um2)  Share of cell  Run
                                                   area
=======  ===========  ========  =====  ==========  =============  ============
slice    12.70 um,    40        520    47.24       1.15%          flow
         4 x 10
top      28.00 um,    30        390    35.43       1.33%          flow
         18 x 7
=======  ===========  ========  =====  ==========  =============  ============

The unit holds 4,550 spare cells, 520 in each slice and 390 in the top. A
slice has a spare cluster at every grid point. In the top, 96 of the 126
grid points had no room (the slice row, the arrays and the blockages beside
the slice row), and the clusters stand in the west column and in the gaps
between the array groups. The places of the clusters are given in the
following table, in um from the level's origin.

=======  ============================================  ================================
Level    x                                             y
=======  ============================================  ================================
slice    6.426, 19.116, 31.860, 44.550                 7.560 to 121.770 in steps of
                                                       12.69 (ten rows)
top      22.788, 49.950, 106.812, 162.810, 218.808,    20.520 (south gaps) and 188.460
         274.806, 330.804, 386.802, 442.800, 498.798   (north gaps)
top      22.788, 45.738 (west column)                  48.600, 76.410, 104.490,
                                                       132.570, 160.380
=======  ============================================  ================================

13. Release 1.1: metal-only change eco1
========================================

Release 1.1 is the routed top of release 1.0 with the metal-only change
``eco1``, and the slice of release 1.0. After reset the pass limit is 16, as
after a configuration word of 0, where release 1.0 had 8 (*Translucency
auto-sort unit interface*, section 3.2). A tile that starts before the first
configuration word after reset is now cut after 16 passes, not 8, so
``frag_pass_again`` stays high on the answers to passes 8 to 15 of such a
tile where 1.0 ended it. Configuration words keep their meaning and timing.

Nothing else changed at the ports. No port, pin, place, layer, outline or
supply pin moved (sign-off check ``frozen``: ports, pins, pin order, outline,
base layers, placement and clock tree equal to release 1.0's), and no cell
was added, removed, moved or resized. The top's LEF is that of 1.0; its
Liberty views and netlist are written again from the changed layout. The
slice's layout, netlist and parasitics are those of 1.0; its Liberty views
are written again from the same layout, with the gate inputs timed one by
one as the sign-off times them, and read up to 16 ps less pessimistic than
1.0's on some array ports.

The change used one spare cell of the top, given in the following table with
its place in um from the top's origin. It drives the data input of bit 3 of
the pass limit register (``u_frag_input.pass_limit[3]``, at 39.798, 144.450)
from a branch of the internal reset and the register's old next state.

==========================  ======================  ====================  ============================
Spare cell                  Master                  Place, orientation    Cluster
==========================  ======================  ====================  ============================
``spare_1_4_nor2x1_0``      ``NOR2x1_ASAP7_75t_R``  46.548, 132.840, N    ``spare_1_4``, west column at
                                                                          45.738, 132.570
==========================  ======================  ====================  ============================

Five nets were routed again (``_26398_``, ``_26399_``,
``eco1_u_frag_input_pass_limit_3``, ``net2984`` and ``spare_1_4_tied``), 62 um
of wire more in all, with no router violation. The old inverter
``_32521_`` of the register's input stays in place with its output open.

The spare cells left are the following: in the top 359 logic cells (of 360:
30 clusters of two each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``
and one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1``, less
the one ``NOR2x1`` of cluster ``spare_1_4``), and in each slice all 480 logic
cells of section 12. Every cluster keeps its ``TIELOx1`` tie cell.

The changed top was signed off with its own configuration
(``signoff/tasu_top_eco1.toml``), which holds the top's limits, modes,
corners, arrays and power settings, the patched RTL and bench, and a
``[frozen]`` check against the released top's routed layout. Its timing is
that of release 1.0: setup at SS +31.4 ps and hold at FF +1.7 ps (from
``shd_rgba[2]`` into the return buffer, as in 1.0), and the path into the
changed register has +156.0 ps of setup at SS and +60.7 ps of hold at FF in
the flow's timing. The figures of its release runs are in the run record
``runs/release_1_1.rst``.

14. What was not checked
========================

The sign-off and the own checks leave the items of the following table open.
The chip's own checks must cover them.

===========================  =================================================================
Item                         What was and was not done
===========================  =================================================================
DRC                          The sign-off's deck ran on sampled windows of 10 um: 223 of the
                             top's 1,113 windows (top run 7) and 36 of the slice's 78 (slice
                             run 5). Markers in rules that stock blocks break too (16 rules
                             and 498,596 markers in the top, 13 rules and 17,658 markers in
                             the slice) were not judged.
LVS                          ASAP7 has no LVS deck. The GDS's metal and vias were traced to
                             the cells' pins, and no device was extracted. In the top's run
                             each slice was traced to its pins and not checked inside.
Arrays                       No layout: DRC, LVS and the GDS take each array as its LEF pins.
Antenna                      The kit has no antenna rules, so none were checked.
Supply                       Static drop only. Dynamic drop and electromigration were not
                             analysed.
Power                        No glitch power, and array power from the kit view and the
                             limits' estimate.
===========================  =================================================================

15. Views and their rebuild
===========================

``make handoff`` builds both levels and the change ``eco1`` through every
stage that is out of date and collects the views of release 1.1 in
``build/handoff/``, with a manifest that names the release, the commit and
each file with its checksum. ``make handoff-1.0`` collects those of release
1.0 (the released top, and the slice's views as 1.0 wrote them) in
``build/handoff_1_0/``. ``make signoff`` also runs the own checks of both
releases and the sign-off runs of the slice, the released top and the changed
top. The views are given in the following table.

=====================================  ===================================================
View                                   Content
=====================================  ===================================================
top GDS                                the top with the slices' layouts merged, and no
                                       layout of the arrays
top LEF                                outline and pins of sections 2 and 3
top Liberty                            SS, TT and FF
top netlist and SPEF                   the routed netlist and its extracted wires
top SDC                                one file for each mode, ``func`` and ``shift``
slice LEF, Liberty, GDS, netlist,      the slice's views; release 1.1's Liberty times the
SPEF                                   gate inputs one by one, and the top's flow reads
                                       those of release 1.0
pin alignment report                   the chain pins of neighbouring slices on one track
manifest                               every file of the folder with its checksum
=====================================  ===================================================

A view is rebuilt by running ``make handoff`` again after a change of its
sources, which reruns the stages from the first one that is out of date. One
stage is run with ``make STAGE-LEVEL``, for example ``make views-top``, and
the change with ``make eco1``, which builds the released top first.

16. The 1.50 GHz grade (release 1.2)
====================================

Release 1.2 holds two grades of the unit. The 1.40 GHz grade is release 1.1
as it is, and the sections above describe it. The 1.50 GHz grade runs at 666
ps at SS, 0.63 V, 100 C, with the function of release 1.1 (pass limit 16
after reset), and takes the place of the 1.40 GHz grade in the same chip
floorplan. ``make handoff-1500`` builds it and writes its views to
``build/handoff_1500/``, with the files of section 15 and a manifest that
names release 1.2, the grade and the commit. Its figures below come from the
sign-off runs of ``tasu_slice_1500`` and ``tasu_top_1500`` and the own checks
(``scripts/grade_checks.sh 1500``) on the layouts of commit ``9b55ee0``, and
the same runs on release 1.2's commit ``1ba8235`` gave the same figures
(``runs/release_1_2.rst``).

16.1 What stays as in release 1.1
---------------------------------

- Outlines, pins, pin order, pin layers and the place of every pin at both
  levels: the sign-off's ``[frozen]`` check of each grade level against
  release 1.1's DEF found 0 changes. The top's LEF is byte for byte that of
  release 1.1. The slice's LEF differs only by two obstruction rectangles
  over the whole slice on the implant layers ``SLVTN`` and ``SLVTP``, since
  the grade's slice holds SLVT cells; its pins, outline and metal
  obstructions are those of release 1.1.
- The 40 arrays, their places and views, the supply pins, the bump pattern
  and the power grid (sections 5 and 11).
- The port budgets outside the unit (section 8) in ``func``: 320 ps for
  ``frag_*`` and ``tag_*``, 360 ps for ``shd_*`` and 290 ps for ``drn_*``, and
  3,000 ps in ``shift``. The shift clock stays at 10 ns.
- Reset (section 9), scan ports and the scan structure (section 10): ten
  chains of 527 registers in each slice, and ten of 497 or 498 at the top
  (``tools/scan_flush.sh`` in the own checks, which passed on both grade
  netlists). The spare cells of section 12 stand in both levels.

16.2 What differs
-----------------

- The clock period in ``func`` is 666 ps, with the same 21 ps of setup and
  8 ps of hold uncertainty and 5% derating. The inside budgets of the ports
  are therefore 325 ps for ``frag_*`` and ``tag_*``, 285 ps for ``shd_*`` and
  355 ps for ``drn_*``.
- Synthesis, placement, the Vt mix, the clock trees and the routing are
  those of the grade, so the base layers, the netlists, the parasitics and
  the Liberty views at SS, TT and FF are new. The top's Liberty and SDC of
  release 1.1 must not be used with the grade's layout, nor the other way
  round.
- The array clock branches lead the slices' registers by 70 to 85 ps at SS
  and at least 38 ps at FF (release 1.1: 40 to 90 ps and 30 ps). The flow's
  clock report of the grade's top gives 73.7 to 82.6 ps at SS and 46.4 to
  51.8 ps at FF.
- Clock latency, power, leakage and drop are given in the following table
  against release 1.1.

==============================================  ==============  ==============  ===================
Figure                                          Release 1.1     1.50 GHz        Run
                                                (714 ps)        grade (666 ps)
==============================================  ==============  ==============  ===================
insertion delay of the unit, SS                 412.3 ps        473.0 ps        top sign-off
insertion delay of the unit, TT                 303.6 ps        346.6 ps        top sign-off
insertion delay of the unit, FF                 241.9 ps        274.9 ps        top sign-off
insertion delay of a slice, SS / TT / FF        234.5 / 172.1   242.1 / 177.6   slice sign-off
                                                / 137.2 ps      / 140.8 ps
port registers, furthest from the mean, SS      7.3 ps          19.9 ps         top sign-off
  (limit 35.7 ps at 714 ps, 33.3 ps at 666 ps)
clock slew, worst (limit 60 ps)                 33.9 ps         26.5 ps         top sign-off
power at TT, whole workload                     512.0 mW        549.7 mW        top sign-off
  of which the 40 arrays                        427.2 mW        538.1 mW        top sign-off
leakage at TT, top level's cells                not recorded    5.17 mW         top sign-off
power at TT, one slice                          9.28 mW         10.04 mW        slice sign-off
static drop of the top, VDD / VSS (limit 2.0%)  1.46 / 1.36%    1.57 / 1.46%    top sign-off
static drop of the slice (limit 1.0%)           0.43%           0.39%           slice sign-off
hold at FF, ``shd_rgba`` into the return        +1.7 ps         +0.8 ps         top sign-off
  buffer's arrival register
==============================================  ==============  ==============  ===================

The release 1.1 column is that of sections 5 to 8 (top run 7, slice run 5,
and the changed top's drop in ``runs/release_1_1.rst``). The grade's column
comes from the record runs of ``tasu_top_1500`` and ``tasu_slice_1500`` on
``9b55ee0``, equal to those on ``1ba8235``. The arrays' power at TT grows with the clock, as the kit's view
and the limits' estimate (3.22 mW at 666 ps) take it. The chip's tree must
reach the unit's ``clk`` pin earlier than the chip's own registers at the
other end of the port paths by the grade's insertion delay at each corner,
as in section 7. Hold at FF from ``shd_rgba`` into the return buffer is the
thinnest margin of the grade, as of release 1.1; the chip must not let those
inputs change before the mean clock arrival (section 8).
