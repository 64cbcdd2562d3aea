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

The last global route ended with no overflow at 6.9% of the tracks. The
first routes overflowed 6,936 tracks, which the extra rounds removed. The
tightest spot, at 119% of what the router can fill, lies over the ``kd0``
array of slice 5, where the wires into the ``kd`` channel cross the array,
and 0.3% of the die is over 100%.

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

The wider channel changed little and was taken back to 4.32 um. The last
route needed five passes and 19 s, and its own check found nothing. It laid
388,468 um of wire, 26% of it on M5 and none above M7.

The following table gives the top at the end of each stage. Setup is the
worst at SS and hold the worst at FF; the detail stage is timed at SS alone. Cell area counts the top's own cells,
without fill, taps and blocks.

==============  ========  ========  =======  ========  ===========  =========
Stage           WNS SS    TNS       Hold FF  Overflow  Router       Cell area
                (ps)      (ps)      (ps)               violations   (um2)
==============  ========  ========  =======  ========  ===========  =========
detail (ideal)  +48.8     0         (+25.5)                         3,007.2
cts             +1.5      0         +7.3                            3,169.9
groute          +1.7      0         +10.0    0                      3,323.7
droute          +4.0      0         +5.5               0            3,323.7
eco (final)     +4.0      0         +5.5               0            3,323.7
==============  ========  ========  =======  ========  ===========  =========

The ECO stage found no miss of setup, hold, slew, load or fanout on the
extracted wires, so it only placed 812,669 fillers and wrote
``final.odb``, ``final.def`` and ``final.v``.

GDS
===

The merge reads the kit's cells and the slice's GDS into one layout first,
since the slice's GDS holds its own copies of the kit's cells, which were
otherwise written a second time under new names (124 cells). The arrays
have no layout and stay empty cells (``GDS_ALLOW_EMPTY``). ``final.gds``
has 238 cells, 7 of them vias of the slice that are written under a second
name. The slice's GDS from the same script is the same layout as before
(KLayout's layout comparison).

The routed top (``images/top_routed.png``, reduced from the picture of
``make image-top``) is kept with this record.
