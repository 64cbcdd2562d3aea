.. ===========================================================================
.. eco1.rst : metal-only change eco1 of the released top, pass limit 16
.. ===========================================================================

===========================================================
Metal-only change eco1: pass limit 16 after reset
===========================================================

Release 1.1 changes the pass limit after reset from 8 to 16 by a change of
the released top's metal only. This record gives how the change was found
and mapped onto spare cells, the cell and nets it touched, and the timing,
router and sign-off results before and after. Every figure comes from
the ``make signoff`` of the release commit ``9bf58c1`` from a clean checkout
(``runs/release_1_1.rst``), which runs ``make eco1``, and the files named are
those of that build. ``make eco1`` on the working tree before that commit
gave the same patch, nets and DEF (checksum of ``build/eco1/final.def``
equal).

1. The change
=============

``eco/eco1_rtl.patch`` sets ``PASS_LIMIT_RESET`` from 8 to 16 in the package.
The limit register is 4 bits wide and holds 0 for 16, so only the reset
value of its bit 3 changes, from 1 to 0. ``eco/eco1_bench.patch`` gives the
reference model the reset value as a setting, writes every run's vectors for
16 (only ``equal.tile.hex`` changes, where the first tile stops later) and
adds the run ``resetlimit`` (section 4).

``make LEVEL=top ECO=eco1 ...`` copies the sources to ``build/eco1/src``,
applies both patches there (``scripts/eco_source.sh``, which refuses fuzz and
offsets and checks the copied vectors against the patched generator) and
synthesizes the copy as the top was synthesized (``build/eco1/1_synth.v``).

2. Patch
========

``flow/eco_patch.py`` reads the kit's Liberty functions, both synthesis
netlists and the released top's routed netlist and DEF, and works as
follows (report ``build/eco1/reports/eco_patch.rpt``):

1. It simulates the three netlists on the same 1,024 random input words,
   with ``scan_en`` at 0, and compares the next state of each register and
   the value of each output. Of 4,973 registers only
   ``u_frag_input.pass_limit[3]`` changed; no output changed.
2. It checks that the routed netlist's next states equal the released
   synthesis for all 4,973 registers, so that the layout's nets can stand for
   the released logic.
3. For the changed register it searches patches of one spare gate, or an
   inverter and a gate, whose inputs are nets of the flop's old fan-in cone
   (two levels) or nets whose drivers lie within 30 um of the flop, and whose
   output equals the patched next state on all the random words: 57 patches
   over 4,441 nets. They are ranked by gate count, input count, the inputs'
   fan-out and their distance.
4. It checks the best patch against the patched synthesis on every row of the
   truth table of the leaves of both cones: 512 rows of 9 leaves.
5. It takes the cells from the nearest spare cluster that holds every kind
   the patch needs, and writes the connections as ``eco_create_net`` and
   ``eco_connect`` lines with the list of nets whose pins change
   (``build/eco1/eco_patch.tcl``).

The random comparison of step 1 only finds the registers to patch. The proof
that the changed top does what the patched RTL says is the equivalence check
of the routed netlist (section 5).

The patch is one gate. The flop's data input took the inverse of an
``AO33x2`` output (``_26398_``) through the inverter ``_32521_``; with reset
folded into that cone it was set by reset. A spare ``NOR2x1`` of that
``AO33x2`` output and a branch of the internal synchronous reset (``net2984``,
a buffer of the tree from the register ``u_reset.reset`` that already runs
past the flop) now drives it, so that reset clears it.

==========================  ======================  ===============================  ============
Spare cell used             Master                  Place (um), orientation          Cluster
==========================  ======================  ===============================  ============
``spare_1_4_nor2x1_0``      ``NOR2x1_ASAP7_75t_R``  (46.548, 132.840), N             ``spare_1_4``,
                                                                                     west column
==========================  ======================  ===============================  ============

The flop ``u_frag_input.pass_limit[3]$_SDFFE_PP1P_`` stands at (39.798,
144.450) um, 18.4 um from the spare cell. The old inverter ``_32521_`` stays
in place with its output net ``_26399_`` open. The top had 360 spare logic
cells (30 clusters of 12, beside their 30 tie cells) and has 359 left; the
slices' 480 spare logic cells each are untouched.

3. Edits and routing
====================

``flow/eco_change.tcl`` reads the released top's routed database
(``build/top/final.odb``) and its extracted parasitics, reports the released
timing (stage ``12_released``), and then:

- starts an incremental global route, makes the connections of the patch
  (lifting the spare cells' and tie nets' ``dont_touch`` for each edit and
  setting it again), destroys the wires of the five nets whose pins changed
  and ends the incremental global route;
- runs the detailed router with those nets first, and checks that every
  cell kept its master, place and orientation (the stage stops otherwise);
- checks the routed layout for spacing violations, extracts it, reports
  timing (stage ``12_eco``) and writes the database, DEF, netlist and SPEF.

The stage took 20 s. The nets whose pins changed are given in the following
table, with their wire on M2 to M7 (``build/eco1/reports/12_eco.nets.rpt``).

====================================  ===========  ==========  ===============  ==============
Net                                   Pins before  Pins after  Wire before um   Wire after um
====================================  ===========  ==========  ===============  ==============
``_26398_`` (``AO33x2`` output)       2            3           0.054            17.172
``_26399_`` (old inverter output)     2            1           0.689            0.000
``eco1_u_frag_input_pass_limit_3``    none         2           none             18.234
``net2984`` (reset branch)            2            3           48.491           76.314
``spare_1_4_tied``                    27           25          4.968            4.590
====================================  ===========  ==========  ===============  ==============

No other net's wire changed: the DEF of the change differs from the
released one only in these nets and the spare cell's pins. The results
before and after are given in the following table, from the flow's reports
(``12_released`` and ``12_eco``) and the router's log.

======================================  ================  ================
Figure                                  Released top      After eco1
======================================  ================  ================
worst setup slack, SS                   +11.7 ps          +11.7 ps
setup TNS                               0.0 ps            0.0 ps
worst hold slack, FF                    +2.1 ps           +2.1 ps
setup slack into the changed flop, SS   +204.3 ps         +156.0 ps
hold slack into the changed flop, FF    +39.0 ps          +60.7 ps
router violations, spacing check        0, 0              0, 0
wire length, M2 to M7                   364,561 um        364,623 um
vias                                    209,572           209,583
cells, cell area                        18,928, 3,084.5   18,928, 3,084.5
                                        um2               um2
======================================  ================  ================

The paths into the changed flop before and after are in
``build/eco1/reports/12_released.eco_paths.rpt`` and
``12_eco.eco_paths.rpt``. The slow path now ends::

   879.4 v _32520_/Y (AO33x2_ASAP7_75t_R)
   918.6 ^ spare_1_4_nor2x1_0/Y (NOR2x1_ASAP7_75t_R)
   919.7 ^ u_frag_input.pass_limit[3]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_R)
   156.0   slack (MET)

4. Tests
========

The run ``resetlimit`` of the patched bench sends, after reset and with no
configuration word, a tile in which one sample has 20 layers, and checks each
pass's answer and every layer's tags against the model: ``frag_pass_again``
is high on passes 1 to 15 and low on pass 16. A configuration word of 8 then
stops the next tile at 8 passes, and one of 4 the tile after it. Resets in
the second pass of a tile under a limit of 4, with a word of 4 pending, and
between tiles, each return the limit to 16, and the first quad after each
reset is taken at edge ``r + 3`` of the interface's reset rule and starts a
tile with a limit of 16. The run then goes on with the tiles of run
``passlimit``: the sign-off's bench takes twelve runs at most, and its list
has ``resetlimit`` in place of ``passlimit``.

The run was seen to fail where release 1.0 cuts the first tile, and to pass
on the changed design, in the following runs of the ``make signoff`` of the
release commit (``runs/release_1_1.rst``).

===================================  ================  ==================================================
Design                               Run               Result
===================================  ================  ==================================================
released RTL, patched bench          ``make test``     ``BENCH FAIL resetlimit cycle 1091: tile 0 pass 8:
                                                       frag_pass_again 0, expected 1`` (check
                                                       ``eco1_released_resetlimit`` passes on it)
patched RTL                          ``make test``     ``PASS eco1_bench_resetlimit``, and the twelve runs
                                                       of the released list (``passlimit`` among them)
                                                       pass on the patched bench
released routed netlist              own checks        ``tile 0 pass 8: frag_pass_again 0, expected 1``
                                                       (check ``bench_resetlimit_released_netlist``)
changed routed netlist               own checks        ``PASS bench_resetlimit_netlist``
patched RTL, and the synthesis and   sign-off          ``bench`` and ``gatesim`` pass with ``resetlimit``
changed routed netlists                                among their twelve runs
===================================  ================  ==================================================

The four-state reset check reads the limit register after reset: the patched
RTL and the changed netlist hold 0 (a limit of 16) with no unknown bit, and
the released RTL and netlist fail it with ``pass limit register 8 after reset
(limit 8), expected 0 (limit 16)``.

5. Sign-off and own checks
==========================

The changed top was signed off with ``signoff/tasu_top_eco1.toml`` in the
``make signoff`` of the release commit, and again with ``--release`` on the
same build. Its ``[frozen]`` check compared the changed layout with the
released top's DEF as make rebuilds it: ports, pins, pin order, outline,
base layers, placement and clock tree showed 0 changes, and its goals read
0 cells added, removed, moved and resized, and 5 nets rerouted (at most 5).

The ``make signoff`` run ended ``SIGNOFF PASS tasu_top_eco1: 30 passed``.
Its figures equal those of the released top's run in the same build, apart
from the synthesis cell count (11,021 against 11,078, from the patched
copy's synthesis) and the wire length (364,624 um against 364,562):

- setup at SS +31.4 ps and hold at FF +1.7 ps (``shd_rgba[2]`` into the
  return buffer's arrival register, as at release 1.0), in both modes;
- equivalence of the routed netlist with the patched synthesis (4,973
  registers and 551 outputs), and of the synthesis with the patched RTL
  (4,967 registers proved, and 6 counter bits of ``u_blend_issue`` on
  random runs only, as at the released top);
- routing 0 opens, shorts and violations; static drop 1.46% on VDD and
  1.36% on VSS; power 512.0 mW at TT;
- bench and gate-level runs 12 of 12 on the RTL, synthesis and routed
  netlists, coverage 99.75% of lines and 99.68% of branches, mutants 28 of
  30 and 19 of 20.

``make equiv-eco1`` proved the changed routed netlist equal to the patched
RTL in 8 s, and the same check on the released top's netlist against the
patched RTL ended ``NOT-EQUIVALENT at frag_pass_again in frame 364: RTL 0,
netlist 1`` (the planted fault ``equiv_released_netlist`` of the
configuration).

The own checks of the changed top with the unchanged slices
(``scripts/eco_checks.sh eco1``, five jobs, 21 minutes beside other runs)
ended ``31 passed, 0 failed``: scan flush through all 90 chains (47,133 scan
flops) and its runs on a moved SI and a tied enable; the resetlimit run on
both netlists; the four-state reset check on the patched RTL and the changed
netlist (pass limit register 0, a limit of 16) and on the released ones,
which fail; pin alignment (9,702 of 9,702) and cell mix (top hold cells
4.01%, SLVT 0.16%) with their planted faults; flat timing in func (setup
+11.1 ps at SS, hold +5.5 ps at FF, worst neighbour skew 19.6 ps over 11,675
pairs) and shift (hold +5.5 ps), with planted late-clock and unextracted-net
faults; the workload on the netlists and idle power (10.3% of load); and the
hand-off views of release 1.1 against the changed top and the slice at SS,
TT and FF, with the manifest naming release 1.1.

6. Layout picture
=================

The changed top's picture (``build/eco1/tasu_top.png``, reduced in
``images/top_eco1_routed.png``) shows the whole top as routed; the five
nets of the change lie in the west column near (40, 140) um and are too
small to see at that scale.
