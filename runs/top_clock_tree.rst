.. ===========================================================================
.. top_clock_tree.rst : clock tree of the top and the array clocks
.. ===========================================================================

====================================
Clock tree of the top and the arrays
====================================

The top has 4,973 registers of its own, 15 leaf clock gates, eight slices
and 40 arrays. The tree was built from the detailed placement with a BUFx12
root, BUFx12 to BUFx4f buffers, clock wires estimated as M5 and a skew bound
of 20 ps, as for the slice. Each slice's clock pin is a sink whose insertion
delay the tree builder takes from the clock tree paths of the slice's timing
view, so the top's registers are balanced against the slices' registers and
not against their clock pins. The slice views were those of the routed slice
(``build/slice/views``, written at 02:41).

The arrays' clock pins are taken off the clock before the tree
(``flow/tasu_top.array_detach.tcl``). Left on, the tree builder puts them on
one macro tree with the slice pins. After the tree, each group of arrays
(north and south of a slice) gets a branch of its own
(``flow/tasu_top.array_clocks.tcl``): a head buffer beside the slice's clock
pin and a BUFx10 driver at each array. The arrays must be clocked at least
110 ps (SS) and 60 ps (FF) ahead of the registers of their slice, which is
measured as the arrival at the slice's clock pin plus the slice's own tree
from its view at the slew on that pin.

Cause
=====

The lead cannot simply be large. The slice's outputs into the arrays
(addresses, data and masks) come from its registers about 400 ps after their
clock, and every picosecond of lead is taken from these paths. With the
arrays on ideal clocks such a path had 122 ps of slack. With the branch fed
one buffer higher up the tree, the lead came to 134 to 150 ps at SS and the
tree stage ended with setup at -43.6 ps:

::

   215.9   clock network delay (propagated) at u_slice1/clk
   659.6   u_slice1/kd1_waddr[1] (tasu_slice)
   121.6   two buffers and wire to u_kd1_1.u_macro/waddr_in[1]
   997.1   data arrival time
   292.0   clock network delay at u_kd1_1.u_macro/wclk
   -21.0   clock uncertainty
    18.5   clock reconvergence pessimism
   -50.0   library setup time
   953.5   data required time
   -43.6   slack (VIOLATED)

Wire delay in a branch costs the FF lead as much as the SS lead, while the
delay of a cell costs the FF lead only about 0.56 of what it costs at SS.
The less wire delay a branch has, the more SS lead it can give up for a
given FF lead. With BUFx4f heads and
drivers fed from the slice's clock net, the south arrays came to 78 ps at SS
and 50 ps at FF. The drivers are therefore BUFx10, which leaves both leads
over their aims from the slice's clock net, and delay cells in front of the
head (BUFx2, BUFx4f, BUFx8) take up what is over, as long as both leads stay
at their aims. The head moves one buffer up the tree where a lead is short.

The placement estimate put the arrays 20 to 25 ps too late against the
global routes and the extracted wires, so the first routed layout had leads
of 129 to 163 ps at SS. The global route stage now sets the delay cells in
front of each head again on the routes (``flow/tasu_top.groute.tcl``).
Each new cell is made legal at once and fixed, since legalization had moved
the first branch cells by up to 6 um and added 10 ps to the branch.

Results
=======

The following table gives the leads over all 16 branches as the stages
report them (``reports/*.arrays.rpt`` and ``*.hierarchy.rpt``) in the last
layout.

===========================  ==============  ==============  ===========
Stage                        SS lead (ps)    FF lead (ps)    Delay cells
===========================  ==============  ==============  ===========
tree, placement estimate     116.1 - 138.0   61.4 - 64.5     1
global route, set again      109.2 - 113.4   61.4 - 64.3     26
detailed route, extracted    107.2 - 116.5   60.2 - 66.1     26
===========================  ==============  ==============  ===========

The following table gives the clock arrivals after detailed routing on
extracted wires. The slices' registers count their own tree from the views.

=================================  ================  ================
Figure                             SS                FF
=================================  ================  ================
top registers, mean                429.0 ps          248.2 ps
top registers, spread              -10.2 / +5.6 ps   -7.6 / +3.6 ps
slice clock pins                   179.8 - 194.5 ps  102.7 - 112.5 ps
slice registers                    424.0 - 439.7 ps  246.7 - 257.2 ps
slice registers against top        -5.0 to +10.7     -1.4 to +9.0
neighbouring slices, worst         10.6 ps           5.3 ps
slice 0 against the top            +8.8 ps           +7.3 ps
arrays                             310.1 - 325.9 ps  181.9 - 192.6 ps
=================================  ================  ================

The tree stage ended with setup missed by 0.3 ps at SS (TNS -1.3 ps), which
the global route stage closed, and with hold met by 7.3 ps at FF. Its hold
cells, 4.0% of the top's cell area, are the only ones in the last layout
(``top_route_first.rst`` gives why the global route stage adds none).

Flat timing
===========

The project's flat timing (``scripts/flat_timing.tcl func``, on both routed
netlists and their extracted wires) found 11,675 register pairs across the
slice edges and the top, none beyond the plan of 40 ps:

::

   skew top u_slice0 (1595)         ss -13 ff -9 ps
   skew u_slice1 u_slice2 (1396)    ss +14 ff -5 ps
   skew top u_slice1 (2)            ss -14 ff -6 ps
   worst neighbour skew             14.2 ps   (limit 120, plan 40)

Unchecked
=========

The stage's own clock report (``*.clock.rpt``) counts the slice and array
clock pins among the registers, so its mean and skew do not describe the
top; ``*.hierarchy.rpt`` does. The smallest FF lead is 60.2 ps, with no
margin to the aim.
