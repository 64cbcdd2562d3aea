.. ===========================================================================
.. slice_route_first.rst : first route and first sign-off of the slice
.. ===========================================================================

========================================
First route and sign-off of the slice
========================================

The slice was taken from the clock tree through global route, detailed route
on M2 to M6, fill and the GDS merge, and then through the whole sign-off
command. The RTL was that of commit ``cdb920f``.

Global route
============

Global routing ended with no overflow and used 29% of the tracks. The first
routes overflowed 131 tracks on 82 gcell edges, which the extra rounds
removed. The tightest spot, at 110% of what the router can fill, lies at the
north edge near x = 18 um, beside the ``kd0`` and ``kd1`` pins, as at
placement.

The first version of the stage repaired setup on the global routes with a
plain ``repair_timing``, which resized 3,992 cells (833 of them to another
threshold) for four failing endpoints. The stage now repairs hold and then
only the cells of paths that still fail, which changed 18 cells for the same
four endpoints.

The following table gives both versions of the stage on the same tree.

================================  ========  ========  ===========  ===========
Global route repair               WNS SS    Hold FF   Cells sized  Cell area
                                  (ps)      (ps)      for setup    (um2)
================================  ========  ========  ===========  ===========
plain setup repair, then hold     +7.9      +8.6      3,992        4,675.3
hold, then failing paths only     +8.3      +7.7      18           4,647.4
================================  ========  ========  ===========  ===========

Detailed route and ECO
======================

The router finished with no violation after five passes, and its own check
found none. On extracted wires the slice met setup by 11.5 ps at SS and
hold by 7.2 ps at FF, so the ECO stage changed nothing and only placed the
fillers.

Sign-off
========

The first sign-off run took 18 minutes and failed three checks.

::

   FAIL  equiv   fail registers: 5270 of 5270 registers' next states differ
                 from the synthesised netlist
   FAIL  rtl     fail outputs: 10 of 1805 outputs differ from the RTL:
                 scan_out[0], scan_out[1], ...
   ERROR record  runs/signoff.csv has no row for tasu_slice

The scan flops and chains are added by the layout flow, and the sign-off
configuration did not say so, so both proofs left ``scan_en`` free. An
``[[inserted]]`` entry now holds ``scan_en`` at 0 and names the scan ports.
The second run was made with ``--record`` and writes the row of
``runs/signoff.csv``.

Results
=======

The following table gives the routed slice as the flow and sign-off measure
it.

===============================  ==============  ==============
Figure                           Flow            Sign-off
===============================  ==============  ==============
setup slack at SS                +11.5 ps        +16.6 ps
setup slack at FF                +132.3 ps       +139.6 ps
hold slack at SS                 +21.9 ps        +22.1 ps
hold slack at FF                 +7.2 ps         +7.4 ps
mean clock arrival at SS / FF    256.4 / 148.0   254.8 / 147.3
register skew                    9.9 ps at SS    9.9 ps
port register skew                               5.2 ps
cell area                        4,647.4 um2     4,647.4 um2
hold cells                       4.7%
SLVT cells                       16 (0.05%)
router violations                0               0
DRC markers judged                               0
static IR drop                                   0.44%
===============================  ==============  ==============

The second run passed every check that applies. The repair of the ECO stage
had nothing to do in the flow. It was tried once in a separate session on
the routed slice, with the hold uncertainty raised from 8 to 16 ps so that
hold failed by 0.8 ps at FF: it added 940 hold cells, routed them and kept
the round at +5.1 ps of hold, with no router violation and no open wire.
Hold, slew and load were timed at SS and FF in the flow and at SS, TT and
FF by sign-off. The DRC deck ran on 36 of the die's 78 windows of 10 um.
After the run the GDS merge was changed to write no time stamps, and the
drc and lvs checks passed again on the new file (``--only drc,lvs``). Flat timing with the top and the skew between neighbours
were not run, because the top is not yet routed.

The routed slice (``images/slice_routed.png``, reduced from the picture of
``make image-slice``) is kept with this record.
