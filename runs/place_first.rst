.. ===========================================================================
.. place_first.rst : first placement of the slice and the top
.. ===========================================================================

==================================
First placement of slice and top
==================================

Both levels were placed at full size on their floorplans, with scan flops
swapped in, clock gates, 5% derates and the 21 ps setup uncertainty, at SS in
mode ``func`` with ideal clocks. The target for this step was a worst setup
slack no worse than -36 ps (5% of 714 ps). The slice was placed on the RTL
before commit ``6a264d6`` and the top on that commit.

Slice
=====

The slice core is 51.08 x 127.71 um (2.5:1) at 62% starting utilization. The
first repair with SLVT cells free made 25.1% of the cells SLVT, over the
limit of 25%. Setup repair now runs on LVT and RVT cells and frees SLVT only
for a last pass over the paths that still fail, which swapped no cell. The
worst paths are the FMA's sum stage, followed by the peel's compare and
select loop.

Top
===

Left to the placer's repair, each write-mask net of an array (one slice pin to
16 or 32 array pins) became a chain of about ten buffers, about 420 ps. The
floorplan script now places one BUFx16f on each of the 64 mask nets. The
sweep position pick (a priority search over a 64-bit map) was the worst path
at a placement density of 0.60 and met at 0.70.

Results
=======

The results are given in the following table.

======  ===================  ========  ========  ========  ==================
Level   Run                  WNS (ps)  TNS (ps)  Hold      Utilization
======  ===================  ========  ========  ========  ==================
slice   first placement      +28.2     0         +17.8     68.0% after repair
top     density 0.60         -11.3     not kept  not kept  not kept
top     density 0.70, masks  +52.7     0         +22.7     65.5% with macros
======  ===================  ========  ========  ========  ==================

Clocks were ideal in these runs, so the margins will move with the clock tree.
The trial global route of the slice used 28% of the tracks with no overflow,
the worst spot at 113% beside the kd0 and kd1 pins.

The placed top (``images/top_placed.png``) and slice
(``images/slice_placed.png``) are kept with this record.
