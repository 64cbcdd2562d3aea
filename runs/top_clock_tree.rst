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
(``build/slice/views``, written at 02:21).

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

The FF lead falls faster than the SS lead wherever the branch has wire
delay, because wire delay is the same at both corners. With BUFx4f heads and
drivers fed from the slice's clock net, the south arrays came to 78 ps at SS
and 50 ps at FF. The drivers are therefore BUFx10, which leaves both leads
over their aims from the slice's clock net, and delay cells in front of the
head (BUFx2, BUFx4f, BUFx8) take up what is over, as long as both leads stay
at their aims. The head moves one buffer up the tree where a lead is short.

The placement estimate put the arrays 20 to 25 ps too late against the
global routes and the extracted wires, so the first routed layout had leads
of 129 to 163 ps at SS. The global route stage now sets the delay cells in
front of each head again on the routes (``flow/tasu_top.array_retune.tcl``).
Each new cell is made legal at once and fixed, since legalization had moved
the first branch cells by up to 6 um and added 10 ps to the branch.

Results
=======

The following table gives the leads over all 16 branches as the stages
report them (``reports/*.arrays.rpt`` and ``*.hierarchy.rpt``).

===========================  ==============  ==============  ===========
Stage                        SS lead (ps)    FF lead (ps)    Delay cells
===========================  ==============  ==============  ===========
tree, placement estimate     116.1 - 139.2   61.4 - 64.8     1
global route, set again      110.1 - 114.5   61.7 - 64.9     26
detailed route, extracted    107.2 - 117.0   60.3 - 66.3     26
===========================  ==============  ==============  ===========

The following table gives the clock arrivals after detailed routing on
extracted wires. The slices' registers count their own tree from the views.

=================================  ================  ================
Figure                             SS                FF
=================================  ================  ================
top registers, mean                430.2 ps          253.2 ps
top registers, spread              -18.3 / +8.2 ps   -15.4 / +5.4 ps
slice clock pins                   195.8 - 202.7 ps  114.9 - 121.9 ps
slice registers                    439.8 - 449.2 ps  259.5 - 266.9 ps
slice registers against top        +10.4 to +18.9    +6.3 to +13.8
neighbouring slices, worst         8.6 ps            4.8 ps
slice 0 against the top            +15.7 ps          +11.7 ps
arrays                             325.5 - 335.6 ps  194.4 - 202.4 ps
=================================  ================  ================

The tree stage ended with setup met by 1.5 ps at SS and hold by 7.3 ps at
FF, with hold cells at 3.9% of the top's cell area. After global route they
are 6.9% (229 um2 of 3,323.7 um2).

Unchecked
=========

The neighbour skew above comes from the top's views of the slices, not from
flat timing. The stage's own clock report (``*.clock.rpt``) counts the slice
and array clock pins among the registers, so its mean and skew do not
describe the top; ``*.hierarchy.rpt`` does. The FF lead of the south branch
of slice 4 is 60.3 ps, with no margin.
