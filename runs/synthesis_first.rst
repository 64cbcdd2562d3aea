.. ===========================================================================
.. synthesis_first.rst : first full synthesis and the lane choice
.. ===========================================================================

==============================================
First full synthesis and the blend lane choice
==============================================

Both levels were synthesized at full size at SS with LVT and RVT cells, the
slice at both values of ``BLEND_LANES`` (one lane from a copy of the package
under ``build/``, the RTL left as it is), and the top against the SS view of
the placed slice. The run was made on the RTL before commit ``6a264d6``,
which holds the fixes that it found.

The counts are given in the following table against the plan.

================  =========  ===========  ==============  ==============
Level             Cells      Registers    Plan            Ratio to plan
================  =========  ===========  ==============  ==============
slice, 2 lanes    26,263     5,286        39,000          0.67
slice, 1 lane     19,152     4,650        about 25,000    0.77
top               11,003     4,973        18,000          0.61
unit, 2 lanes     221,107                 330,000         0.67
unit, 1 lane      164,219                 220,000         0.75
================  =========  ===========  ==============  ==============

``BLEND_LANES`` stays at 2. It is the value in the range that comes nearest
to 39,000 cells a slice, and only two lanes take one shaded quad a cycle into
the blend. Every level lies far below the 110,000 cells that sign-off fits in
one level.

The register counts set the scan chain count. At eight chains a level the
slice would have held 661 registers a chain and the top 622, against the
limit of 600, so both levels were given ten chains (``SLICE_SCAN_CHAINS`` and
``TOP_SCAN_CHAINS`` in ``tasu_pkg``).

Synthesis also flagged two RTL faults, which were fixed before placement: the
tag queue's indexed read could pass the end of its twenty entries, and the
FMA registered its two hidden bits, constant 1, in all sixteen channels.
