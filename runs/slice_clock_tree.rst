.. ===========================================================================
.. slice_clock_tree.rst : clock tree and hold repair of the slice
.. ===========================================================================

=====================================
Clock tree and hold repair of slice
=====================================

The slice has 5,270 registers. All but 39 of them sit behind the 45 leaf
clock gates (ICGx1), which drive 9 to 558 registers each. The tree was built
from the detailed placement with a BUFx12 root, BUFx12 to BUFx4f buffers,
clock wires estimated as M5 and a skew bound of 20 ps. It has 421 buffers
on seven levels and balances the gated branches with the ungated registers.
The constraints were then read again, so that the port delays count from the
mean arrival on the built tree, and hold was repaired at SS and FF together.

Cause
=====

After the tree, 1,628 endpoints missed hold at FF and 1,198 at SS, nearly
all of them at input ports. Each port delay counts from a reference
register, whose clock takes the early 5% derate, while the capturing
register takes the late one, with no common-path credit between them. On a
latency of 268 ps at SS that alone is 27 ps, and the 8 ps uncertainty and
the hold time come on top. The chain inputs reach their hop registers
through the port buffer alone, as in this path at SS:

::

   247.0   clock network delay of the reference register (early)
     1.8   frag_in_word[550] (in)
    25.2   input1751/Y (BUFx2_ASAP7_75t_R)
   288.1   u_frag_stage.out_data[550]$_DFF_P_/CLK (late)
    10.2   library hold time
   -32.2   slack (VIOLATED)

The failing endpoints were 558 fragment, 281 shaded, 152 drain and 221 tag
chain inputs, 376 array read data bits, five scan inputs and the reset.

Fix
===

A first repair with buffers alone (BUFx2 and BUFx4) closed hold with 3,780
cells, 6.5% of the cell area, close to the limit of 7%. The kit's delay
cells (HB1xp67 to HB4xp67, RVT) are barred with the other thin cells, but
give the same delay in about half the area. They are now freed for the hold
repair alone, and barred again before the setup repair that follows it.

Results
=======

The following table gives the two repairs on the same tree, with hold cells
counted as the buffers named by the hold repair and every delay cell.

==========================  =====  ==========  ==========  =========  =========  ===========
Run                         Hold   Hold area   Share of    WNS SS     Hold FF    Cell area
                            cells  (um2)       cell area   (ps)       (ps)       (um2)
==========================  =====  ==========  ==========  =========  =========  ===========
tree only                   0      0           0           +3.1       -28.1      4,489.5
buffers alone               3,780  311.1       6.5%        +1.7       +6.2       4,787.3
delay cells, ``8_cts``      2,158  168.1       3.6%        +13.7      +6.5       4,624.5
==========================  =====  ==========  ==========  =========  =========  ===========

The registers lie within -3.9 and +4.5 ps of the mean arrival of 267.8 ps at
SS and within -3.4 and +4.5 ps of 156.0 ps at FF, on placement estimates.
The run with buffers alone was made in a session outside the Makefile, on
the same tree, and was not carried further. Nearly all hold cells serve
the ports, whose minimum delays are 0 in the port budgets.
