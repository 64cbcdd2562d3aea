.. ===========================================================================
.. top_route_first.rst : first route, GDS and sign-off of the top
.. ===========================================================================

========================================
First route, GDS and sign-off of the top
========================================

The top was taken from the clock tree through global route, detailed route
on M2 to M7, fill and the GDS merge, on the views and GDS of the routed
slice, and then through the whole sign-off command. The RTL was that of
commit ``7afb9ad``. The clock tree is described in ``top_clock_tree.rst``.

Global route
============

With one BUFx16f on each write mask net, the global route put the wire from
the buffer to the 32 array pins on 13 um of M2 and 30 um of M3 up the
channel, and 32 pins of 5 fF each hang at its end. The stage ended at
-34.0 ps, TNS -1,077 ps, all on mask pins:

::

   722.8   u_slice3/kd0_wmask[1] (tasu_slice)
    40.6   mask_buffer26/Y (BUFx16f_ASAP7_75t_R), 32 loads, 167.1 fF
   248.5   wire to u_kd0_3.u_macro/wmask_in[63], slew 565.2 ps
   -34.0   slack (VIOLATED)

The floorplan script now gives each group of eight mask pins, taken in
order up the column, a BUFx16f of its own (``MASK_FANOUT``, 192 buffers in
all). The same stage then ended at +5.8 ps with no failing endpoint.

The last global route ended with no overflow at 6.8% of the tracks. The
first routes overflowed 6,708 tracks, which the extra rounds removed. The
tightest spot, at 116% of what the router can fill, lies over the ``kd0``
array of slice 7, where the wires into the ``kd`` channel cross the array,
and 0.1% of the die is over 100%.

Detailed route
==============

The first detailed route left 8,216 violations after six passes, and the
extraction then refused the layout (RCX-0577, 1,007 faults). They were all
at pins of blocks: 5,600 at the arrays' pin columns and 2,400 at the slices'
upper and lower edges. At the slice edges the rows in the gaps reached the
blocks, and the vias from their rails up to the M7 straps stood in the way
of the wires into the slices' M5 pins. Rows now stop 1.08 um short of the
blocks' upper and lower edges (``BLOCK_HALO_Y``), which cleared the slice
edges.

At the arrays, the kit's abstract puts the signal pins at the very edge
(24 nm wide) and the array's own M4 supply rails 24 nm behind them. Where
the router reached a pin from a via over the array, its M4 came near or onto
the rails. Whether it did depended on where the pin column stood against the
M3 and M5 tracks, which varied from array to array, as the following table
of the array x position shows. The arrays are now placed with the pin column
half a pitch from an M5 track and 15 nm east of an M3 track.

===========================================  ==========
Placement of the arrays                      Violations
===========================================  ==========
on the site grid, as placed                  5,744
pin column on an M5 track                    14,971
half an M5 pitch outside                     1,836
same, with 6.48 um channels                  1,688
same, 15 nm east of an M3 track              0
===========================================  ==========

With the pin column half a pitch outside an M5 track, the 14 arrays whose
pin centres stood 15 nm east of an M3 track had no violation, and those with
the centre 3 nm east of a track (R0) or 9 nm west of one (MY) had up to 190
each.

The wider channel changed little and was taken back to 4.32 um. In the last
layout the router finished in 15 s, and its own check found
nothing. It laid 383,337 um of wire, 27% of it on M5 and none above M7.

Sign-off
========

The first whole sign-off run took 32 minutes and failed six checks.

::

   FAIL  equiv       4973 of 4973 registers' next states differ (scan)
   FAIL  rtl         4973 of 4973 registers' next states differ (scan)
   FAIL  electrical  slew/func/SS: 37 pins over; worst
                     u_pass_control.issue_cov[14]$_SDFF_PP0_/SE 0.3248 ns (at most 0.32)
   FAIL  ir          drop/VDD: 2.6953 % (at most 2), drop/VSS: 3.1217 % (at most 2)
   FAIL  drc         rule/V6.S.1-2-3: 46657 of 'Min. spacing between V6 : 45nm'
   FAIL  levels      tasu_slice: build/signoff/tasu_slice_decks/report.json says PARTIAL

The proofs and the DRC deck had plain causes. As at the slice, the
configuration now names the scan ports and holds ``scan_en`` at 0 in an
``[[inserted]]`` entry. The V6 markers lay in the stacks from the M2 rails to
the M7 straps, whose V6 cuts pdngen set 34 nm apart; that connection now has
the cut pitch of 78 nm that the grid's other M6 to M7 connections have.

The slew misses were on the scan enable. Case analysis holds it in both
modes, so the flow's timer gives its nets no slew and only the repair stage,
with ``-case_ports``, buffers them. The global route stage's own repair then
sized the driver of 36 scan flops down from BUFx3 to BUFx2. The electrical
repair now keeps 10% of each slew limit in hand (``SLEW_MARGIN``) and runs
again on the global routes, before the stage's own repairs, and the scan
enable's buffers are then kept from those. The first version of this
re-run took the buffer off the input ``frag_last`` (the second run's only
electrical miss: ``port_buffers``), so the ports' buffers and nets are now
kept from it too. A version that only kept the scan enable's buffers met
setup only after the ECO stage's routed repair, with 1.8 points more hold
cells, and was dropped.

The second run, on the layout with the first version of the repair on the
global routes, took 30 minutes and passed the proofs and the DRC deck; it
failed ``ir``, ``levels`` and ``port_buffers`` of ``electrical``. The third
run, after the ports were kept, took 36 minutes and ended ``SIGNOFF OPEN``
with ``ir`` and ``levels`` open.

The project's own cell mix check then found the top's hold cells over the
limit of 7%. Of its 3,748 hold cells, about 1,630 came from the tree stage
and the rest from the global route stage, which saw slice 7 18 ps early
against the top's registers, where the extracted layout puts it 2 ps early.
Its hold cells on the drain chain into the east column (615) left 70 ps of
hold slack at FF there:

::

   top hold buffer area   7.41 % of 3446 um2   under 7.0 %   MISS
     3748 hold cells, 255.2 um2

   u_slice7/drn_out_word[5] -> u_east.drn_rgba[5]$_DFF_P_, fast corner
    35.3   hold12636 (HB2xp67), hold13918 (HB1xp67)
    70.4   slack (MET)

A hold margin of 2 ps in place of 5 left 7.11%. The global route stage now
leaves hold to the repair on extracted wires (``GROUTE_HOLD_REPAIR``), which
the ECO stage runs when hold misses. The extracted layout met hold by 4.0 ps
at FF with the tree stage's hold cells alone, so the ECO stage repaired
nothing.

===============================  ==========  ==========  ==========  ==========
Hold repair                      WNS SS      Hold FF     Hold cells  Hold cell
                                 (ps)        (ps)                    share
===============================  ==========  ==========  ==========  ==========
tree and global route, 5 ps      +38.9       +6.6        3,748       7.41%
tree and global route, 2 ps      +3.7        +8.4        3,529       7.11%
tree only, 5 ps                  +38.6       +4.0        1,633       3.92%
===============================  ==========  ==========  ==========  ==========

The fourth run, on the last layout, took 30 minutes and ended ``SIGNOFF
OPEN``: 27 checks passed, and ``ir`` and ``levels`` are open with a row each
in ``signoff/pending``.

::

   OPEN  ir      drop/VDD: 2.6949 % (at most 2), 18.9 mV at u_kd1_5.u_macro
                 drop/VSS: 3.1229 % (at most 2), 21.9 mV at u_col1_3.u_macro
   OPEN  levels  tasu_slice: build/signoff/tasu_slice_decks/report.json says PARTIAL

The drop is worst at the arrays. Each draws 7.7 mW in the power analysis
(the internal power of the kit's view at the clock rate) and the 3 mW that
the limits add, through M5 straps of 0.12 um at a 2 um pitch over it. The
top's cells stay under 11.4 mV (1.6%) on VDD, and under 5.5 mV within 5 um
of a feed point. The slice's whole run that passed (02:39) was on a GDS
written before the merge stopped writing time stamps; on its current GDS
only drc and lvs ran.

The following table gives the last layout as the flow and the fourth
sign-off run measure it.

===============================  ==============  ==============
Figure                           Flow            Sign-off
===============================  ==============  ==============
setup slack at SS                +38.6 ps        +37.9 ps
setup slack at FF                +178.3 ps       +177.4 ps
hold slack at SS                 +17.1 ps        +14.7 ps
hold slack at FF                 +4.0 ps         +2.9 ps
register skew                                    17.0 ps
port register skew                               5.6 ps
clock latency                                    427 ps
clock slew at TT                                 26.9 ps
cell area                        3,254.5 um2     3,323.4 um2
hold cells                       3.9%
router violations                0               0
DRC markers judged                               0
static IR drop                                   3.12%
power                                            440 mW
===============================  ==============  ==============

The DRC deck ran on 223 of the die's 1,113 windows of 10 um, so most of the
die was not checked by it. Sign-off times the slices by their views, not
flat, and judges the top's own registers only in its clock figures. The
project's flat timing (``scripts/flat_timing.tcl``) passed on the same
netlists and wires: in mode ``func`` setup +13.4 ps at SS, inside the FMA of
slice 7, hold +5.8 ps at FF, between two of the top's registers, and a worst
neighbour skew of 14.2 ps; in mode ``shift`` hold +5.8 ps at FF.

The following table gives the top at the end of each stage in the last
layout. Setup is the worst at SS and hold the worst at FF; the detail stage
is timed at SS alone. Cell area counts the top's own cells, without fill,
taps and blocks.

==============  ========  ========  =======  ========  ===========  =========
Stage           WNS SS    TNS       Hold FF  Overflow  Router       Cell area
                (ps)      (ps)      (ps)               violations   (um2)
==============  ========  ========  =======  ========  ===========  =========
detail (ideal)  +63.8     0         (+25.4)                         3,003.0
cts             -0.3      -1.3      +7.3                            3,190.5
groute          +27.6     0         +0.3     0                      3,254.5
droute          +38.6     0         +4.0               0            3,254.5
eco (final)     +38.6     0         +4.0               0            3,254.5
==============  ========  ========  =======  ========  ===========  =========

The ECO stage found no miss of setup, hold, slew, load or fanout on the
extracted wires, so it only placed 815,019 fillers and wrote ``final.odb``,
``final.def`` and ``final.v``. With the scan enable timed without its case
analysis, its worst slew at SS is 238 ps.

GDS
===

The merge reads the kit's cells and the slice's GDS into one layout first,
since the slice's GDS holds its own copies of the kit's cells, which were
otherwise written a second time under new names (124 cells). The arrays
have no layout and stay empty cells (``GDS_ALLOW_EMPTY``). ``final.gds``
has 257 cells, 7 of them vias of the slice that are written under a second
name. The slice's GDS from the same script is the same layout as before
(KLayout's layout comparison).

The routed top (``images/top_routed.png``, reduced from the picture of
``make image-top``) is kept with this record.
