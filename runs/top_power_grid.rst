.. ===========================================================================
.. top_power_grid.rst : top power grid, array lead, fifth and sixth runs
.. ===========================================================================

==========================================================
The top's power grid, array clock lead and router ECO
==========================================================

The fourth whole run of the top (``top_route_first.rst``) left the static
drop open at 3.12% on VSS and 2.70% on VDD, against the top's share of
2.0%, with the worst points at the arrays. This record gives the cause, the
changed grid (commit ``f95a9eb``), the fifth whole run on that layout, the
array clock lead that the project's flow gate then found short at FF, the
fix of that lead and of one router marker (commit ``5cb729d``), and the
sixth whole run. The RTL is that of the frozen commit ``cdb920f``.

1. Cause
========

The sign-off's power check charges each array the 7.7 mW that the kit's
view gives at the clock rate, and its drop analysis adds the 3 mW per array
of the limits, so each array draws 10.7 mW (15 mA) on 281 um2. The 40
arrays stand in rows along the die's lower and upper edges and draw 427 of
the 440 mW of the analysis. In the fourth run the slices drew nothing there,
because the slice's last run was a partial one without a power figure.

Drop analyses of the power grid stage, with the arrays' 10.7 mW and 9.2 mW
for each slice and the same feed points (exploratory runs in OpenROAD, not
kept in the repository; the stock grid gave 21.8 mV on VSS there, against
the sign-off's 21.9 mV), split the drop as follows. With the first grid,
about 8 mV lay between the M7 straps and the array's M4 rails, in M5 straps
of 0.12 um at a 2 um pitch and M6 straps of 0.288 um at 5.4 um. With those
widened, most of what was left lay in M8 and M9 between the bumps and the
array rows: with M8, M9 and their vias taken as ideal, the drop fell from
14.2 mV to under 2 mV.

2. Change
=========

``flow/tasu_top.mk`` now gives the following straps. M8 and M9 keep their
width of 1.6 um, which the earlier runs had passed through the DRC deck,
and stand 1.2 um apart in place of 2.4 um, above the deck's 1.0 um for wide
metal. The M9 pitch of 5.6 um keeps each bump between two straps of its
rail.

=========  ===================  ===================
Straps     Fourth run           Now
=========  ===================  ===================
M5, array  0.12 um, 2 um        0.216 um, 1 um
M6, array  0.288 um, 5.4 um     0.544 um, 2.7 um
M8         1.6 um, 8 um         1.6 um, 5.6 um
M9         1.6 um, 8 um         1.6 um, 5.6 um
=========  ===================  ===================

The following table gives the exploratory analyses that chose them (worst
drop at an array, mV).

==================================================  =======  =======
Grid                                                VSS      VDD
==================================================  =======  =======
first grid, slices at 0 mW                          21.8     18.8
array M5 0.312/1 um, M6 0.8/2.7 um                  14.2
same, M8 and M9 2.0 um at 6 um                      9.1      9.0
array M5 0.216/1 um, M6 0.544/2.7 um, M8 and M9     9.4      9.4
2.0 um at 6 um
same, M8 and M9 1.5 um at 5 um                      8.2      10.0
same, M8 and M9 1.6 um at 5.6 um (taken)            9.5      10.1
==================================================  =======  =======

Each bump now has three M9 straps of its rail under its pad in place of
two, and the power grid stage writes 510 feed points a rail in place of
390. ``scripts/bump_sources.py --update`` copied them into
``signoff/tasu_top.toml``, and the layout checks now fail when the two
differ.

3. Layout
=========

The flow rebuilt the top from the power grid stage in 2.3 minutes. The
global route ended without overflow, with its tightest spot (120%) over the
array ``u_col1_1``, where the denser straps take M5 and M6 tracks, and 1.2%
of the die above 100%. The detailed route left no violation. A second build
from the same commit wrote the same ``final.def`` (same MD5).

======================================  ==========  ==========
Figure (flow)                           Fourth run  Now
======================================  ==========  ==========
setup slack at SS                       +38.6 ps    +9.6 ps
hold slack at FF                        +4.0 ps     +2.8 ps
cell area                               3,254.5     3,313.1
hold cells (``scripts/cell_mix.tcl``)   3.92%       5.64%
======================================  ==========  ==========

The worst setup path stays inside the top, from the return buffer's head to
the pass controller's buffer state, 16 cells long; the layout change moved
cells and clock branches, and the repair at global route left less slack
than before. The tree stage added more hold cells, and the share stays
under 7%.

A trial ECO stage that repaired hold on the routed top to 5 ps whenever its
hold slack at FF was under 5 ps inserted 1,764 hold buffers for six
endpoints and took the flow's hold-cell figure to 8.6%. It was not kept.

4. Fifth sign-off run
=====================

The slice's third whole run, on the tree of commit ``be8faf8``, ended
``SIGNOFF PASS tasu_slice: 26 passed`` in 15 minutes, with the slice's own
drop at 0.44%. The top's fifth whole run, on the layout of ``f95a9eb``,
ended ``SIGNOFF PASS tasu_top: 29 passed`` in 17 minutes.

::

   PASS  ir     drop/VDD: 1.4629 % (at most 2), 10.2 mV at u_kd1_0.u_macro
                drop/VSS: 1.355 % (at most 2), 9.49 mV at u_col1_3.u_macro
   PASS  slack  hold/func/FF: 0.001512 ns (at least 0), shd_rgba[0] to
                u_return_buffer.arrival[0]

The project's flow gate, with a new line for the array branches, then read
the stage's clock report of the same layout and found the north arrays of
slice 0 clocked 58.5 ps ahead of the slice's registers at FF, against the
specification's 60 ps. The global route stage had set that branch to 60.9
ps on the global routes, and the repairs after it and the extracted wires
took 2.4 ps. The sign-off command does not measure this lead.

5. Array lead and router marker
===============================

The global route stage now sets every array branch ``ARRAY_CLOCK_ROUTE_MARGIN``
(4 ps) beyond the aims of 110 ps at SS and 60 ps at FF. On the new layout
the branches lead by 114.1 ps or more at SS and 64.4 ps or more at FF
(slice 2 south), from the ECO stage's clock report.

The changed delay cells moved the placement near the arrays slightly, and
the detailed route left one marker that its ten rounds did not clear.

::

   violation type: Cut Spacing
        srcs: net:net4521
        bbox = (460.7040, 190.0480) - (460.7280, 190.0800) on Layer V5
   [WARNING DRT-9910] 1 violations are left after 10 rounds; this layout does not close.

The net drives ``wdata_in[46]`` of ``u_kd1_7`` from the west of ``u_kd0_7``.
It crosses ``u_kd0_7`` on M6 between the array's M6 straps, where the pins of
both arrays in the channel between them draw most of the M6 tracks, and it
jogged between two adjacent M6 tracks with two V5 cuts 64 nm apart. Routing
that one net again gave the same jog. The ECO stage now takes the wires of
every net within 1 um of each marker (74 nets here) and routes them again
around the rest, for up to three rounds. One round left no marker. The slice
had none, and its layout came out the same (same MD5 of ``final.def`` and
``final.gds``).

The following table gives the top at the end of each stage of the new layout
(setup at SS, hold at FF; cell area without fill, taps and blocks).

==============  ========  =======  ===========  =========
Stage           WNS SS    Hold FF  Router       Cell area
                (ps)      (ps)     violations   (um2)
==============  ========  =======  ===========  =========
detail (ideal)  +63.3                           3,003.0
cts             +2.9      +7.5                  3,250.2
groute          +5.6      +5.2                  3,312.2
droute          +7.9      +2.6     1            3,312.2
eco (final)     +9.0      +2.6     0            3,312.2
==============  ========  =======  ===========  =========

The global route ended without overflow, its tightest spot at 120% over
``u_col1_1`` and 1.2% of the die above 100%.

6. Sixth sign-off run
=====================

On the new layout, built from a clean build folder on commit ``5cb729d``,
the slice's fourth whole run ended ``SIGNOFF PASS tasu_slice: 26 passed``
(same figures as its third run) and the top's sixth whole run ended
``SIGNOFF PASS tasu_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record`` in 15 minutes.

::

   PASS  ir       drop/VDD: 1.4629 % (at most 2), 10.2 mV at u_kd1_0.u_macro
                  drop/VSS: 1.355 % (at most 2), 9.49 mV at u_col1_3.u_macro
   PASS  slack    setup/func/SS: 0.008776 ns (at least 0), u_slice7/kd1_waddr[2]
                  to u_kd1_7.u_macro/waddr_in[2]
                  hold/func/FF: 0.00192 ns (at least 0), shd_rgba[0] to
                  u_return_buffer.arrival[0]
   PASS  routing  rules: 0 violations
   PASS  levels   tasu_slice: build/signoff/tasu_slice/report.json says PASS
   PASS  mutants  all: 93.333 % (at least 85), 28 of 30 caught
                  control: 95 % (at least 70), 19 of 20 caught

The following table gives the two whole runs of the top.

==========================  ==============  ==============
Figure (sign-off)           Fifth run       Sixth run
==========================  ==============  ==============
setup slack at SS           +14.8 ps        +8.8 ps
hold slack at FF            +1.5 ps         +1.9 ps
static IR drop VDD / VSS    1.46% / 1.36%   1.46% / 1.36%
power at TT                 510.9 mW        510.9 mW
cell area                   3,382.0 um2     3,381.1 um2
wire length                 398,510 um      398,493 um
==========================  ==============  ==============

The worst setup path is now the write address of ``u_kd1_7`` from slice 7,
which the sign-off times against the array's typical-only view. Hold at FF
stays thinnest on the shading-return input into the return buffer's
arrival register, a port path with 1.9 ps left. In the sixth run the port
registers' skew was 11.1 ps at FF (limit 35.7 ps) and the worst clock slew
26.3 ps at TT. The DRC deck ran on 223 of
the die's 1,113 windows of 10 um. Mutants 7, 20 and 106 of the top and 95
and 101 of the slice survived, as in earlier runs.

7. Own checks
=============

``scripts/layout_checks.sh`` on the same layouts ended ``30 passed, 0
failed``. The figures follow.

=====================================  =============================
Check                                  Result
=====================================  =============================
hold cells, slice / top / all          4.71% / 5.64% / 4.79%
SLVT cells, slice / top / all          0.05% / 1.75% / 0.19%
flat timing ``func``, setup SS          +9.3 ps
flat timing ``func``, hold FF           +4.3 ps
flat timing ``shift``, hold FF          +4.3 ps
worst neighbour skew                   18.8 ps over 11,675 pairs
array lead at FF (flow gate)           64.4 ps
router violations (flow gate)          0 at both levels
idle to load standard-cell power       8.169 / 87.677 mW = 9.3%
=====================================  =============================

The flat timing counts the port budgets from the mean clock arrival of all
registers, the slices' included, so it reports port paths without judging
them. Its worst port path for hold at FF (``shd_rgba`` into the return
buffer) read -1.4 ps there, against +1.9 ps in the sign-off, which counts
the budgets from the top's own clock arrival.

The layout picture is ``images/top_routed.png`` (reduced from the picture of
``make image-top``).
