.. ===========================================================================
.. array_timing_closure.rst : array corners, frozen outline and the runs
.. ===========================================================================

===================================================
Array timing at the kit's corner ratios, and spares
===================================================

Both levels were first signed off on the layouts of commit ``5cb729d``
(``top_power_grid.rst``). Those runs timed the arrays at SS and FF by their
typical view with 10% on its delay arcs. This record gives the cause, the
scaled array views, the re-derived array clock leads and slice budgets, the
other changes that went into the same rebuild (frozen outline, port
buffers, spare cells, qualified RTL checks) and the runs that decided them.

1. Cause
========

The kit's cells move much further between corners than 10%. Over every
point of their delay tables, ``BUFx2_ASAP7_75t_R`` and
``DFFHQNx1_ASAP7_75t_R`` (RVT) are 1.242 to 1.600 times slower at SS than at
TT and 0.670 to 0.770 times as fast at FF (``flow/array_views.py``). The
derate also left the array's setup and hold checks at 50 ps. The top of
``5cb729d`` was timed again in the layout tool with views scaled by 1.600
at SS (delays and checks) and 0.670 at FF (delays), the constraints
unchanged. The following table gives the array paths (ps).

=======================================  =============  ===============
Path                                     Sixth run      Scaled views
=======================================  =============  ===============
Address and write setup at SS            +8.8           -21.0
(``u_kd1_7`` write address)
Read data setup at SS                    +317.4         +171.8
Read data hold at FF                     +140.6         +74.5
Hold into the arrays at FF               +65.4          +65.7
=======================================  =============  ===============

The clock tree gave the arrays a lead of 114 to 132 ps at SS over their
slice's registers, where 64 to 75 ps at FF were asked for, since the lead
scales about 1.9 times from FF to SS. The write side had no room for the
larger setup time, while the read side had far more than it needed.

2. Changes
==========

- Array views at SS and FF scaled from the typical view
  (``flow/array_views.py``, specification section 5): delays, transitions
  and checks by 1.600 at SS, delays and transitions by 0.670 at FF with the
  typical checks. The flow, the sign-off (``[[macro]] lib``), the flat
  timing check and the power check read them. The 10% derate on the arrays
  stays.
- Array clock leads of at least 30 ps at FF, from hold into the arrays, and
  40 to 90 ps at SS, from hold at SS and the slice's write budget
  (specification section 7). The flow aims at 30 and 40 ps plus the route
  margin, and the flow gate checks all three bounds.
- The slice's array port budgets from these figures (section 11.4): read
  data 300 ps inside (534 before), address and write 440 ps (504).
- The slice's core (51.084 x 127.710 um) and the top's die (523.854 x
  209.52 um) are frozen settings of the floorplan, no longer derived from
  the synthesized area.
- The port buffers are kept from the repairs (``flow/repair.tcl``): a
  sign-off timing run of the first rebuild failed ``electrical:port_buffers``
  on ``frag_valid``, whose buffer the setup repair had removed.
- Spare cells at both levels (``flow/spares.tcl``): 520 cells (47.2 um2,
  1.15%) in the slice and 390 (35.4 um2, 1.33%) in the top, in clusters on a
  grid, inputs tied low, outputs open.
- The RTL's assertions open only after the reset has acted (no change to
  the netlists, which synthesis gave byte for byte the same).

3. Runs
=======

The first rebuild (commit ``b4c6db1``, leads bounded at 70 ps at SS)
closed the slice at +9.3 ps and the top at +7.2 ps in the flow, with the
array paths far from binding, but the north branches came to 84.6 ps at SS
for 33.8 ps at FF, over the bound. The slice's write budget of 274 ps
outside holds 90 ps of lead with 80 ps of setup and 100 ps of top wire, so
the bound went to 90 ps (commit ``6bde559``). A timing run of the sign-off
on that top passed slack (+15.1 ps setup, +1.6 ps hold) and failed the port
buffer of ``frag_valid``.

The second rebuild carried all changes of section 2. Whole sign-off runs
on it ended ``SIGNOFF PASS tasu_slice: 27 passed`` and ``SIGNOFF PASS
tasu_top: 29 passed``. The following table gives their figures and those of
the project's own checks against the last runs on ``5cb729d`` (ps where no
unit is given).

========================================  ======================  ======================
Figure                                    ``5cb729d``             Now
========================================  ======================  ======================
Slice setup at SS, hold at FF             +16.6, +7.4             +15.0, +7.3
Top setup at SS, hold at FF               +8.8, +1.9              +31.4, +1.7
Array address and write setup at SS       +8.8 (typical view)     +80.6
Array read data setup at SS               +317.4 (typical view)   +95.3
Hold into the arrays at FF                +65.4                   +20.9
Array read data hold at FF                +140.6                  +106.0
Array clock lead at FF                    64.4 to 75.5            34.8 to 40.0
Array clock lead at SS                    114.1 to 132.3          63.9 to 71.7
Slice array budgets, read and write       534, 504                300, 440
Flat timing, func setup and hold          +9.3, +4.3              +11.1, +5.5
Skew between neighbours                   18.8                    19.6
Static drop of the top, VDD and VSS       1.46%, 1.36%            1.46%, 1.36%
Power, slice and top at TT                8.84, 510.9 mW          9.28, 512.0 mW
Utilization, slice and top                71.9%, 65.8%            74.6%, 65.6%
Hold cells, all                           4.79%                   4.44%
========================================  ======================  ======================

At SS the slice's worst path runs inside the blend lane (a multiplier's
magnitude stage into ``out_color``), and its array read inputs now come next
at +18.8 ps against the budget of 300 ps. The top's worst setup path runs
from the blend issue's mask into the return buffer's head, and its worst
array path is the write mask of ``u_kd0_7`` at +80.6 ps.

4. Hold at the shading return
=============================

The top's worst hold path at FF stays the one from ``shd_rgba`` into the
return buffer's arrival register. Its input delay counts from the mean
clock arrival at the port registers, while the arrival registers are
clocked up to 32 ps later, so the path from the port needs about 47 ps (32
ps, 8 ps of uncertainty and 7 ps of hold time). A port buffer and one hold
cell give it, and the hold repair's 5 ps margin leaves about 2 ps after
extraction.

5. Not checked
==============

The array views are estimates from two kit cells, not a characterized
memory. The sign-off's DRC deck ran on a sample of windows at each level,
and ASAP7 has no LVS deck.
