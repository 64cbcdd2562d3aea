.. ===========================================================================
.. grade_1500_trial.rst : first layouts of the 1.50 GHz grade
.. ===========================================================================

====================================
First layouts of the 1.50 GHz grade
====================================

Both levels of the grade were synthesized, placed and routed at 666 ps with
the full constraints of the grade (specification, section 14), from the
patched copy of the sources, with the scripts as committed in
``3c02073``. Each flow run of a level takes 4 to 5 minutes at 6 to 8
threads, so the trial went through routing at once and every figure below is
from the flow's own reports (``build/LEVEL_1500/reports``), at SS in
``func`` unless stated.

Slice
=====

Synthesis at 666 ps gave 28,504 cells (28,503 at the floorplan), against the
release's 26,263 at 714 ps. At placement with ideal clocks the worst paths
are the blend lanes' multipliers into ``out_color``, as the plan expected:

::

   Startpoint: u_blend.g_two_lanes.u_odd_lane.g_channels[2].u_fma.stage_magnitude[3]$_DFF_P_
   Endpoint: u_blend.g_two_lanes.u_odd_lane.out_color[41]$_DFF_P_
                               -109.6   slack (VIOLATED)

The placement's repair sized these stages and swapped 5 cells to SLVT, and
the worst path after routing is the same stage at +5.1 ps:

::

   Startpoint: u_blend.g_two_lanes.u_even_lane.g_channels[1].u_fma.stage_magnitude[4]$_DFF_P_
   Endpoint: u_blend.g_two_lanes.u_even_lane.out_color[25]$_DFF_P_
                                 5.1   slack (MET)

The peel's compare and select loop and the array ports are not among the
first 20 paths. The slice needed no change beyond the grade's constraints:
no RTL patch, no Vt setting and no change of placement. Global routing ended
with no overflow, the tightest spot at 112% beside the north-west corner
(16.0, 126.5 um), and detailed routing with no violation.

Top
===

At placement the worst paths are the scan and drain outputs, the blend
issue's credit balance and the reset branch to the east column, all repaired
by sizing before the clock tree:

::

   Startpoint: u_east.drn_rgba[30]$_DFF_P_
   Endpoint: scan_out[89] (output port clocked by core_clk)
                                -52.0   slack (VIOLATED)
   Startpoint: u_blend_issue.balance_change[0]$_SDFF_PP0_
   Endpoint: u_blend_issue.balance[15]$_SDFF_PP0_
                                -48.3   slack (VIOLATED)

Array clock lead
----------------

With the release's branch settings and the grade's bounds, the first routed
top met the fast lead (43.4 ps and more) but led the arrays by 87.6 to
97.0 ps at SS, over the window's 85 ps. The branch's LVT delay cells change
less from FF to SS than the slice's own tree, so each cell that the fast
bound allows leaves the slow lead about twice the fast one, and the last
cell is a step of 15 to 20 ps at FF. The grade now takes RVT delay cells
(``ARRAY_CLOCK_DELAYS``), and where the slow lead is still over the bound the
branch head takes the size of ``ARRAY_CLOCK_HEADS`` that leaves the largest
least margin to the three bounds (``trim_branch`` in
``flow/tasu_top.clock_arrival.tcl``, active only with
``ARRAY_CLOCK_LEAD_MAX``).

Setup margin
------------

With the trimmed branches the routed top missed setup by 5.3 ps on the sweep
map's final flag and the tag credit count, and the routed repair then added
1,157 hold buffers (hold cells 7.8% of cell area, over the 7% limit). Setup
is now repaired with 10 ps in hand at the grade (``SETUP_MARGIN``), and the
routed top met setup without the routed repair. Its worst path is the
``shd_*`` input into the return buffer's arrival register, the path that the
plan named, at +11.9 ps:

::

   Startpoint: shd_quad[2] (input port clocked by core_clk)
   Endpoint: u_return_buffer.arrival[274]$_DFF_P_
                                11.9   slack (MET)

Global routing ended with no overflow at either run, the tightest spot at
116% of capacity (86.6, 190.4 um).

Results
=======

The flow's figures of each run are given in the following table (leads at
SS and FF from ``11_eco.hierarchy.rpt``).

=====  ==============================  =======  ======  =====  ==============  =========
Level  Run                             Setup    Hold    Hold   Lead at SS      Lead at
                                       (ps)     FF      cells  (ps)            FF (ps)
=====  ==============================  =======  ======  =====  ==============  =========
slice  grade constraints               +5.1     +5.9    4.2%   -               -
top    release branch settings         +11.1    +4.8    5.9%   87.6 to 97.0    43.4
top    RVT delay cells, head trim      -0.5     +11.6   7.8%   72.1 to 83.1    43.8
top    and 10 ps setup margin          +11.9    +1.7    5.3%   76.0 to 81.7    44.0
=====  ==============================  =======  ======  =====  ==============  =========

The slice's SLVT share is 0.8% and the top's 2.2%. The last top run and the
slice are the layouts that went on to sign-off; the routed top
(``images/top_1500_routed.png``) and slice (``images/slice_1500_routed.png``)
are kept with this record. The first sign-off run of the slice passed every
check but the record, which had no row for the grade yet (setup +11.1 ps,
hold +6.1 ps).

Placer density of the slice
===========================

On those layouts the grade's own floorplan check missed its placed
utilization: the repaired slice filled 71.9% of the core, against the
placer's target density of 70% that the slice of release 1.0 was sized for.
The grade keeps that core (section 14.1 of the specification) and synthesizes
28,504 cells at 666 ps, which fill it to 65.5% after scan, so that repair at
the new clock adds about seven points. The grade's slice therefore places at
a target density of 0.74 (``flow/tasu_slice_1500.mk``), above its repaired
figure. Both levels were run again with it (commit ``2798810``, 6 threads for
the slice and 8 for the top); the flow's figures are given in the following
table.

=====  ================  ========  ========  =======  ======  =====  ==============  =========
Level  Density           Placed    Setup at  Setup    Hold    Hold   Lead at SS      Lead at
                         utiliz.   place     routed   FF      cells  (ps)            FF (ps)
                                   (ps)      (ps)     (ps)
=====  ================  ========  ========  =======  ======  =====  ==============  =========
slice  0.70              71.9%     -109.6    +5.1     +5.9    4.2%   -               -
slice  0.74              72.5%     -120.5    +8.6     +7.0    4.1%   -               -
top    on slice at 0.70  -         -         +11.9    +1.7    5.3%   76.0 to 81.7    44.0
top    on slice at 0.74  -         -         +10.4    +2.3    5.0%   73.7 to 82.6    46.4
=====  ================  ========  ========  =======  ======  =====  ==============  =========

The denser global placement starts further from timing (setup TNS at
placement -5,518 ps against -1,496 ps), and repair closes it with 20 more
cells; the routed slice ends 3.5 ps better in setup. The SLVT share is 0.9%
in the slice and 1.0% in the top (0.8% and 2.2% before). Detailed routing
ended with no violation at both levels. These layouts replace those of
``3c02073`` for the sign-off of the grade.
