.. ===========================================================================
.. specification.rst : function, floorplan, clocking and budgets
.. ===========================================================================

=========================================
Translucency auto-sort unit specification
=========================================

1. Design
=========

The translucency auto-sort unit orders the translucent fragments of one
16x16-pixel tile at 4x MSAA by depth peeling. It sends the tags of each
depth layer to shading dispatch, blends the shaded layers front to back and
drains the resolved samples of the tile. One unit serves one GPU core. The
design targets ASAP7 at 1.40 GHz (714 ps) at the slow corner (SS, 0.63 V,
100 C), with hold also met at the fast corner.

The unit is built as eight identical slices, which hold logic only, and a
top, which holds the port logic, the pass controller and the 40 SRAM macros.
The slices stand in one row from west to east. Slice ``n`` handles samples
``2n`` and ``2n+1`` of every quad, called its own samples 0 and 1, which are
subsamples ``2(n mod 2)`` and ``2(n mod 2)+1`` of pixel ``n/2``. Four chains
of registers run through the row, with one register per chain in each slice.
They carry fragment quads, blend and drain commands, drained pixels and tag
words.

The ports and their rules are given in the document *Translucency auto-sort
unit interface*, whose sections are cited below as interface sections. The
chain words are the packed structures of the package ``tasu_pkg``.

The unit synthesizes to about 222,000 standard cells at two blend lanes,
26,400 in each slice and 11,000 in the top, besides the 40 SRAM macros. At
one blend lane it comes to about 164,000 cells, or about 19,200 in each
slice. The estimate before synthesis was 39,000 cells in each slice and
18,000 in the top, about 330,000 in all. It was made for each level as a
whole, and the units were sized by their registers only. The slice has about
15% more registers than planned but 5.0 cells a register against the 8.5 of
the estimate, because most of its registers hold data with little logic
behind them. Section 12 gives the synthesized size of each unit.

1.1 Levels and names
--------------------

The levels, modes and other fixed names are listed in the following table.
The sign-off limits and the scripts rely on them.

===================  ============================================================
Item                 Name
===================  ============================================================
Top level            ``tasu_top``, configuration ``signoff/tasu_top.toml``
Slice partition      ``tasu_slice``, instances ``u_slice0`` to ``u_slice7``,
                     configuration ``signoff/tasu_slice.toml``
Slice position       strap input ``slice_id[2:0]``, tied to ``n`` by the top
SRAM                 ``fakeregfile_128x64`` inside the wrapper ``tasu_sram_128x64``
SRAM instances       ``u_kd0_<n>``, ``u_kd1_<n>``, ``u_kt_<n>``, ``u_col0_<n>``,
                     ``u_col1_<n>`` for slice ``n``
Clock gate           ``tasu_clock_gate``, on the kit cell ``ICGx1_ASAP7_75t_R``
Clock                port ``clk``, SDC clock ``core_clk``
Reset                ``rst_n``, synchronous, active low
Modes                ``func`` (``scan_en`` at 0, 714 ps) and ``shift``
                     (``scan_en`` at 1, 10 ns)
Sizing parameter     ``BLEND_LANES`` in ``tasu_pkg``, planned 2, range 1 to 2
Bench figures        ``FIGURE frag_rate_pct``, ``FIGURE blend_rate_pct``,
                     ``FIGURE blend_lanes``
===================  ============================================================

There is one clock domain and there are no asynchronous inputs. The slices
take no parameter override.

2. Function
===========

2.1 Depth peeling
-----------------

A tile is sorted in passes. On each pass the front end replays the tile's
list of fragment quads, and each sample keeps the nearest key beyond the key
that it kept on the previous pass. The peeling rule and the key format are
given in interface sections 1.3 and 3.4.

Pass ``p`` of a tile has the parity ``(p - 1) mod 2``. The key depths of
parity 0 are kept in ``kd0`` and those of parity 1 in ``kd1``, and the tag
array ``kt`` holds the tags of both parities. On a pass of parity ``P`` the
arrays of parity ``!P`` hold the keys of the previous pass and are only
read, while those of parity ``P`` collect the best keys of the current pass.

2.2 Passes and the pass answer
------------------------------

One pass is in flight at a time. After the last quad of a pass has been
transferred, ``frag_ready`` stays low until the pass has been answered and
any sweep that follows the answer has issued. The front end offers the next
pass, or the first quad of the next tile, only after ``frag_pass_valid``.

The answer asks for another pass when a sample of any slice found a layer in
the pass and the pass number is below the tile's limit. The top takes the
eight ``pass_found`` outputs of the slices for the first condition. The
answer is given 17 cycles after the last quad (section 4.2).

2.3 Tag words
-------------

The layers found on pass ``p`` leave as tag words while pass ``p+1`` is
replayed. Each quad reads ``kt`` in the peel anyway, and that read returns
the tags of both parities, so the tags of the previous pass come with the
quad at no extra array access.

At the issue register in the top, a quad of pass 2 or later is marked when
its position has not been marked yet in the pass and a tag credit is free.
The credit is then taken and the bit of the position in the sent map is set.
Each quad sets the bit of its position in the touched map. Both maps belong
to the tile that is peeling, and they clear at each pass start.

For each marked quad every slice pushes an entry into its tag FIFO, holding
its two tags and ``found`` bits of the previous pass. When the marked quad
leaves slice 7, the east column launches an empty tag word four cycles later
(``EAST_TURN_CYCLES``). The word travels west, and each slice fills
``mask[2n +: 2]`` and ``id[32n +: 32]`` from the head of its FIFO as it
passes, with zeros for a sample whose ``found`` bit is clear. At the west
edge, a word with a non-empty mask goes to the tag output register. A word
with an empty mask is dropped, and its credit returns to the pool.

2.4 Sweeps and the closing word
-------------------------------

A position whose quads all met an empty credit pool in pass ``p`` was not
marked, and its word is sent by a sweep. After the answer, sweep A requests
the tags of pass ``p-1`` for each position that was touched and not marked,
when ``p`` is 2 or more. When a tile ends at its limit with a layer found,
sweep B then requests the tags of pass ``p`` for every touched position,
because no further pass will carry them. A sweep request is a fragment word
with ``sweep`` set and no coverage, so it does not change the peel. The
requests issue one per cycle in ascending position, each on a credit, and
``frag_ready`` stays low until the last one has issued.

When the last sweep request of a tile has issued, the top reserves one more
credit for the closing word and keeps ``frag_ready`` low until it holds it.
The closing word is sent at the west once no payload of the tile is left on
the chain. A count for each tile buffer, of marks and sweep requests issued
less payloads arrived at the west, tells when that is. The closing word
carries ``tag_last``, is not dropped and follows all words of its tile
(interface section 4.1).

2.5 Blending
------------

Dispatch returns one shaded quad for each primitive at each position, on
credits (interface section 5). The return buffer in the top holds eight
quads and passes them into the blend strictly in order of arrival. Each
slice reads the accumulated colors of its two samples, applies the blend of
interface section 5.1 to the samples set in ``mask[2n]`` and ``mask[2n+1]``,
with the source color ``rgba[64*(n/2) +: 64]``, and writes the colors back.

Each sample has a ``color_valid`` flag, which the blend write sets. While
the flag is clear the color reads as zero, so the color arrays need no clear
at the start of a tile. A blend command on a sample still in the blend loop
of an earlier command waits at the head of the return buffer (section 4.5).

2.6 Tile buffers and drain
--------------------------

Address bit 6 of each array selects one of two tile buffers, and tiles use
them in turn, starting with buffer 0 after reset. The top steps each buffer
through the states in the following table.

=========  ==============================================  =============================================
State      Entered                                         Left
=========  ==============================================  =============================================
FREE       at reset, or when the drain has issued its      at the first quad of a tile
           last command
PEEL       at the first quad of a tile                     when the last pass has been answered and
                                                           its sweeps have issued
WAIT       after PEEL                                      when the drain conditions below hold
DRAIN      after WAIT                                      when the command for position 63 has issued
=========  ==============================================  =============================================

The first quad of a tile is not accepted until its buffer is FREE. A buffer
starts draining when all of the following hold:

* the closing word of the tile has been sent
* no payload of the tile is still on its way to the west edge
* the samples set in all tag masks sent for the tile equal in number the
  samples set in all shaded masks taken into the blend for it
* the last blend command of the tile issued at least ``BLEND_LOOP`` cycles
  earlier
* the previous tile has finished draining

The drain issues one command for each position from 0 to 63 on the shaded
chain. Each slice reads its two colors into a hold register and clears their
``color_valid`` flags, then fills its pixel's slot as the four slots of the
position pass on the drain chain. The drain order and the bound of 512
cycles for a tile are given in interface section 6.2, and section 4.5
derives the bound.

2.7 Configuration
-----------------

A configuration word on the fragment port carries a pass limit of 4 bits,
where 0 stands for 16. The word is held pending and is loaded into the limit
at the first quad of the next tile. A later configuration word replaces a
pending one. The limit register resets to 0, which stands for 16
(``PASS_LIMIT_RESET``), so that a unit that peels tiles before its first
configuration word cuts a tile at the most passes that it supports. Release
1.0 reset the limit to 8. Release 1.1 changed it by the metal-only change
``eco1`` of the released top (section 13), and the slice is unchanged.

3. Slice
========

3.1 Units
---------

The slice contains the units listed in the following table.

=====================  ===============================================================
Unit                   Function
=====================  ===============================================================
Chain hop registers    one register for each of the four chains, 1,386 bits in all
Peel unit              key compare and select for both samples, one quad per cycle
Flag registers         ``found[tile][parity][quad][sample]`` (512 bits) and
                       ``color_valid[tile][quad][sample]`` (256 bits)
Tag FIFO               20 entries of {found1, found0, tag1, tag0}, 34 bits each
Blend lanes            ``BLEND_LANES`` datapaths of one FP16 subtract and four
                       fused multiply-adds
Drain hold register    the two colors of the position being drained, 128 bits
``pass_found``         one registered bit to the top
Reset register         the second stage of ``rst_n``
Clock gates            one leaf gate for each register group loaded on an enable
=====================  ===============================================================

The hop registers, FIFO, flags and hold register come to 2,962 bits. The
pipelines of the peel unit and the blend lanes make up the rest of the
planned 4,600 registers.

Each chain input goes straight into a hop register and each chain output
comes straight from one, so a hop between slices is a single wire across the
channel.

3.2 Peel pipeline
-----------------

A fragment quad held in the hop register in cycle ``h`` passes the stages
given in the following table, counted by the edge that loads each stage.

==========  ===================================================================
Edge        Stage
==========  ===================================================================
``h``       hop register holds the quad
``h + 1``   ``kd0``, ``kd1`` and ``kt`` take the address {tile, quad}
``h + 2``   read data register
``h + 3``   select register, and the ``found`` flags of the quad are written
``h + 4``   the arrays take the writes driven from the select register, and
            ``pass_found`` includes the quad
==========  ===================================================================

For each of its samples ``s`` the slice compares the fragment key with the
previous key ``prev = {kd[!P][s], kt[!P][s]}`` and with the best key of the
current pass. The decision is as follows.

::

   beyond = first_pass || key > prev
   skip   = !first_pass && !found[tile][!P][quad][s]
   take   = cov[s] && !skip && beyond && (!found_cur || key < best)

The ``skip`` term stands for a sample that found nothing on the previous
pass. A ``kd`` write enables one mask bit for each sample taken, and a
``kt`` write enables only the groups {P, s} of the samples taken.

An array read misses a write taken at the same edge or later. A quad in hop
cycle ``h`` therefore reads stale data for up to three earlier quads at the
same {tile, quad}, those of hop cycles ``h-1`` to ``h-3``. Their results are
in the select register and in two registers behind it on the way into the
arrays, and a bypass takes ``best`` and ``found_cur`` from the newest match
among them, or from the read data when none matches.

The loop from the select register through the bypass multiplexer, the 48-bit
compare and the select back into the select register must close in one
cycle. Both compares are written by hand as parallel-prefix magnitude
comparators (Kogge-Stone or Sklansky). The compare with ``prev`` depends
only on the read data, so it runs beside the loop and only the compare with
``best`` is inside it.

3.3 Flags
---------

The ``found`` flags and ``color_valid`` flags are flip-flops, so no array
needs a clear. The ``found`` flags of the current parity of a tile clear at
its pass start, and the quad that carries ``pass_start`` is processed as if
they were already clear. A write sets a flag. The ``found`` flags of the
other parity keep the previous pass, which ``skip`` and the tag FIFO read.

3.4 Tag FIFO
------------

An entry is pushed for a fragment word with ``valid && !sweep && mark``,
with the tags and ``found`` bits of parity ``!parity``, and for a word with
``valid && sweep``, with those of the parity that the word names. The entry
is ready by edge ``h + 3``.

With the timing of section 4.3, a marked quad issued at edge 1 reaches slice
``n`` at edge ``2 + n``, so its entry is ready at edge ``5 + n``. Its tag
word enters the tag hop register of slice ``n`` at edge ``21 - n`` and pops
the entry. An entry therefore stays ``16 - 2n`` cycles, and at one request
per cycle slice 0 holds at most 16 entries. The depth of 20 leaves four
entries of margin.

3.5 Blend and drain
-------------------

A blend command (``valid && !drain``) held in the hop register in cycle
``h`` passes the stages in the following table.

==========  ===================================================================
Edge        Stage
==========  ===================================================================
``h + 1``   ``col0`` and ``col1`` take the address {tile, quad}
``h + 2``   read data register
``h + 3``   arithmetic pipeline, to ``h + 5``
``h + 6``   the arrays take the writes (``h + 7`` for sample 1 at one lane)
==========  ===================================================================

A later command may read a sample once its write has been taken, so two
commands on one sample must be at least ``BLEND_LOOP`` cycles apart, 6 at
two lanes and 7 at one lane. At one lane a single datapath serves sample 0
and then sample 1 one cycle later, and the top issues commands at least two
cycles apart.

A drain command (``valid && drain``) in hop cycle ``h`` takes the address at
edge ``h + 1``, loads the hold register and clears ``color_valid`` for both
samples at edge ``h + 2``. The slot of pixel ``m`` is on ``drn_in_word`` in
cycle ``h + 2 + m``. Slice ``n`` fills the slot of pixel ``n/2``, writing
sample 0 to ``rgba[128*(n%2) +: 64]`` and sample 1 to
``rgba[128*(n%2)+64 +: 64]``, with zero for a sample whose ``color_valid``
was clear.

4. Top
======

4.1 Units
---------

The top contains the units listed in the following table.

==========================  ==========================================================
Unit                        Function
==========================  ==========================================================
Fragment input register     takes the fragment port, 553 bits
Pass controller             pass limit, pending configuration word, pass count, answer
Issue register              adds tile, parity, first_pass, tile_start, pass_start, mark
Tag credit counter          7 bits, at most 64 credits
Sent and touched maps       64 bits each, for the tile that is peeling
Sweep sequencer             sweep requests and the closing word credit
Tile buffer states          two state machines, payload counts and sample counts
Return buffer               8 entries of 279 bits, with the ``shd_credit`` register
Blend and drain issue       hazard scoreboard and drain command spacing
Tag output register         at the west, drops empty words
East column                 tag turn delay line of 4 registers, drain output register
Reset registers             ``rst_q1`` and ``rst_q2``
SRAM wrappers               40 instances of ``tasu_sram_128x64``
==========================  ==========================================================

The wide registers of the top (fragment input, issue, return buffer, the
shaded command register ahead of slice 0, tag output and drain output) come
to about 4,200 bits.

4.2 Fragment path and pass answer
---------------------------------

The pass answer must follow the last quad within 22 cycles, counted from the
edge that transfers the quad (interface section 3.2). The following table
gives the edge of each stage, with edge 0 loading the transferred last quad
into the fragment input register.

==========  ===================================================================
Edge        Stage
==========  ===================================================================
0           top fragment input register
1           top issue register
2 to 9      hop register of slice ``n`` at edge ``2 + n``
10          slice 7 array address
11          slice 7 read data register
12          slice 7 select register
13          slice 7 ``pass_found`` includes the quad (``PASS_FOUND_DELAY`` 4)
14, 15      two top registers carrying the eight ``pass_found`` bits west
16          answer decision register
17          ``frag_pass_valid`` and ``frag_pass_again`` registers
==========  ===================================================================

The answer comes at edge 17, which leaves 5 cycles of margin. The registers
at edges 14, 15 and 16 split the path of about 440 um from slice 7 to the
port column into three segments of about 150 um. The testbench checks the
bound of 22 cycles with an assertion.

4.3 Tag path and credit loop
----------------------------

A marked quad leads to a tag word along the stages in the following table.

==============  ===============================================================
Edge            Stage
==============  ===============================================================
1               issue register marks the quad and takes a credit
``2 + n``       hop register of slice ``n``, whose FIFO entry is ready at
                ``5 + n``
10 to 13        east turn delay line
``21 - n``      tag hop register of slice ``n``, from 14 for slice 7 to 21
                for slice 0
22              tag output register, or the word is dropped
23              dispatch takes the word
==============  ===============================================================

The mark precedes the edge at which dispatch takes the word by 22 cycles,
which the interface rounds to about 24. If dispatch returns the credit
within 8 cycles, the pulse is sampled by edge 31, and since a grant and a
use in the same cycle both count, the credit can mark another quad at that
edge. Each credit is therefore busy for 30 cycles. At one new position per
cycle 30 credits are in use, and the 32 that the interface asks of dispatch
(interface section 4.2) leave two spare. With fewer credits some positions
go unmarked and are swept, which costs cycles but not correctness.

The counter is 7 bits wide, zero after reset, and counts up to the 64
credits that may be outstanding.

4.4 Sweep bound
---------------

A sweep issues one request per cycle while a credit is free. With a credit
free in every cycle of the pass, the first quad at each position finds one
and is marked, so sweep A is empty. Sweep B then holds at most 64 requests,
and reserving the credit for the closing word takes one more cycle. A sweep
therefore takes at most 65 cycles, within the 96 stated in interface section
4.3. From the transfer of the last quad to the end of the sweep takes about
83 cycles at most (17 for the answer, 65 for the sweep and one to raise
``frag_ready``). Waits for credits add to these figures.

The sweep follows the answer, so it reads each tag word after the last write
of the pass. A sweep request reaches the issue register at edge 17 or later,
and slice ``n`` then reads ``kt`` for it at edge ``19 + n`` or later. The
last quad of the pass wrote ``kt`` in slice ``n`` at edge ``6 + n``.

4.5 Return buffer, blend issue and drain issue
----------------------------------------------

After reset the top pulses ``shd_credit`` eight times, one per cycle. It
then pulses once for each entry taken into the blend. The credit loop takes
about ``d + 3`` cycles, where ``d`` is the time that dispatch takes to
answer a credit with a quad. The other cycles are the ``shd_credit``
register, the write into the buffer and the issue. Eight entries therefore
keep one quad per cycle while ``d`` is at most 5.

The head of the buffer waits while any blend command issued in the previous
``BLEND_LOOP - 1`` cycles has the same tile and position and an overlapping
mask. Full-coverage quads at different positions therefore issue one per
cycle. A quad on the samples of the quad before it waits at most 5 cycles at
two lanes and 6 at one lane.

Drain commands take cycles in which no blend command issues, and they are at
least ``DRAIN_SLOT_GAP`` (4) cycles apart, so a slice reloads its hold
register only after the four slots of the previous position have passed.
When 8 cycles have passed since the last drain command, the next one takes
the cycle even if a blend waits. The 64 commands of a tile are therefore 4
to 8 cycles apart, and from the first pixel to the last the drain takes 256
to 508 cycles, within the 512 of interface section 6.2.

With a drain command on the ``shd_in_word`` of slice 0 in cycle ``c``, the
slot of pixel ``m`` is on the ``drn_in_word`` of slice 0 in cycle
``c + 3 + m``. It passes one slice a cycle, and the east column registers
the ``drn_out_word`` of slice 7 into the ``drn_*`` output register, so pixel
``m`` is on the port in cycle ``c + 12 + m``.

5. Memories
===========

Each array is a ``fakeregfile_128x64`` of 128 words of 64 bits, with one
read port and one write port, both clocked by ``clk`` through the wrapper
(interface section 10). Address bit 6 selects the tile buffer and bits 5 to
0 the quad position. Each slice uses the five arrays in the following table,
which stand in the top.

==========  ======  ====================================================  ======  ===========================
Array       Edge    Word                                                  Groups  Access
==========  ======  ====================================================  ======  ===========================
``kd0``     north   depths of parity 0, sample 0 in 31:0, sample 1 in     2       read by every quad,
                    63:32                                                         written by the peel
``kd1``     north   depths of parity 1, as ``kd0``                        2       as ``kd0``
``kt``      north   tags, parity 0 in 31:0 and parity 1 in 63:32,         4       read by every quad and
                    sample 0 in the lower 16 bits of each                         sweep, written by the peel
``col0``    south   accumulated RGBA FP16 of sample 0                     1       read and written by the
                                                                                  blend, read by the drain
``col1``    south   accumulated RGBA FP16 of sample 1                     1       as ``col0``
==========  ======  ====================================================  ======  ===========================

Each array has one source of reads and one of writes. The fragment chain
carries one word per cycle to the ``kd`` and ``kt`` reads, the select
register drives their writes, and the shaded chain carries either a blend or
a drain command in a cycle to the color reads. The ports therefore do not
conflict.

An array is enabled only for the accesses in the table above, all of which
serve a tile in flight, and never while the unit holds no tile. An enabled
array costs about as much as the whole idle unit: the kit's view gives each
array 7.7 mW at the clock rate, and the standard cells of the idle unit draw
8.17 mW in the workload's idle window (``scripts/idle_power.tcl`` on the
final netlists). Interface section 10.1 gives the rule that the testbench
checks.

The macro is 8.36 um wide and 33.6 um tall. Its signal pins lie on one long
edge on M4, and its supply rails cross it on M4. The kit gives it a typical
view only, with 218 ps from clock to read data and 50 ps of setup and hold.
The views at SS and FF are scaled from it by the ratio between corners of
two kit cells, the rising and falling delays of ``BUFx2_ASAP7_75t_R`` (A to
Y) and ``DFFHQNx1_ASAP7_75t_R`` (CLK to QN) in RVT, taken over every point of
their tables. The SS view takes the largest ratio, 1.600, on delays,
transitions and timing checks alike, because the access time and the setup
and hold times of an SRAM come from its internal delays. The FF view takes
the smallest ratio, 0.670, on delays and transitions, and keeps the typical
setup and hold times, since smaller ones would relax the hold checks that
decide the fast corner. The flip-flop's own setup and hold times lie close
to zero and give no usable ratio. Sign-off derates the array's delays by a
further 10%. The views are written by ``flow/array_views.py``, and the
figures that rest on them, given in the following table, are estimates.

======  ===========  ===========  ==========================  =====  =====
Corner  Delay scale  Check scale  Clock to read data (ps)     Setup  Hold
======  ===========  ===========  ==========================  =====  =====
SS      1.600        1.600        349, derated late to 384    80     80
TT      1.000        1.000        218, derated late to 240    50     50
FF      0.670        1.000        146, derated early to 131   50     50
======  ===========  ===========  ==========================  =====  =====

6. Floorplan
============

6.1 Slice
---------

The slice is 2.5 times as tall as it is wide, with a starting utilization of
62%. The estimate of 4,400 um2 of cells, which stands until synthesis, gives
the outline derived in the following table.

=================================  =========================================
Quantity                           Value
=================================  =========================================
Cell area (estimate)               4,400 um2
Core area at 62%                   7,100 um2
Width and height at 2.5:1          53.3 um by 133.2 um
Width on the site grid             54.000 um (1,000 sites of 0.054 um)
Height on the row grid             133.92 um (496 rows of 0.27 um)
Outline area                       7,232 um2
Starting utilization               60.8%
=================================  =========================================

The north half holds the peel unit and the tag FIFO, next to the ``kd0``,
``kd1`` and ``kt`` pins. The south half holds the blend lanes and the drain
hold register, next to the ``col0`` and ``col1`` pins. The chain hop
registers stand in a column near the west edge.

The chain pins lie on M4 and M6 on the west and east edges, in the same
order and at the same heights, so that each faces the matching pin of the
neighbouring slice on the same track and layer. The fragment and tag chains
take the upper half of the edge and the shaded and drain chains the lower
half. The SRAM pins lie on M5 on the north and south edges (M3 if needed),
and ``clk``, ``rst_n``, ``slice_id``, ``pass_found`` and the scan pins on
the north edge. Pins keep off the tracks of the M5 and M6 supply straps. The
following table compares the pins with the tracks of each edge.

======  =====  ======  ============  ==========  ==========  =====
Edge    Pins   Layers  Pitch (um)    M4 or M5    M6 tracks   Used
                                     tracks
======  =====  ======  ============  ==========  ==========  =====
west    1,386  M4, M6  0.048, 0.064  2,790       2,093       28%
east    1,386  M4, M6  0.048, 0.064  2,790       2,093       28%
north   463    M5      0.048         1,125                   41%
south   288    M5      0.048         1,125                   26%
======  =====  ======  ============  ==========  ==========  =====

The chain pins are 559 fragment, 281 shaded, 266 drain and 280 tag bits on
each side. The north pins are the 440 pins of ``kd0``, ``kd1`` and ``kt``
and 23 others (clock, reset, position, ``pass_found`` and 17 scan pins). The
south pins are the 288 pins of ``col0`` and ``col1``. The slice routes on M1
to M6.

6.2 Top
-------

The slices stand west to east at one height, unrotated. Each origin lies on
a multiple of 0.192 um in x and y, the common grid of the M4 and M6 tracks
and of the M5 and M7 tracks, so each chain pin meets the pin of the
neighbouring slice on the same track. The slice pitch is 58.176 um (303
steps of 0.192 um), which leaves channels of 4.176 um.

Above each slice stand ``kd0``, ``kd1`` and ``kt``, and below it ``col0``
and ``col1``, upright and flush with the core edge. Neighbouring macros are
mirrored (R0 and MY) so that their pins face a shared channel, which the
wires from the north and south pins of the slice reach. The three macros
above take 25.1 um of the 58.2 um pitch and the two below take 16.7 um,
which leaves the rest to the channels.

The port logic stands in a column of about 30 um west of slice 0, and the
tag turn and drain output in a column of about 8 um east of slice 7, each
beside a 4 um channel. The size of the top follows in the next table.

==========================  ====================================================
Quantity                    Value
==========================  ====================================================
Slice row width             7 x 58.176 + 54.000 = 461.2 um
Core width                  30 + 4.2 + 461.2 + 4.2 + 8 = 507.6 um
Macro rows and slice        33.6 + 133.92 + 33.6 = 201.1 um
Core height                 about 215 um, with channels of about 7 um between
                            the slice and each macro row
Aspect ratio                2.36
Width for 2.5:1             537.5 um, reached by widening the end columns
==========================  ====================================================

The west edge carries 1,119 port pins (fragment, shaded return and tag) and
the east edge 266 drain pins, against about 4,480 M4 tracks on a 215 um
edge. The top routes signals on M1 to M7 and carries power on M8 and M9.

7. Clocking
===========

The unit has one clock, ``core_clk``, on the port ``clk``. Its period is 714
ps in mode ``func`` and 10 ns in mode ``shift``, with 21 ps of setup and 8
ps of hold uncertainty.

The clock tree of the top is balanced to the registers inside the slices,
not to the slice clock pins. Each slice clock pin is given the insertion
delay of the slice at each corner, read from its timing views, so that the
registers of the top and the SRAMs are balanced against the slice registers.
Balanced to the pins, the top registers would run early by the whole
insertion delay of a slice, which would break the skew limit on the chain
hops between the top and slices 0 and 7 and fill them with hold buffers.

Each clock gate is a leaf gate, inside a slice or in the port logic of the
top, built from ``tasu_clock_gate``. A register group that loads only on an
enable has a gate of its own, enabled by the valid bit or write enable of
the group. This covers the hop data registers, flags, FIFO entries, hold
registers and return buffer entries. Valid bits, counters and state run on
the free clock, so an idle unit clocks only these. The test enable of each
gate is ``scan_en``.

The SRAM clock pins are clocked early against the slice registers that drive
them, by at least 30 ps at FF and by 40 to 90 ps at SS. The lead covers the
hold time of the SRAM, and its upper bound keeps the time that the slice
needs for its address and write data. The derived figures are given in the
following table. They rest on the SRAM views of section 5 and are estimates.

=============================  ======================  ======================================
Path                           Derivation (ps)         Result
=============================  ======================  ======================================
Hold into the SRAM at FF       30 + 31 - 50 - 8        3 ps, before the wire and logic of
                                                       the launching path
Hold into the SRAM at SS       40 + 64 - 80 - 8        16 ps, as above
Address and write setup at SS  714 - 90 - 80 - 21      523 ps for clock-to-output, logic and
                                                       wire
Read data to the slice at SS   714 + 40 - 384 - 21     349 ps for wire, logic and register
                                                       setup
Read data hold at FF           131 - 90 - 8            33 ps, before the wire
=============================  ======================  ======================================

The terms are the period (714), the clock lead (30 at FF, 40 to 90 at SS,
and at FF never more than at SS), the smallest clock-to-output of the kit's
scan flip-flops with the early derate (31 at FF, 64 at SS), the SRAM's
setup and hold times (80 at SS, 50 at FF), its access time (384 at SS and
131 at FF, derated) and the setup or hold uncertainty (21 or 8). Skew between
neighbouring registers is planned at 40 ps or less against the limit of 120
ps, for the hops between slices and for those between the top and slices 0
and 7.

8. Reset
========

Reset is synchronous and active low. The top registers ``rst_n`` twice
(``rst_q1``, ``rst_q2``), and the logic of the top is in reset while
``!(rst_q1 && rst_q2)``. Each slice takes ``rst_q1`` as its ``rst_n`` and
registers it once more. With ``rst_n`` first sampled low at edge ``t`` and
first sampled high at edge ``r``, the levels take reset as shown in the
following table.

==========  ======================================================================
Edge        Event
==========  ======================================================================
``t``       ``rst_q1`` falls
``t + 1``   the registers of the top, its outputs among them, take reset values,
            and the slice reset registers fall
``t + 2``   the slice registers take their reset values
``r``       ``rst_q1`` rises
``r + 1``   ``rst_q2`` and the slice reset registers rise
``r + 2``   the top and the slices run
==========  ======================================================================

The ports are therefore in reset from edge ``t + 1`` and leave it at edge
``r + 2``, one edge after the fall and two after the rise of ``rst_n``. The
top leaves reset together with the slices, so it does not forward their
outputs from before reset. The port rules, including the minimum of four
cycles, are given in interface section 7. Only control state is reset (valid
bits, counters, pointers, states and flags such as ``color_valid`` and
``pass_found``). Wide data registers are not reset.

9. Scan
=======

All registers are scan registers. The scan flip-flop of the kit has no
asynchronous reset, which is why the reset is synchronous. The chains are
stitched after placement, by location, within one slice or within the top,
so no chain crosses a slice edge. In the RTL ``scan_out`` is tied low.

The chains and their ports are listed in the following table. The chain
count of each level was set from the register count of its first synthesis
(5,286 registers in a slice and 4,973 in the top), so that no chain holds
more than 600 registers.

===========  ======  ============================  ====================
Level        Chains  Ports                         Registers a chain
===========  ======  ============================  ====================
slice ``n``  10      ``scan_in[10n +: 10]``,       about 530
                     ``scan_out[10n +: 10]``
top          10      ``scan_in[89:80]``,           about 500
                     ``scan_out[89:80]``
===========  ======  ============================  ====================

The shift clock is 100 MHz, so a chain of 600 registers shifts in 6 us.
The chain counts are fixed in ``tasu_pkg``.

10. Power grid
==============

The slice grid has M1 rails under the cell rows, vertical M5 straps and
horizontal M6 straps. The M6 straps are the supply pins of the slice.

The top has M7, M8 and M9 straps over the slices, with M7 reaching the
slices' M6 straps. Over each SRAM, M5 straps join the macro's M4 rails to
M6 straps, which the M7 straps reach. The grid is fed on M9 at the sites of
a bump array, with the bumps of one rail 40 um apart, which gives about 60
bumps for each rail over the core. Each SRAM is taken as 3 mW.

The sign-off's drop analysis adds those 3 mW to the 7.7 mW that the kit's
view of the SRAM gives at the clock rate, so each SRAM draws 10.7 mW there,
on 281 um2 at the die's upper and lower edges. The top's straps are sized for
that current, as the following table gives.

=====  ======  ===========  ==========  ======================================
Layer  Width   Pitch of     Where       Role
       (um)    a pair (um)
=====  ======  ===========  ==========  ======================================
M5     0.216   1.0          each SRAM   joins the SRAM's M4 rails
M6     0.544   2.7          each SRAM   joins the M5 straps to M7
M7     0.544   5.4          core        reaches the slices' M6 straps
M8     1.6     5.6          core        spreads the bump current
M9     1.6     5.6          core        holds the feed points under the bumps
=====  ======  ===========  ==========  ======================================

11. Budgets
===========

11.1 Targets shared between the levels
--------------------------------------

The targets of the requirements are shared between the levels as shown in
the following table.

============================  ==========  ====================================================
Target                        Limit       Plan
============================  ==========  ====================================================
Static IR drop                3% a rail   2.0% in the top's grid, from the bumps to the
                                          slice and SRAM pins, and 1.0% in the slice's grid
Skew between neighbours       120 ps      40 ps planned, measured flat across the hierarchy
Hold buffer area              under 7%    of cell area, measured at each level and in all
SLVT cells                    25%         of cells at most, measured at each level and in all
Idle power                    15%         of full load on the sustained workload at most,
                                          with the clock running and no tile in flight,
                                          met by leaf clock gating
============================  ==========  ====================================================

11.2 Throughput
---------------

The bench prints two throughput figures over the sustained workload
(``test=workload``): 18 tiles, each a scene of 14 to 20 primitives in list
order with at most 3 to 5 quads at a position, each primitive a rectangle of
1 to 8 by 1 to 8 quad positions at a random depth with 70% of its quads fully
covered and the rest on a random mask, of 161 to 293 quads and 189 to 450
shaded quads, peeled in 3 to 6 passes (483 to 1,758 quads a tile over all its
passes), of which 17 end by finding no layer and one at a pass limit of 3.
Dispatch holds 64 tag credits and returns each 1 to 4 cycles after the word
that used it, and returns a tile's shaded quads in one burst 16 cycles after
its closing word. A tile's buffer is free only after its last pixel, so the
front end keeps one quad per cycle only while each tile's passes last longer
than the tile before it takes from its last answer to its last pixel: the
return and blend of its shaded quads (one per cycle at two lanes, one per two
cycles at one) and a drain of at least 256 cycles. The figures are defined in
the following table.

=======================  =================================================  =====================
Figure                   Definition                                         Target
=======================  =================================================  =====================
``frag_rate_pct``        100 x quads transferred / cycles in which the      at least 99
                         bench offers a quad
``blend_rate_pct``       100 x quads taken into the blend / cycles in       x 2 / ``BLEND_LANES``
                         which the return buffer holds a quad               at least 99
=======================  =================================================  =====================

Cycles in which ``frag_ready`` is low for a sweep or a busy tile buffer
count against ``frag_rate_pct``. Drain slots and hazard holds count against
``blend_rate_pct``. The bench also prints ``blend_lanes``.

At two lanes, the count of every layout, the workload gives
``frag_rate_pct`` 99.69 and ``blend_rate_pct`` 99.07. At one lane
``frag_rate_pct`` is 97.17 and misses its target, and ``blend_rate_pct`` is
49.85 (x 2 / 1 gives 99.70): the blend of each tile's shaded quads takes
twice as long, and the front end waits for a tile buffer. The miss is listed in
``signoff/pending`` as ``bench_workload_lanes1.frag_rate_pct``. ``make test``
prints both sets of figures (checks ``bench_workload_lanes2`` and
``bench_workload_lanes1``).

11.3 Port budgets of the top
----------------------------

The port budgets of the top are given in the following table, with the time
that each leaves inside the unit after the 21 ps of setup uncertainty. All
outputs come from registers, and the inside share covers the wire, buffers
and any logic between the pin and its register. The budgets count from the
mean clock arrival at the port registers.

===================  =====  ====  ============  ============
Ports                Edge   Dir   Outside (ps)  Inside (ps)
===================  =====  ====  ============  ============
``frag_*``           west   in    320           373
``frag_*``           west   out   320           373
``shd_*``            west   in    360           333
``shd_credit``       west   out   360           333
``tag_*``            west   out   320           373
``tag_credit``       west   in    320           373
``drn_*``            east   out   290           403
``scan_*``           north  both  3,000         6,979 (shift)
===================  =====  ====  ============  ============

11.4 Port budgets of the slice
------------------------------

The budgets of the slice follow from the placement of the slices in the top.
The hop registers of the four chains sit in a column at the west edge of the
slice, so the side of a hop that crosses the slice (from the west column to
an east pin, or from an east pin to the west column) is long and the side at
the west edge is short. A hop between neighbours meets the period when the
crossing side, the short side, the wire across the 4 um channel and the
planned skew fit in one period with the uncertainty. With 360 ps for the
crossing side and 300 ps for the short side, 360 + 300 + 5 + 40 = 705 ps
against 714 + 21 = 735 ps leaves 30 ps, because each slice takes the
uncertainty off its own share. The arrays are clocked 40 to 90 ps ahead of
the slice registers at SS, and their read data comes 384 ps after their clock
(section 5), so with 40 ps of wire in the top it arrives at most 384 ps after
the slice's clock, taken as 414 ps. Their inputs need 80 ps of setup before a
clock that comes up to 90 ps early, and the top's wire to them is taken as
100 ps, since the buffered address routes of the top's sixth sign-off run
took up to 96 ps. That is 270 ps before the slice's next edge, taken as
274 ps.

The following table gives each budget as the time inside the slice, from the
mean clock arrival to the pin or from the pin to the capturing register, with
the port delay of the constraints as the rest of the period. The same
internal budgets hold in mode ``shift``.

=======================  =======================================  =====  ===========  ===========
Group                    Ports                                    Dir    Inside (ps)  Delay (ps)
=======================  =======================================  =====  ===========  ===========
Chain inputs, west       ``frag_in_word``, ``shd_in_word``,       in     300          414
                         ``drn_in_word``
Chain input, east        ``tag_in_word``                          in     360          354
Chain outputs, east      ``frag_out_word``, ``shd_out_word``,     out    360          354
                         ``drn_out_word``
Chain output, west       ``tag_out_word``                         out    300          414
SRAM address and write   ``*_ren``, ``*_raddr``, ``*_wen``,       out    440          274
                         ``*_waddr``, ``*_wdata``, ``*_wmask``
SRAM read data           ``*_rdata``                              in     300          414
Pass result and scan     ``pass_found``, ``scan_out``             out    260          454
Reset and scan           ``rst_n``, ``scan_en``, ``scan_in``      in     260          454
Position                 ``slice_id``                             in     664          50
=======================  =======================================  =====  ===========  ===========

The position is a constant in the top, so its budget only keeps synthesis
from relaxing the clock on a path that never switches.

12. Measured figures
====================

The figures of this specification that rest on estimates are set against
their measured values in the following table. Synthesis figures come from
the first full synthesis (``runs/synthesis_first.rst``), layout figures from
the first routed runs of both levels (``runs/slice_route_first.rst`` and
``runs/top_route_first.rst``).

====================================  =====================  ===============================
Figure                                Estimate               Measured
====================================  =====================  ===============================
Slice cells                           39,000                 26,263 synthesized,
                                                             33,254 routed
Slice cell area                       4,400 um2              4,647 um2 routed
Slice registers                       4,600                  5,286 synthesized
Slice outline                         54.000 x 133.92 um     die 53.24 x 129.87 um,
                                                             core 51.08 x 127.71 um
Slice starting utilization            60.8%                  62.0%
Top cells                             18,000                 11,003 synthesized
Top registers                         4,200 and control      4,973 synthesized
Cells in all                          330,000                221,107 synthesized
Top core                              507.6 x 215 um         519.53 x 205.20 um,
                                                             die 523.85 x 209.52 um
====================================  =====================  ===============================

The slice outline was sized from its synthesized cell area with the scan
flops counted at 62% utilization and 2.5:1, and the top's die from two rows
of arrays, the slice and the gaps between them in height, with its end
columns widened to reach 2.5:1. Both sizes were frozen at that point (slice
die at most 6,915 um2, top die at most 109,760 um2) and are settings of the
floorplan since, so that a later synthesis changes only the utilization.

The synthesized size of each unit is given in the following table, from the
synthesis of each level with its units kept apart (``runs/unit_sizes.rst``,
runs *slice kept* and *top kept*), at two blend lanes. The plan gave cells
for each level only, so a unit's planned figure is its registers. The level
rows give the flat synthesis that the flow builds, which is 1.4% below the
sum of the slice's units and 0.4% below that of the top's.

=====================  ===========================  =======================  =========  =======  ==========
Unit                   Function                     Planned                  Registers  Cells    Area (um2)
=====================  ===========================  =======================  =========  =======  ==========
``u_*_stage``          chain hop registers, four    1,386 registers          1,386      3,312    512.6
                       stages
``u_peel``             peel unit and ``found``      512 registers and a      1,246      4,450    676.7
                       flags                        pipeline
``u_tag_queue``        tag FIFO                     680 registers            695        1,454    291.0
``u_color_flags``      ``color_valid`` flags        256 registers            256        1,222    165.0
``u_blend``            blend lanes                  a pipeline               1,542      15,502   1,945.0
``u_drain_hold``       drain hold register          128 registers            144        683      77.9
``tasu_slice``         reset register, buffers      1 register               1          167      12.5
Slice, flat            sum, with logic shared       39,000 cells, 4,600      5,270      26,419   3,659.7
                       across the units             registers, 4,400 um2
``u_frag_input``       fragment input register      553 registers            562        1,137    190.1
``u_pass_control``     pass controller, issue       128 registers in the     804        2,416    357.8
                       register, maps, sweeps,      maps, the issue
                       tile buffers                 register and control
``u_tag_output``       tag credits and tag output   7-bit counter and the    315        1,047    145.2
                                                    output register
``u_return_buffer``    return buffer                2,232 registers and      2,535      4,587    945.9
                                                    the credit
``u_blend_issue``      blend and drain issue        command register and     457        1,246    193.9
                                                    scoreboard
``u_east``             east column                  4 registers and the      298        600      100.5
                                                    drain output register
``u_reset``            reset registers              2 registers              2          5        0.8
``tasu_top``           buffers and tie cells                                 0          16       1.1
Top, flat              sum, with logic shared       18,000 cells, about      4,973      11,010   1,932.8
                       across the units             4,200 bits and control
Unit, flat             8 slices and the top         330,000 cells            47,133     222,362  31,210.3
Unit, flat, one lane   8 slices and the top         about 220,000 cells      42,133     164,491  24,012.3
=====================  ===========================  =======================  =========  =======  ==========

The largest difference is the blend, 58% of the slice, whose eight
multiply-adds take 10,137 cells. The flip-flops that synthesis may use have an inverting
output only, so nearly every register also drives an inverter (5,938 against
5,270 flip-flops in the slice).

13. Metal-only change eco1
==========================

Release 1.1 changes one function of release 1.0: the pass limit after reset
is 16 instead of 8 (section 2.7). The released RTL in ``rtl/`` keeps 8, so
that make still rebuilds both levels of release 1.0. The change is the patch
``eco/eco1_rtl.patch`` (``PASS_LIMIT_RESET`` from 8 to 16), and the bench,
model and vector changes that go with it are the patch
``eco/eco1_bench.patch``. make applies both to a copy of the sources in
``build/eco1/src``.

The released top is kept exactly: every cell keeps its master, place and
orientation, and only metal changes. The patched copy is synthesized as the
top was, and ``flow/eco_patch.py`` compares the next state of every register
of the two synthesis netlists on random inputs. Only bit 3 of the limit
register (``u_frag_input.pass_limit[3]``) changes: reset now clears it,
where it set it before, since the 4-bit register holds 0 for a limit of 16.
The script then searches the nets within 30 um of that flop for a patch of
one or two spare gates that gives the patched next state, checks the chosen
patch on every row of the truth table of its cone's leaves, and takes the
cells from the nearest spare cluster that holds them.

The patch is one spare ``NOR2x1`` of cluster ``spare_1_4`` in the top's west
column, whose inputs take a buffered branch of the top's internal
synchronous reset (from the register ``u_reset.reset``) and the old next
state ahead of its inverter, and whose output drives the flop's data input. The old inverter stays in
place with its output open. ``flow/eco_change.tcl`` makes these connections
on the released top's routed database, routes only the five nets whose pins
change, and extracts the result. The figures of the change are in
``runs/eco1.rst`` and in the document *Translucency auto-sort unit
integration datasheet*, section 13. The slice is not changed.

14. Speed grade 1.50 GHz
========================

14.1 Grade
----------

Release 1.2 holds two speed grades of the unit. The 1.40 GHz grade is
release 1.1 as it is, and make still rebuilds it. The 1.50 GHz grade runs at
666 ps at SS, 0.63 V, 100 C. It has the function of release 1.1, with a pass
limit of 16 after reset, and the same 40 arrays. Its outlines, pins, pin
order and layers are those of release 1.1 at both levels, so that chip
integration can take either grade into the same floorplan. Only the base
layers differ, because synthesis, placement, the Vt mix, the clock trees and
the routing are redone at the new clock.

The levels and files of the grade are named as in the following table. The
top of the grade is built on the slice of the grade.

===================  ============================================================
Item                 Name
===================  ============================================================
Levels               ``tasu_slice_1500`` and ``tasu_top_1500``
Configurations       ``signoff/tasu_slice_1500.toml`` and
                     ``signoff/tasu_top_1500.toml``, each including its limits
                     file (``signoff/tasu_slice_1500.limits.toml``,
                     ``signoff/tasu_top_1500.limits.toml``)
Build folders        ``build/slice_1500`` and ``build/top_1500``
Constraints          ``constraints/tasu_slice_1500.func.sdc``,
                     ``constraints/tasu_slice_1500.shift.sdc``,
                     ``constraints/tasu_top_1500.func.sdc``,
                     ``constraints/tasu_top_1500.shift.sdc``
Settings             ``flow/tasu_slice_1500.mk`` and ``flow/tasu_top_1500.mk``,
                     read after those of the level
Make targets         ``STAGE-slice_1500`` and ``STAGE-top_1500``, for example
                     ``make route-top_1500``
Sources              the released RTL with ``eco/eco1_rtl.patch`` and
                     ``eco/eco1_bench.patch`` applied to a copy in
                     ``build/slice_1500/src`` and ``build/top_1500/src``
===================  ============================================================

14.2 Targets of the grade
-------------------------

The targets of the grade are those of the unit at the new period. They are
listed in the following table, with the basis of each.

========================  ==================================  ========================================
Target                    Limit                               Basis
========================  ==================================  ========================================
Clock period              666 ps in ``func`` at SS, 0.63 V,   1.50 GHz
                          100 C
Setup                     21 ps of uncertainty and 5% OCV     as at 1.40 GHz
Hold                      at FF, 8 ps of uncertainty          as at 1.40 GHz
Scan shift                10 ns in ``shift``                  as at 1.40 GHz
Skew between neighbours   112 ps at most                      120 ps scaled with the period, to whole
                                                              ps (120 x 666 / 714 = 111.9)
Hold buffer area          under 7% of cell area               as at 1.40 GHz
SLVT cells                25% of cells at most                as at 1.40 GHz
Static IR drop            1.0% in the slice and 2.0% in the   each SRAM taken as 3.22 mW
                          top, each rail                      (3 mW x 714 / 666)
Idle power                15% of full load at most            as at 1.40 GHz
Throughput                ``frag_rate_pct`` and               as at 1.40 GHz
                          ``blend_rate_pct`` as in section
                          11.2
Pass answer               within 22 cycles of the last quad   as at 1.40 GHz
Cells                     52,800 in the slice and 22,000 in   twice the 26,400 and 11,000 cells of
                          the top, at most                    section 1
Slice starting            62% +- 1%                           as at 1.40 GHz. Missed: the grade keeps
utilization                                                   the core of release 1.1 for its pins
                                                              (section 14.1), which its synthesis
                                                              fills to 65.5%; listed as open in
                                                              ``signoff/pending``
Die area                  6,915 um2 for the slice and         the outlines of release 1.0 (section 12)
                          109,760 um2 for the top, at most
========================  ==================================  ========================================

14.3 Derived budgets
--------------------

The budgets of the grade follow from its period and the quantities of
sections 5, 7 and 11.

14.3.1 Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets outside the unit keep their values in picoseconds, because
the chip floorplan and its wires do not change with the grade, and the
360 ps of the shaded return is mostly wire from a distant shader. The unit
takes the rest of the period after the 21 ps of setup uncertainty, as the
following table gives. The budgets count from the mean clock arrival at the
port registers, as in section 11.3.

===================  =====  ====  ============  =============
Ports                Edge   Dir   Outside (ps)  Inside (ps)
===================  =====  ====  ============  =============
``frag_*``           west   in    320           325
``frag_*``           west   out   320           325
``shd_*``            west   in    360           285
``shd_credit``       west   out   360           285
``tag_*``            west   out   320           325
``tag_credit``       west   in    320           325
``drn_*``            east   out   290           355
``scan_*``           north  both  3,000         6,979 (shift)
===================  =====  ====  ============  =============

14.3.2 Chain hop between slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hop between neighbouring slices must fit its crossing side, its short
side, the 5 ps of wire across the channel and the 40 ps of planned skew into
one period with the uncertainty (section 11.4). The grade leaves no spare on
the hop, so the two sides share 666 + 21 - 5 - 40 = 642 ps. They are split
6 to 5 as at 1.40 GHz, where 660 ps gave 360 and 300 ps. The crossing side
takes 350 ps (642 x 6 / 11, rounded down to whole ps) and the short side the
remaining 292 ps.

14.3.3 Array clock lead
~~~~~~~~~~~~~~~~~~~~~~~

The arrays do not get faster with the grade. The slice's budgets for array
read data and for array address and write data follow from the lead of the
array clocks over the slice's registers at SS. Read data comes 384 ps after
the array's clock and crosses 40 ps of wire in the top, and a read allowance
is kept in hand. Address and write data need 80 ps of setup after up to
100 ps of wire in the top, with 4 ps in hand (section 11.4). The budgets are
given by the following formulas.

::

   read  = period - (384 + 40 - lead_min + read_allowance)
   write = period - (80 + 100 + lead_max + 4)

At 714 ps, with a lead of 40 to 90 ps and an allowance of 30 ps, they give
the 300 and 440 ps of section 11.4. Kept at 666 ps, that window would leave
252 and 392 ps, 644 ps together, while the released paths take about 663 ps.
Moving the lead only trades one budget for the other, because their sum
depends on the width of the window alone. The grade therefore narrows
the window to 70 to 85 ps at SS, with a lead of at least 38 ps at FF and a
read allowance of 15 ps.

The figures of the grade's window are given in the following table. They
rest on the SRAM views of section 5 and are estimates.

==============================  ============================  ========================================
Path                            Derivation (ps)               Result
==============================  ============================  ========================================
Read data to the slice at SS    666 - (384 + 40 - 70 + 15)    297 ps for the slice
Address and write at SS         666 - (80 + 100 + 85 + 4)     397 ps for the slice
Hold into the SRAM at FF        38 + 21.8 - 50 - 8            1.8 ps from an SLVT scan flop, before
                                                              the wire and logic of the launching path
==============================  ============================  ========================================

The lead at FF covers the arrays' hold time of 50 ps even from an SLVT scan
flop, whose clock to output at FF is about 21.8 ps against the 31 ps of the
RVT flop in section 7. The other terms are those of section 7.

14.3.4 Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the slice at the grade are given in the following table
as in section 11.4, with the time inside the slice and the port delay of the
constraints as the rest of the period. The same internal budgets hold in
mode ``shift``.

=======================  =======================================  =====  ===========  ===========
Group                    Ports                                    Dir    Inside (ps)  Delay (ps)
=======================  =======================================  =====  ===========  ===========
Chain inputs, west       ``frag_in_word``, ``shd_in_word``,       in     292          374
                         ``drn_in_word``
Chain input, east        ``tag_in_word``                          in     350          316
Chain outputs, east      ``frag_out_word``, ``shd_out_word``,     out    350          316
                         ``drn_out_word``
Chain output, west       ``tag_out_word``                         out    292          374
SRAM address and write   ``*_ren``, ``*_raddr``, ``*_wen``,       out    397          269
                         ``*_waddr``, ``*_wdata``, ``*_wmask``
SRAM read data           ``*_rdata``                              in     297          369
Pass result and scan     ``pass_found``, ``scan_out``             out    260          406
Reset and scan           ``rst_n``, ``scan_en``, ``scan_in``      in     260          406
Position                 ``slice_id``                             in     616          50
=======================  =======================================  =====  ===========  ===========

The constraints compute every figure of this table in
``constraints/tasu_slice.common.tcl``, from the period, the spare of the
hop, the lead window and the read allowance that the files of each grade
set, so no budget is entered by hand.

14.4 Vt plan
------------

Synthesis maps the grade to LVT and RVT cells, and SLVT cells are allowed
in layout only where timing repair needs them. SLVT goes only to the
endpoints that need it, because SLVT cells leak far more than LVT ones and
leakage weighs more in the idle window than at full load. Every SLVT cell
therefore raises the idle ratio, which was 10.3% at release 1.0. Faster
paths also need more hold buffers, which took 4.44% of the cell area at
release 1.0 against the limit of 7%. Both figures come from the project's
own checks of release 1.0 (``scripts/idle_power.tcl`` and
``scripts/cell_mix.tcl``).

A register that drives an array pin takes SLVT only where its hold into the
array is shown. The lead of 38 ps at FF leaves such a register 1.8 ps before
its wire and logic (section 14.3.3). The measured SLVT share, leakage and
hold-cell figures of the grade are given in section 14.6.

14.5 Margins that the grade loses
---------------------------------

The grade loses 48 ps a cycle against the margins of release 1.0 at SS
that the following table gives, with the plan for each path. Slacks are in
picoseconds.

======  =========================  ==============  ==================  ==============================
Level   Path                       Slack at        At 666 ps,          Plan
                                   714 ps          unchanged
======  =========================  ==============  ==================  ==============================
Slice   blend lane multiplier      +15.0           -33                 SLVT and sizing on the lane's
        into ``out_color``                                             critical stage, otherwise the
                                                                       multiplier's stages rebalanced
                                                                       in the RTL at the same latency
Slice   peel compare and select,   above +15       unknown             stays one cycle, with SLVT on
        a one-cycle loop                                               the loop and a parallel-prefix
                                                                       compare wherever the structure
                                                                       from synthesis is slower
Slice   array read inputs          +18.8 against   budget falls to     array clock lead moved and the
                                   a 300 ps        252 ps              slice's array budgets split
                                   budget                              again (section 14.3.3)
Top     blend issue mask into the  +31.4           -17                 SLVT and sizing, then
        return buffer head                                             placement of the two units
                                                                       side by side
Top     ``shd_*`` pins into the    at least +31.4  285 ps inside, up   arrival register and port
        return buffer's arrival    with 333 ps     to 17 ps short      buffers placed at the pins,
        register                   inside                              SLVT on the path
Top     arrays, write and read     +80.6, +95.3    +32, +47            lead window narrowed (section
                                                                       14.3.3)
Slice   hop between neighbours     30 ps spare     360 + 300 + 5 + 40  both sides of the hop split
                                                   = 705 ps against    again for 666 + 21 ps (section
                                                   687 ps              14.3.2)
======  =========================  ==============  ==================  ==============================

14.6 Measured figures of the grade
----------------------------------

The figures of the grade measured on the layouts of both levels are given in
the following table. Timing, drop and power come from the sign-off runs of
``tasu_slice_1500`` and ``tasu_top_1500`` with ``--record`` on the layouts of
commit ``9b55ee0`` (``runs/release_1_2.rst``), cell mix, flat timing and idle
ratio from ``scripts/grade_checks.sh 1500`` on the same layouts; the same runs
on release 1.2's commit ``1ba8235`` gave the same figures.

==========================  ==========  ==========  ================================
Figure                      Slice       Top         Run
==========================  ==========  ==========  ================================
Setup slack, SS, ``func``   +12.4 ps    +15.4 ps    sign-off, slack
Hold slack, FF              +6.3 ps     +0.8 ps     sign-off, slack
Flat setup, SS, ``func``    -           +8.6 ps     ``scripts/flat_timing.tcl``, whole
                                                    unit
Flat hold, FF, ``func``     -           +3.1 ps     ``scripts/flat_timing.tcl``, whole
                                                    unit
SLVT share of cells         0.89%       0.97%       ``scripts/cell_mix.tcl``
                                                    (0.89% at all levels)
Leakage power at TT         0.031 mW    5.17 mW     sign-off, power
Hold buffer area            4.17%       4.95%       ``scripts/cell_mix.tcl``
Idle ratio                  10.2%       10.2%       ``scripts/idle_power.tcl``, whole
                                                    unit
Static IR drop              0.39%       1.57%       sign-off, ir
Cells synthesized           28,504      11,065      sign-off, size
Cells placed                36,400      20,891      sign-off, placement
==========================  ==========  ==========  ================================
