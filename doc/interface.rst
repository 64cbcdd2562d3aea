.. ===========================================================================
.. interface.rst : ports, transfers and ordering rules
.. ===========================================================================

=====================================
Translucency auto-sort unit interface
=====================================

The unit (``tasu_top``) takes the translucent fragment quads of one 16x16-pixel
tile at 4x MSAA, peels them into depth-ordered layers, sends the tags of each
layer to shading dispatch, blends the shaded colors front to back and drains
the resolved samples of the tile. Everything is synchronous to ``clk``, and all
ports are sampled and driven on its rising edge. This document states what is
seen at the ports, and at the slice registers and array pins of sections 9 and
10, and gives every rule that verification needs.

1. Conventions
==============

1.1 Samples, pixels and quads
-----------------------------

A tile holds 64 quad positions in an 8x8 grid. Quad position ``q`` has row
``q[5:3]`` and column ``q[2:0]``. A quad holds four pixels, and pixel ``m`` of
a quad has row ``m[1]`` and column ``m[0]``. Each pixel has four samples, so a
quad carries 16 samples, and sample ``s`` of a quad is subsample ``s % 4`` of
pixel ``s / 4``.

The pixel index within the tile is ``16 * y + x`` with ``x = 2 * q[2:0] + m[0]``
and ``y = 2 * q[5:3] + m[1]``.

1.2 Packing of wide fields
--------------------------

The wide fields are packed as shown in the table below. Index ``i`` counts
from bit 0.

===================  ========================  =================================
Field                Element ``i``             Bits
===================  ========================  =================================
``frag_depth``       depth of sample ``i``     ``[32*i +: 32]``, FP32
``frag_cov``         sample ``i`` covered      ``[i]``
``tag_id``           tag of sample ``i``       ``[16*i +: 16]``
``tag_mask``         sample ``i`` has a layer  ``[i]``
``shd_mask``         sample ``i`` to blend     ``[i]``
``shd_rgba``         color of pixel ``i``      ``[64*i +: 64]``
``drn_rgba``         color of subsample ``i``  ``[64*i +: 64]``
===================  ========================  =================================

A color is four FP16 values, R in bits 15:0, G in bits 31:16, B in bits 47:32
and A in bits 63:48, with premultiplied alpha.

1.3 Keys
--------

The key of a fragment at one sample is ``{depth, tag}``, 48 bits, compared as
an unsigned integer. A smaller key is nearer. Because the depth field is the
raw FP32 bit pattern, depths must be non-negative for the order to be the
numeric order. Equal depths are ordered by tag, so a list whose tags rise in
list order peels equal depths in list order.

2. Ports
========

The top level has the ports listed in the following table. Directions are
those of the unit.

===================  =====  =======  ==================================================
Port                 Dir    Width    Function
===================  =====  =======  ==================================================
``clk``              in     1        core clock, 714 ps
``rst_n``            in     1        synchronous reset, active low
``frag_valid``       in     1        a fragment word is offered
``frag_cfg``         in     1        the word is a configuration word
``frag_last``        in     1        last quad of the pass's list
``frag_quad``        in     6        quad position
``frag_cov``         in     16       sample coverage
``frag_tag``         in     16       primitive tag
``frag_depth``       in     512      16 FP32 depths
``frag_ready``       out    1        the unit takes the offered word
``frag_pass_valid``  out    1        pass answer, one cycle
``frag_pass_again``  out    1        with ``frag_pass_valid``: replay the list
``shd_valid``        in     1        a shaded quad is returned
``shd_tile``         in     1        tile buffer, echoed from ``tag_tile``
``shd_quad``         in     6        quad position
``shd_mask``         in     16       samples to blend
``shd_rgba``         in     256      four pixel colors
``shd_credit``       out    1        one return buffer entry freed
``tag_valid``        out    1        a tag word is sent
``tag_tile``         out    1        tile buffer of the word
``tag_last``         out    1        closing word of the tile
``tag_quad``         out    6        quad position
``tag_mask``         out    16       samples with a layer
``tag_id``           out    256      16 tags
``tag_credit``       in     1        dispatch grants one tag credit
``drn_valid``        out    1        a drained pixel
``drn_last``         out    1        last pixel of the tile
``drn_pixel``        out    8        pixel index within the tile
``drn_rgba``         out    256      four subsample colors
``scan_en``          in     1        scan shift enable, 0 in functional mode
``scan_in``          in     90       scan chain inputs
``scan_out``         out    90       scan chain outputs
===================  =====  =======  ==================================================

The fragment, shaded return and tag ports lie on the west edge, the drain
ports on the east edge and the scan ports on the north edge. The input delay
budget is 320 ps on ``frag_*`` and 360 ps on ``shd_*``, and the output budget
is 320 ps on ``tag_*`` and ``frag_*`` outputs and 290 ps on ``drn_*``. Every
output comes straight from a register.

Data inputs are read only in a cycle where their valid input is high, and
are ignored otherwise.

The data outputs of the tag and drain interfaces, and ``frag_pass_again``,
change only at an edge after which their valid signal is high, and hold
their value while it is low. Their value before the first valid word after reset is
undefined.

3. Fragment interface
=====================

3.1 Transfers
-------------

A word is transferred at a rising edge where ``frag_valid`` and
``frag_ready`` are both high. ``frag_ready`` is registered and does not depend
on ``frag_valid`` in the same cycle. The front end holds a word stable while
``frag_valid`` is high and ``frag_ready`` is low.

A word with ``frag_cfg`` low is a fragment quad. A word with ``frag_cfg``
high is a configuration word. The configuration word carries the pass limit
in ``frag_depth[3:0]``, where 0 means 16. Its other fields are ignored.

3.2 Tiles and passes
--------------------

The front end sends each tile as a list of fragment quads, in any order of
positions and with any number of quads at one position, and marks the last
quad of the list with ``frag_last``. This is pass 1. The unit answers each
pass by a one-cycle pulse on ``frag_pass_valid``, with ``frag_pass_again``
high when another pass is needed. The front end then replays the same list,
quad for quad and in the same order, as the next pass, or, on an answer with
``frag_pass_again`` low, goes on to the next tile. The first quad after reset
and the first quad after an answer with ``frag_pass_again`` low begin a new
tile.

The answer follows the last quad of the pass by at most 22 cycles, counted
from the edge at which that quad is transferred to the edge that raises
``frag_pass_valid``. ``frag_pass_again`` is high when at least one sample
found a layer in the pass and the pass number is below the tile's pass limit.

The pass limit of a tile is the one that applied when the tile's first quad
was transferred. A configuration word is held pending and takes effect at
the first quad of the next tile, so a word in the middle of a tile changes
nothing in that tile. A later configuration word replaces a pending one. The
limit is 16 after reset, as after a configuration word of 0. Release 1.0 had
a limit of 8 after reset, and release 1.1 changed it.

3.3 Readiness
-------------

``frag_ready`` is low in the following cases:

* while the ports are in reset (section 7);
* from the edge at which a pass's last quad is transferred until the answer and
  the tag sweep that follows it (section 4.3) have been issued;
* after a tile's last answer and sweeps, until the unit holds a tag credit for
  its closing word;
* between tiles, until the tile buffer of the next tile is free (section 6).

In every other cycle it is high, so a front end that offers a quad in every
cycle transfers one quad per cycle.

3.4 Peeling
-----------

Each sample keeps one key per pass. On pass 1 every covered sample takes the
smallest key of the covered fragments at its position. On pass ``p > 1`` a
sample that found a layer on pass ``p - 1`` takes the smallest key of the
covered fragments whose key is strictly larger than the key that it took on
pass ``p - 1``. A sample that found no layer on a pass finds none on later
passes of the tile. A fragment whose key equals the current best does not
replace it.

Quads at one position are tested in list order, each against the result of
all quads before it, with no gap needed between them.

4. Tag interface
================

4.1 Tag words
-------------

The unit sends the layer found on pass ``p`` to dispatch as tag words, one
word for each quad position at which at least one sample found a layer on
that pass. ``tag_mask`` marks those samples and ``tag_id`` holds their tags.
Bits of ``tag_id`` outside the mask are zero. ``tag_tile`` is the tile buffer
of the tile (0 for the first tile after reset, then alternating).

The words of pass ``p`` leave during pass ``p + 1`` and in the sweep after
it. Every word of pass ``p`` of a tile leaves before any word of pass ``p + 1``
of the same tile, and all words of a tile leave before any word of the next
tile. Within one pass the order of positions is free.

After the last tag word of a tile the unit sends one closing word, with
``tag_last`` high, ``tag_mask`` and ``tag_id`` zero, ``tag_quad`` zero and
``tag_tile`` set. Every tile has a closing word, including one that found no
layer.

4.2 Credits
-----------

Every tag word, the closing word included, uses one credit. Dispatch grants a
credit by a one-cycle pulse on ``tag_credit``. Each edge that samples
``tag_credit`` high grants one credit, so pulses may be back to back. The
count is zero after reset.
At most 64 credits may be outstanding, which means granted and not yet used by
a word. A pulse in the same cycle as a word is counted.

A credit is set aside for a quad position when it is marked (section 4.3),
about 24 cycles before its word leaves. A position that turns out to have no
layer sends nothing, and its credit is used again. For one quad per cycle the
unit needs a credit free whenever a new position is touched. Dispatch that
returns each credit within 8 cycles of taking a word therefore grants at
least 32 credits. Fewer credits cost sweep cycles (section 4.3), never
correctness.

4.3 Marking and sweeps
----------------------

On pass ``p + 1`` the first quad at each position that meets a free credit is
marked, and its pass-``p`` word is read with it. After the answer to a pass,
positions that were touched and not marked are swept, one request per cycle
and each on a credit. When a tile ends at its pass limit, every position
touched on the last pass is swept as well. ``frag_ready`` stays low during a
sweep. A sweep lasts at most 96 cycles when a credit is free in every cycle
of the pass and the sweep, plus any cycles spent waiting for credits. At the
pass limit, the sweep of the last pass's positions (sweep B) follows that of
the unmarked ones (sweep A) after the same answer, and ``frag_ready`` then
rises at most 131 cycles after the answer, plus waits for credits and for a
busy tile buffer.

5. Shaded return interface
==========================

Dispatch returns one shaded quad for each primitive at each quad position of
a tag word. ``shd_mask`` covers the samples of that primitive only, a subset
of the word's ``tag_mask``, and ``shd_rgba`` holds the color of each pixel.
``shd_tile`` echoes ``tag_tile`` and ``shd_quad`` echoes ``tag_quad``.

A quad is transferred at an edge where ``shd_valid`` is high, and takes one
credit. The unit returns eight credits after reset, one per cycle, and then
one for each quad that leaves its return buffer, each by a one-cycle pulse on
``shd_credit``. Dispatch sends nothing without a credit.

Dispatch returns the layers of one sample in pass order. The unit takes
shaded quads into the blend in the order of arrival, one per cycle at two
blend lanes and one per two cycles at one lane.

5.1 Blending
------------

Each sample holds an accumulated color, zero at the start of a tile. For each
sample in ``shd_mask`` the unit computes, with ``S`` the source color of the
sample's pixel and ``C`` the accumulated color:

#. ``t = 1 - C.A``, an FP16 subtraction;
#. ``C.x = t * S.x + C.x`` for x in R, G, B and A, each a fused multiply-add.

Both steps follow IEEE 754 binary16 with the following rules:

* A subnormal input is read as zero of the same sign.
* The exact result is rounded to 11 significant bits, to nearest with ties to
  even, with an unbounded exponent. A rounded magnitude below 2^-14 gives zero
  with the sign of the exact result. A rounded magnitude above 65504 gives
  infinity.
* An exact zero result is +0, unless both addends are -0.
* A NaN input, infinity times zero, or a sum of opposite infinities gives
  0x7E00. Otherwise an infinite input gives infinity.

6. Tile buffers and drain
=========================

6.1 Buffer states
-----------------

The unit has two tile buffers, used by alternate tiles. Each steps through
free, peeling, waiting for its last blend, draining and free again. The first
quad of a tile is not transferred until its buffer is free.

A tile leaves peeling when its last pass is answered and its sweeps have
issued. Its buffer starts draining when all of the following hold: no tag
word of the tile is still on its way to the port, the closing word has left,
the samples of all returned shaded quads of the tile equal in number the
samples of all its tag words, every blend of the tile has been written, and
the previous tile has finished draining.

6.2 Drain
---------

A tile drains as 256 pixels, in order of quad position and, within a quad, of
pixel 0 to 3. The four pixels of a quad leave in four consecutive cycles,
and at most eight cycles pass between the starts of two quads, so a tile
drains in at most 512 cycles. ``drn_last`` marks pixel 255. Tiles drain
strictly in the order in which they arrived. The receiver takes one pixel in
every cycle and there is no backpressure. Pixel 0 of a tile leaves at most 20
cycles after the last of its closing word, the ``shd_credit`` pulse that frees
its last shaded quad, and ``drn_last`` of the tile before it.

A sample that received no blend in the tile drains as +0 (0x0000) in every
channel.

7. Reset
========

``rst_n`` is synchronous and active low, and must be held low for at least
four cycles. Let edge ``t`` be the first edge at which ``rst_n`` is sampled
low, and edge ``r`` the first edge after it at which it is sampled high.

* From edge ``t + 1`` the ports are in reset: ``frag_ready``,
  ``frag_pass_valid``, ``shd_credit``, ``tag_valid`` and ``drn_valid`` are low,
  and the inputs are ignored.
* From edge ``r + 2`` the ports leave reset. A ``tag_credit`` pulse sampled at
  edge ``r + 2`` is counted. ``frag_ready`` rises at edge ``r + 2`` at the
  earliest, so the first fragment word can be transferred at edge ``r + 3``.
  The eight shaded-return credits follow from edge ``r + 2``.

After reset both tile buffers are free, the pass limit is 16, no configuration
word is pending and the tag credit count is zero. A reset discards every tile
in flight, and no word of such a tile leaves afterwards.

When the unit is reset, dispatch discards every tag word and shaded quad that
it holds for the unit and clears both its credit counts. The front end
restarts at the first quad of a new tile.

8. Where requests meet
======================

The outcome where two requests meet on one address or resource is given in
the following table.

=====================================  ============================================================
Case                                   Outcome
=====================================  ============================================================
Quads at one position back to back     Each is tested against the result of all earlier quads (3.4).
Equal keys                             A key equal to the best does not replace it, and a key
                                       equal to the previous pass's key is not beyond it.
Read and write of one array word       The read returns the old word. The slice forwards the newer
in one cycle                           result of the peel itself, and no other read meets a write.
Shaded quad on a sample still          The quad waits at the head of the return buffer until the
in the blend loop                      earlier blend of that {tile, position, sample} is written.
Drain against blend                    A tile drains only after its last blend is written. Blends
                                       of the other buffer take the cycles in which no drain slot
                                       is due.
Two tiles                              The first quad of a tile waits until its buffer is free.
Configuration word during a tile       Applies from the next tile's first quad.
``tag_credit`` with a word             The credit is counted and the word uses one.
Sweep after the last quad              A sweep request follows the answer, so it reads each tag
                                       word after the pass's last write to it.
=====================================  ============================================================

9. Slice partition
==================

9.1 Ports
---------

``tasu_slice`` has the ports in the following table. Each chain word is a
packed vector whose fields are given in section 9.2.

====================================  ======  ======  ================================================
Port                                  Dir     Width   Function
====================================  ======  ======  ================================================
``clk``                               in      1       core clock
``rst_n``                             in      1       reset from the top's first reset register
``slice_id``                          in      3       position in the row, tied by the top
``pass_found``                        out     1       a sample found a layer in this pass
``scan_en``, ``scan_in``              in      1, 10   scan
``scan_out``                          out     10      scan
``frag_in_word``, ``frag_out_word``   in/out  559     fragment chain, west to east
``shd_in_word``, ``shd_out_word``     in/out  281     shaded chain, west to east
``drn_in_word``, ``drn_out_word``     in/out  266     drain chain, west to east
``tag_in_word``, ``tag_out_word``     in/out  280     tag chain, east to west
``kd0_*``, ``kd1_*``                  both    146     key-depth arrays, group mask of 2
``kt_*``                              both    148     tag array, group mask of 4
``col0_*``, ``col1_*``                both    144     color arrays, whole-word writes
====================================  ======  ======  ================================================

Each array port set has ``ren``, ``raddr[6:0]``, ``rdata[63:0]`` (input),
``wen``, ``waddr[6:0]``, ``wdata[63:0]`` and, on ``kd0``, ``kd1`` and ``kt``,
``wmask``. Address bit 6 is the tile buffer and bits 5 to 0 the quad position.
A read returns the word one cycle after its address is presented, and a read
in the cycle of a write to the same word returns the old word.

Every chain output comes straight from a hop register, and every chain input
goes straight into one. Slice ``n`` owns samples ``2n`` and ``2n+1`` of every
quad, called its own samples 0 and 1.

9.2 Chain words
---------------

The chain words are the packed structures of ``tasu_pkg``. The following
table gives each field, most significant first.

==============  =======================================================================
Word            Fields
==============  =======================================================================
fragment        valid, sweep, tile, parity, first_pass, tile_start, pass_start, mark,
                last, quad[5:0], cov[15:0], tag[15:0], depth[511:0]
shaded          valid, drain, tile, quad[5:0], mask[15:0], rgba[255:0]
drain           valid, last, pixel[7:0], rgba[255:0]
tag             valid, tile, quad[5:0], mask[15:0], id[255:0]
==============  =======================================================================

A fragment word with ``sweep`` low is a quad of the pass whose parity is
``parity`` (pass ``p`` has parity ``(p - 1) % 2``). ``first_pass`` marks pass 1,
``tile_start`` the tile's first quad and ``pass_start`` the pass's first quad.
With ``mark`` set, the slice also reads the quad position's tags of the other
parity for a tag word. A word with ``sweep`` set is a sweep request, and
``parity`` then names the parity of the tags to send.

9.3 Array words
---------------

``kd0`` holds the keys' depths of parity 0 and ``kd1`` those of parity 1, own
sample 0 in bits 31:0 and own sample 1 in bits 63:32, with one mask bit for
each half. ``kt`` holds the tags, parity 0 own sample 0 in bits 15:0, parity 0
own sample 1 in 31:16, parity 1 own sample 0 in 47:32 and parity 1 own sample
1 in 63:48, with one mask bit for each 16-bit group. ``col0`` and ``col1``
hold the accumulated colors of own samples 0 and 1.

9.4 Timing between the slice and the top
----------------------------------------

Cycle ``h`` below is the cycle in which a word is held in the slice's hop
register. The top relies on the following latencies, which are fixed.

=================================================  ==========================================
Event                                              Cycle
=================================================  ==========================================
Fragment quad read from ``kd0``, ``kd1``, ``kt``   address at edge ``h + 1``
``pass_found`` includes the quad                   from ``h + 4`` until the next pass starts
Tag FIFO entry of a marked quad or sweep           ready for a tag word from ``h + 3``
Tag word on the tag chain                          launched ``EAST_TURN_CYCLES`` (4) after the
                                                   request leaves slice 7
Blend command reads ``col0``, ``col1``             address at edge ``h + 1``
Blend writes                                       by edge ``h + 6`` (``h + 7`` for own sample 1
                                                   at one lane), so a later command to the same
                                                   sample needs a hop cycle of ``h + BLEND_LOOP``
                                                   or more (6, or 7 at one lane)
Drain command reads ``col0``, ``col1``             address at edge ``h + 1``
Drain slot of pixel ``m`` at ``drn_in_word``       cycle ``h + 2 + m``
=================================================  ==========================================

The tag FIFO holds 20 entries, enough for the round trip from slice 0 to the
east column and back with one request per cycle. A slice fills its two mask
bits and tags into each passing tag word from the head of its FIFO. Slice
``n`` fills drain slots whose pixel is ``n / 2`` with its own samples, at
subsamples ``2 * (n % 2)`` and ``2 * (n % 2) + 1``.

9.5 Found flags
---------------

Each slice holds found flags in four groups, one for each tile buffer ``b``
and parity ``p``, numbered ``2b + p``. A group has one flag for each quad
position and own sample. A set flag means that the sample took a key on the
last pass of parity ``p`` in buffer ``b``, which the next pass reads to skip
samples that found nothing and the tag FIFO reads for the tag word.

Below, the reset register is the slice's own, which takes ``rst_n`` of the
slice one edge later, and an event at an edge is one that the edge samples.
The flags change only as the following table gives, and are all clear after
reset.

=======================================  ===================================================
Event at an edge                         Effect at that edge
=======================================  ===================================================
Reset register high                      every flag of the four groups clears
``kt_wen`` high, ``kt_waddr`` = {b, q}   flags of quad ``q`` in group ``2b`` take an OR with
                                         ``kt_wmask[1:0]``, and in group ``2b + 1`` with
                                         ``kt_wmask[3:2]``, bit ``s`` for own sample ``s``
Hop register holds a fragment word with  group ``2b + p`` clears, where ``b`` and ``p`` are
``valid``, ``pass_start`` and not        the word's ``tile`` and ``parity``
``sweep``
Write and clear of one group together    the group clears, and the write sets nothing
=======================================  ===================================================

A write therefore never sets a flag of another buffer or parity than its
own, and a group keeps its flags after its tile has drained, until the next
pass of that buffer and parity starts or the unit is reset.

9.6 Tag FIFO occupancy
----------------------

The occupancy of a slice's tag FIFO is the number of entries that it holds.
It changes only as the following table gives.

=====================================  =====================================================
Event at an edge                       Occupancy after the edge
=====================================  =====================================================
Reset register high                    0
Push                                   one more, for each mark or sweep request at the end
                                       of the slice's compare stage (``h + 3``, section 9.4)
Pop                                    one less, for each valid tag word that enters the
                                       slice's tag hop register while the FIFO is not empty
Push and pop together                  unchanged
=====================================  =====================================================

The FIFO is empty when its occupancy is 0. An empty FIFO fills nothing: the
mask bits and tags that it would OR into a passing word are all zero. Every
tag word passes a slice after the request that pushed its entry there, so no
valid word reaches an empty FIFO, and the occupancy never exceeds 20.

10. Memories
============

Every array is a ``fakeregfile_128x64`` behind the wrapper
``tasu_sram_128x64``, which clocks both ports from ``clk`` and widens the group
mask to 64 bits. The following table gives the wrapper's ports.

==============  =====  =====  =======================================
Port            Dir    Width  Function
==============  =====  =====  =======================================
``clk``         in     1      read and write clock
``ren``         in     1      read enable
``raddr``       in     7      read address
``rdata``       out    64     read data, one cycle after the address
``wen``         in     1      write enable
``waddr``       in     7      write address
``wdata``       in     64     write data
``wmask``       in     G      one enable for each group of 64/G bits
==============  =====  =====  =======================================

With ``ren`` low the read data holds its last value.

10.1 Enables
------------

An array may be enabled only for a tile in flight. A tile is in flight from
the edge after the one that transfers its first quad (section 3.2) up to the
edge that samples its last pixel, with ``drn_valid`` and ``drn_last`` high
(section 6.2). A reset ends every tile in flight at edge ``t + 2`` (section
7). From edge ``t + 3`` of the first reset on, ``ren`` and ``wen`` of every
array wrapper (``u_kd0_N``, ``u_kd1_N``, ``u_kt_N``, ``u_col0_N`` and
``u_col1_N`` for ``N`` = 0 to 7) are low at every edge at which no tile is in
flight. The wrapper passes both straight to the macro's ``ren_in`` and
``wen_in``.
