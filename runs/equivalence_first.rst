.. ===========================================================================
.. equivalence_first.rst : first equivalence runs of both levels
.. ===========================================================================

==========================================
First equivalence runs of both levels
==========================================

The routed netlist of each level was proved equal to its RTL by the
equivalence checker, with ``make equiv-slice`` and ``make equiv-top`` on 4
threads. The slice's netlist was the ``final.v`` of its first route. The top
was checked three times while its layout was being run again: on the
``final.v`` of the earlier run, on the netlist of ``7_detail.odb`` (the last
current stage at that moment) and on the ``final.v`` of the new run. All
three passed. The scan enable was held at 0, and the scan outputs were
taken off both designs, because the RTL ties them low and the layout ends
the chains on them.

1. Results
==========

The following table gives the passing runs on the routed netlists. The time
is that of the whole make target, and the memory is the checker's peak.

=======  ===========  =========  ==============  =========  ======  ========
Level    Cells        Registers  Points          Boxes      Time    Memory
=======  ===========  =========  ==============  =========  ======  ========
slice    33,254       5,315      1,795 outputs   none       10.0 s  850 MB
top      24,133       4,988      551 outputs,    8 slices,  7.4 s   509 MB
                                 19,616 pins     40 arrays
=======  ===========  =========  ==============  =========  ======  ========

The top on ``7_detail.odb`` passed in 8.3 s, with the netlist written from
the database. Writing it took about a second.

2. Fault
========

Each level was also checked with one gate changed, the first ``AND2x2`` of
the netlist turned into an ``OR2x2`` of the same threshold. Both copies were
proved different, and the targets ``equiv-slice-fault`` and
``equiv-top-fault`` passed on that result, as the following table shows.

=======  ===============  =====================  =======  ========
Level    Gate changed     First output found     Time     Memory
=======  ===============  =====================  =======  ========
slice    ``_26483_``      ``kt_wmask[0]``        48.6 s   1,040 MB
top      ``_29001_``      ``tag_id[101]``        24.2 s   549 MB
=======  ===============  =====================  =======  ========

A one-lane slice from an older synthesis, made before the last RTL changes,
was also tried against the present RTL. The checker found registers of the netlist with
no partner in the RTL and gave no answer after 276 s, so the target failed
as it should.

3. Not checked
==============

* The scan outputs are removed as whole ports. At the top that also removes
  the wires from the slices' scan outputs to the top's ports, which only the
  scan flush simulation covers. The scan path itself is not checked.
* Registers are compared free, not paired by name, and the claim is one way
  (every power-up state of the netlist acts as one of the RTL).
* Inside the slice boxes the top's check says nothing. The slice is proved
  by its own run, on its own netlist, not on the views that the top reads.
* Only the functional mode is checked. The shift mode (``scan_en`` at 1)
  and the timing views of the slice are outside the check.
