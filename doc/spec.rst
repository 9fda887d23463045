Brezice-GDR specification
=========================

Brezice-GDR refines motion vectors for 8x8 luma blocks in a VVC low-delay
encoder that uses gradual decoding refresh (GDR). A clean region sweeps
across each picture from left to right, behind a vertical virtual boundary.
For every block that lies in the clean region, the block returns a vector
and a merge list that a decoder can reconstruct from the clean region of the
reference picture alone. Blocks outside the clean region are searched
inside the reference window only.

The block is one flat hardened level on ASAP7. It runs on one core clock
(``clk``, 900 MHz) and one configuration ring clock (``ring_clk``,
125 MHz), and holds eleven single-port SRAM macros. Ports, beat formats and
registers are in the interface document (*Brezice-GDR interface*). This
document gives the function, the pipeline, the floorplan and the clocking.
The Python reference model (``model/brezice_model.py``) follows this
document bit for bit.

Function
--------

Coordinates and units
~~~~~~~~~~~~~~~~~~~~~

Picture positions ``(x, y)`` are in luma samples, with ``x`` to the right
and ``y`` down. A block is named by its top-left sample ``(bx, by)``, both
multiples of 8. Vectors are whole samples, signed 12-bit. A CTU is 128x128
samples. The picture is ``WIDTH`` CTU columns by ``HEIGHT`` CTU rows, at
most 30 by 17 (3840 x 2176). Only bits [9:2] of each 10-bit sample are
stored and compared, so every sample below is an 8-bit value.

Boundaries
~~~~~~~~~~

The block keeps two boundaries in CTU columns: the current boundary
``CUR`` of the picture being coded, and the reference boundary ``REF``,
which is the current boundary of the reference picture. A sample column
``x`` is clean in the current picture when ``x < 128 * CUR`` and clean in
the reference picture when ``x < 128 * REF``. A block is clean when
``bx + 8 <= 128 * CUR``.

At every ``PICTURE`` beat the boundary tracker first applies the beat's
configuration set (*Configuration*) and then moves the boundaries:

==========================================================  ================  =========================
case                                                        new ``REF``       new ``CUR``
==========================================================  ================  =========================
first ``PICTURE`` beat after a core reset                   0                 ``min(STEP, WIDTH)``
previous ``CUR >= WIDTH`` (the sweep has finished)          0                 ``min(STEP, WIDTH)``
otherwise                                                   previous ``CUR``  ``min(CUR + STEP, WIDTH)``
==========================================================  ================  =========================

The advanced boundary is clipped to the picture width, so the last CTU
columns are always refreshed, and the restart comes one picture after the
boundary reaches the right edge. For example, with ``WIDTH`` = 30 and
``STEP`` = 4 the current boundary runs 4, 8, ..., 28, 30, and the next
picture restarts at 4 with ``REF`` = 0. At a restart the reference
boundary is 0 because the new refresh period must not predict from the old
one. The encoder signals the same virtual boundary, ``128 * CUR``, in the
picture header.

Clean-flag maps
~~~~~~~~~~~~~~~

Two 256x128 macros hold a clean flag for every 16x16 unit of the current
and the collocated picture. One word holds the 64 flags of each of two
horizontally adjacent CTUs. The flag of the unit that contains sample
``(x, y)`` is in word ``15 * (y >> 7) + (x >> 8)``, bit
``64 * ((x >> 7) & 1) + 8 * ((y >> 4) & 7) + ((x >> 4) & 7)``.

At each ``PICTURE`` beat the two maps swap roles, so the old current map
becomes the collocated map. The tracker then rewrites all 255 words
(addresses 0 to 254) of the new current map, setting a flag to 1 when its
unit lies left of ``128 * CUR``. Because the boundary is CTU-aligned, every
flag of one CTU column is equal. While the rewrite runs, the seed port is
not ready. The first ``PICTURE`` beat after a core reset also writes all
256 words of the collocated vector store as invalid with vector 0, so that
no block reads a vector from before the reset. A block that reads such a
word reports vector 0 as its temporal vector.

Reference window
~~~~~~~~~~~~~~~~

The window holds 128 rows by 128 columns of reference samples in eight
256x64 banks. It is filled by strips of 32 columns, each 128 rows tall,
numbered by an 8-bit running strip count. After a core reset the first
strip on the fetch port is strip 0. The window holds four strips, and
strip ``N`` takes columns ``32 * (N mod 4)`` to ``32 * (N mod 4) + 31``.

A band is 64 picture rows. Its ``ROW`` beat gives the band's top row
``BAND_Y`` and its first strip ``FIRST``. Strip ``N`` of the band holds
picture columns ``32 * (N - FIRST)`` to ``32 * (N - FIRST) + 31``, and
window row ``r`` of every strip holds picture row ``BAND_Y - 32 + r``. The
source pads rows and columns outside the picture by repeating the edge
sample. So picture sample ``(x, y)`` of the band sits at window column
``(x + 32 * FIRST) mod 128`` and window row ``y - BAND_Y + 32``.

A window row has 16 groups of 8 samples. Group ``g`` of window row ``r``
is stored in bank ``(g + 4 * r) mod 8`` at address ``2 * r + (g >> 3)``.
Any 8 consecutive groups of one row, counted modulo 16, sit in 8 different
banks, so one access per bank reads a 64-sample row segment. Two
consecutive rows of one strip (an even row and the next) also sit in 8
different banks, so one write cycle stores two strip rows, which is four
fetch beats.

Strip tags and the fill guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``SEED`` beat names a strip ``T`` (its tag). Tags and strip numbers
are 8-bit counts compared by their signed 8-bit difference, so ``A`` is
later than ``B`` when ``(A - B) mod 256`` lies in 1 to 127. The source
keeps every tag 0 to 3 strips later than the previous ``SEED`` beat's tag,
and never earlier than the band's ``FIRST``.

A block may read strips ``max(T - 2, FIRST)`` to ``T``, fixed when its
``SEED`` beat is taken. Its search starts only when strip ``T`` is
complete. The fill of strip ``F`` overwrites strip ``F - 4``, so it starts
only when both of these hold:

* a ``SEED`` beat naming ``F - 1`` or later has been taken (before the
  first ``SEED`` beat after a reset, this holds for ``F`` = 0 only);
* no block that has been taken and whose search has not ended names
  ``F - 2`` or earlier.

Because tags never decrease, the oldest block always finds its strips
filled, and the fill and the search cannot wait on each other. With an
8-bit count the comparison is exact while the tags in flight lie within
127 strips, which the 0-to-3 rule keeps. A 4K picture uses 4,080 strips,
so the count wraps about every 16th of a picture and the bench crosses a
wrap on purpose.

The fill writes the eight banks in any cycle in which no pass reads. Reads
take 8 of every 9 cycles when both contexts search, so a fill cycle comes
at least once per slot. A strip needs 64 write cycles. A full band serves
32 blocks per strip and the last band of a 2160-row picture 24, which
gives 128 or 96 free cycles per strip against the 64 needed.

Readable area, clamp and legality
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a block with tag ``T`` in a band with ``FIRST`` and ``BAND_Y``, the
readable area is::

    LEFT   = 32 * max(T - FIRST - 2, 0)
    RIGHT  = 32 * (T - FIRST) + 31
    TOP    = BAND_Y - 32
    BOTTOM = BAND_Y + 95

A candidate is named by its top-left reference sample ``(x, y)``, that is
the block position plus the vector. It is legal when its 8x8 footprint
lies in the readable area::

    LEFT <= x,  x + 7 <= RIGHT,  TOP <= y,  y + 7 <= BOTTOM

and, for a clean block only, when its footprint widened by the 8-tap
interpolation reach (3 samples left and above, 4 right and below) stays
left of the reference boundary::

    x + 11 < 128 * REF

The seed ``(sx, sy) = (bx + seed_x, by + seed_y)`` is clamped before the
search: ``sx`` into ``[LEFT, RIGHT - 7]`` and ``sy`` into
``[TOP, BOTTOM - 7]``, and then, for a clean block, ``sx`` to at most
``128 * REF - 12``. When that last bound lies below ``LEFT``, the block has
no legal position at all. It then returns status "no legal inter vector"
with its seed unchanged and cost 16383, and the search passes run with
every candidate masked. This happens, for example, in the first picture of
every refresh period, where ``REF`` is 0.

Search
~~~~~~

Each block is searched in ``PASSES`` = ceil(64 / ``CANDIDATES``) passes. Pass
``k`` is centered on ``(cx, cy)`` and evaluates ``CANDIDATES`` positions on
one row::

    x_i = cx + STEP_k * (i - CANDIDATES / 2),   y = cy + DY_k,   i = 0 .. CANDIDATES - 1

where ``CANDIDATES / 2`` rounds down. Pass 0 is centered on the clamped
seed. The per-pass table is:

=======  ===  ===  ===  ===  ===  ===  ===  ===
pass k   0    1    2    3    4    5    6    7
=======  ===  ===  ===  ===  ===  ===  ===  ===
DY_k     0    -4   +2   -1   +3   -2   +1   0
STEP_k   2    2    2    1    1    1    1    1
=======  ===  ===  ===  ===  ===  ===  ===  ===

With 16 candidates, pass 0 covers ``dx`` = -16 to +14 in steps of 2 around
the seed, and the clamped seed itself is candidate 8 of pass 0, so a block
with any legal position always has a legal candidate.

The cost of a candidate is its sum of absolute differences (SAD) over the
64 samples of the block and the reference footprint, at most
64 x 255 = 16320, which fits 14 bits. The best candidate of a pass is the
legal one with the lowest cost, the lowest index ``i`` winning a tie. The
running best starts empty and takes the pass's best only when its cost is
strictly lower. The next pass is centered on the running best, or on the
same center while it is still empty. After the last pass, the result
vector is the running best position minus ``(bx, by)``, and the cost is
its SAD.

Merge candidates and filter flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``SEED`` beat is followed by up to five ``MERGE`` beats, each a spatial
candidate with its source position ``(src_x, src_y)`` and vector. The
temporal candidate is read from the collocated vector store, at the word
of the block's own 8x8 position in its CTU,
``16 * ((by & 127) >> 3) + ((bx & 127) >> 3)``.

For a clean block, a spatial candidate is kept when its source lies inside
the picture (``src_x < 128 * WIDTH``, ``src_y < 128 * HEIGHT``), its
source's flag in the current map is 1, ``REF`` is not 0, and
``bx + mv_x + 11 < 128 * REF``. The temporal candidate is kept when its
store word is valid, the collocated map's flag at ``(bx, by)`` is 1,
``REF`` is not 0, and ``bx + tmv_x + 11 < 128 * REF``. The test on ``REF``
matters for vectors that point left of the picture. Their footprint is
padded from column 0, which is clean only while ``REF`` is above 0, so at a
restart every merge candidate of a clean block is dropped. For a block that
is not clean, every spatial candidate is kept, and the temporal one when
its word is valid.

The virtual boundary lies at ``VB = 128 * CUR`` and exists when
``0 < CUR < WIDTH``. A block's left edge is on it when ``bx = VB`` and its
right edge when ``bx + 8 = VB``. Where either holds, the filter beat marks
the edge and raises the deblocking, SAO and ALF flags that
``FILTER_ENABLE`` enables, so that the loop filter does not filter across
the boundary.

The gate reads the maps and the store as each block's beats pass through
it, in stream order. A ``COLLOC`` beat writes the store at once, so a
``SEED`` beat reads the value of the latest ``COLLOC`` beat for its
position. The source sends the vector for position ``p`` of the next CTU
only after the current CTU's ``SEED`` beat at ``p``, interleaved with the
``SEED`` beats. Sending all 128 vectors of a band's CTU between two CTUs
would cost 128 cycles without a block, more than the two contexts hide.

Block order
~~~~~~~~~~~

The source sends each band as 8-sample block columns from left to right,
top to bottom within a column, after the band's ``ROW`` beat. The ``ROW``
beat puts the window's top row 32 rows above the band, which gives every
block 32 rows of vertical range above and below. A source may leave out any
blocks or whole bands, keeping the order of the rest, so a band may carry
only some of its blocks and a picture none, and ``PICTURE`` beats may
follow each other. A band's strips end at its last tag.

Blocks out of this order are legal input. Such a block is searched by the
same rules, so its candidates are clamped or rejected to its readable
area. The order is needed only for range and throughput. It gives every
block its 32 rows above and below, and it lets the fill keep pace with the
search (*Strip tags and the fill guard*).

Configuration
~~~~~~~~~~~~~

The configuration set (``WIDTH``, ``HEIGHT``, ``STEP``, ``FILTER_ENABLE``)
is written over the ring into shadow registers and committed by a write to
``COMMIT``. The core pulls the committed set after its own reset and
whenever the ring's commit flag is set. A ``COMMIT`` write and the end of a
ring reset set the flag, and the pull clears it.

A ``PICTURE`` beat applies the set that the core last pulled before the
beat moved through the seed port (``seed_valid`` and ``seed_ready`` high at
one edge), so one picture never mixes two sets. A set whose pull completes
at or after that edge applies from the next ``PICTURE`` beat on. A set
pulled before a ``PICTURE`` beat is taken applies to that beat, also while
older ``PICTURE`` beats still wait in the port buffer.

The core has pulled the committed set within 6 ring cycles and 10 clk
cycles of the ``COMMIT`` write, less than 8 ring cycles at the rated
clocks. The worst case is a pull that copied the set from before the write
at the same ring edge, so that the new set needs a second pull. The flag
reads 0 from the ring edge at which a pull copies the set, and the core
captures the copy at most 3 clk cycles after that edge. A ring read of
``COMMIT`` returns the flag at least 2 ring cycles after it samples it. So
while 3 clk cycles are shorter than 2 ring cycles, as at the rated clocks,
a ``PICTURE`` beat taken after a read of ``COMMIT`` has returned 0 applies
the committed set.

After a core reset the seed port stays not ready until the first pull has
completed, so the first ``PICTURE`` beat always applies the ring's current
set. The pull does not wait for a ring reset to end. It can complete while
``ring_rst_n`` is still low and then takes the defaults, so ``seed_ready``
can rise during a ring reset. If the pull copied the set before the ring
reset acted, the flag that the reset sets brings the defaults in the next
pull. So after either reset alone, the core runs on exactly the ring's
committed set from the first ``PICTURE`` beat that the port takes after
the pull.

Resets
~~~~~~

A core reset (``rst_n`` low) empties the contexts, the port buffers and the
queues, drops every block in flight, sets the strip count, ``CUR``, ``REF``
and the picture count to 0, and marks the next ``PICTURE`` beat as the
first. Memories keep their contents but are never read before they are
written again. Every core port is not ready and every core output not
valid while the core is in reset. The ring domain keeps its registers.

A ring reset (``ring_rst_n`` low) sets every ring register and the
committed set to its default, sets the commit flag, and makes the node
ignore ring bytes until the next start marker. The core keeps running on
the set it applied last and pulls the defaults when the flag reaches it.

Architecture
------------

Units
~~~~~

=======================  ==========================================================================
unit                     job
=======================  ==========================================================================
``ring_node``            ring frames, configuration and status registers, ring domain
``config_sync``          four-phase pull of the committed set and status return
``seed_intake``          seed stream parsing, current block rows, band state, block admission
``boundary_tracker``     boundaries, map swap and rewrite, store clear after reset
``window_buffer``        eight ``window_bank`` wrappers, fill path, read path with bank rotation
``pass_sequencer``       two contexts in alternating 9-cycle slots, pass loop, bank addresses
``search_array``         aligner, absolute differences, carry-save SAD trees, best-cost select
``constraint_checker``   readable area, seed clamp, per-candidate legality mask
``merge_filter_gate``    ``flag_map`` and ``colloc_store`` wrappers, merge verdicts, filter flags
``result_packer``        result and filter beats in block order
=======================  ==========================================================================

Every SRAM sits behind its own wrapper (``window_bank``, ``flag_map``,
``colloc_store``), every clock gate behind ``clock_gate`` and every
synchronizer behind ``synchronizer`` or ``reset_synchronizer``.

Contexts and slots
~~~~~~~~~~~~~~~~~~

Two search contexts alternate in 9-cycle slots: 8 cycles that each read one
window row, and one cycle that is left to the fill. The slots alternate
even when a context is empty, so a block always takes
``2 * 9 * PASSES`` cycles from its first read to its result. At full rate
the results of the two contexts leave 9 cycles apart, and then
``18 * PASSES - 9`` cycles pass, so the pair delivers one block every
``9 * PASSES`` cycles on average: 36 cycles at 16 candidates, which is the
1.6 Gsample/s of the requirement at 900 MHz (64 samples x 900 MHz / 36).
Blocks enter the contexts in stream order and leave them in the same order.

While both outputs are ready, ``result_valid`` rises at most
``18 * PASSES + 23`` cycles (95 at four passes) after the block's last
input. That input is its ``SEED`` beat, its last current block row, its
last ``MERGE`` beat or the last beat of strip ``T`` that the fetch port
takes, or the previous block's result if that comes later. The longest
case is the strip's last beat. It waits one cycle in the port's input
buffer and one in the write buffer, so the write that completes the strip
comes 2 cycles after it. That write never waits for a cycle without a
read, because a block that still read the banks then would return its
result after the beat, and that result would be the later input. A
context can start a block once every 18 cycles, so a strip that completes
just after that point waits 18 cycles for the next start. Then it takes 1
cycle to the first read, ``2 * 9 * PASSES`` for the passes and 2 through
the result queue to the output register.

Window read
~~~~~~~~~~~

A read registers one address in each bank at cycle ``n``, the banks read
at ``n + 1``, the bank mux rotates the eight 64-bit words, and the 512-bit
row segment is registered at ``n + 2``. The window read latency is
therefore 2 cycles from registered address to registered data, bank mux
included. The unit bench measures it at the window buffer's ports.

Pass loop
~~~~~~~~~

The next pass of a context must register its first bank address 9 cycles
after the last data of its previous pass was registered, because the other
context fills exactly those 9 cycles. Counting from that last data register
at cycle ``m``:

=======  ============================================================================
cycle    stage
=======  ============================================================================
m+1      aligner select
m+2      absolute differences
m+3      carry-save compression of the row into the redundant accumulators
m+4      final carry-propagate adders (14-bit SAD)
m+5      compare 16 to 4, with the legality mask computed during the reads
m+6      compare 4 to 1
m+7      running best update, next center, clamp
m+8      group, offset and row of the next read
m+9      first bank address of the next pass registered
=======  ============================================================================

Legality depends only on positions known at the start of a pass, so the
constraint checker computes the mask during the eight reads. The bound of
9 cycles is fixed by the interleaving and is measured by the unit bench.

Search array
~~~~~~~~~~~~

A read returns 64 samples starting at group
``G = ((cx + 32 * FIRST - STEP_k * CANDIDATES / 2) mod 128) >> 3``, with
the leftmost candidate at offset ``o`` (0 to 7) in the first group. The
aligner gives candidate ``i`` the 8 samples at ``o + STEP_k * i`` to
``o + STEP_k * i + 7``. With 24 candidates and a step of 2, the last
sample is at 7 + 46 + 7 = 60, inside the 64. Each selected sample fans out
to up to 8 absolute-difference units.

Each candidate compresses its 8 absolute differences and its two
accumulator words (sum and carry) with a carry-save tree into two words per
row, and adds them once per pass in a 14-bit carry-propagate adder. The
reduction follows the carry-save and Wallace-tree methods of *ECE 645
Computer Arithmetic, Lecture 6: Multi-Operand Addition* (carry-save adders
and Wallace trees). One set of accumulators serves both
contexts, since their rows arrive 9 cycles apart. The row of the
current block for each read travels with the read.

Clocking
--------

The core clock tree is gated in two levels. Coarse gates sit next to the
clock root, one for each large unit: search array with aligner
(``u_cg_search``), window read path (``u_cg_read``), current block store
(``u_cg_cur``), merge and filter gate (``u_cg_gate``) and fill path
(``u_cg_fill``). Their enables are registered one cycle ahead of use and
start at the port valid registers and the context busy flags. Every enable
includes the synchronized reset, so that synchronous resets reach gated
registers. Fine gates come from synthesis on register enables. The SRAM
clock pins hang on the register tree, with a planned early offset of about
50 ps to meet the macros' 50 ps input hold, which the read path can afford
(about 475 ps of 1111 ps used).

The two clocks are asynchronous. The only crossings are the commit flag
and the requests and acknowledges of two four-phase handshakes, each
through a two-flop synchronizer, and the two reset synchronizers. For the
configuration pull, the ring side copies the committed set when it sees
the request rise and holds the copy until the next request, so the core
captures stable data on the synchronized acknowledge. Status returns by a
second handshake that runs all the time. The core loads its status word
with its request and holds it stable while the request is high, and the
ring side writes ``STATUS`` on the rising edge of its synchronized request,
more than two ring cycles after the word was loaded. Each reset goes
through its own two-flop synchronizer and every register uses the
synchronized reset synchronously.

A core reset clears the status request, and no status word is loaded after
it until the first pull after the reset has completed. A pull that starts
after the reset needs a full round trip, which takes the ring side past
two of its edges with the status request low, and the status handshake
then starts afresh. A pull in flight at the reset can complete at once
instead. The ring side has not seen the old pull request fall, so its
acknowledge of the old pull, given at its next edge or already before the
reset, also answers the request that the core raises after the reset. The
core captures the copy and reloads the status word up to four ``clk``
cycles after the ring edge of that acknowledge (two synchronizer flops,
the capture and the load). If the ring side had sampled the status request
high before the reset, it writes ``STATUS`` one ring cycle after that
edge, under that older request and from the reloaded word. The word is
then loaded at least one ring cycle less four ``clk`` cycles before the
write, 3.56 ns at the rated clocks.

While three ``clk`` cycles are shorter than one ring cycle, as at the
rated clocks, the status handshake stays one request out of step after
such a write, until a later core reset that meets no pull in flight. The
ring side then answers every request one request late and writes
``STATUS`` every two ring cycles, each time from a word that the core
reloaded two to three ``clk`` cycles after the ring edge before the write.
At the rated clocks that word is at least 4.67 ns old. In both cases
``STATUS`` holds a state that the core held, as long as the word is loaded
at least one ``clk`` cycle before the write, which is the time that the
crossing's max-delay constraint gives the status data path. *Brezice-GDR
integration*, section *Clocks*, gives the clock ratios at which this
holds.

Full scan uses 16 core chains and one ring chain, stitched by location
after placement. No chain crosses a clock domain, and synchronizer flops
are left out of the chains. The modes are ``func`` and ``shift`` (both
clocks at 10 ns, ``scan_en`` = 1).

Floorplan
---------

The macros take 9,129 um2 (nine 256x64 at 16.72 x 42 um and two 256x128
at 16.72 x 84 um). The core is a 3:2 rectangle sized for 54% utilization
from the first synthesis and fixed at RTL freeze. The eight window banks
stand in one row along the north edge, flush with it and with the east
edge, as four mirrored pairs whose pin edges face shared channels of about
5 um. Their pins escape on M5 and M6 over the banks, which block M1 to M4
only. The two flag maps stand as a mirrored pair in the south-west corner,
and the collocated store beside them on the south edge with its pins
facing east, so no macro stands under the bank row.

The aligner lies below the bank row, the search array fills the center,
and the pass sequencer and constraint checker sit under the middle of the
bank row. Fetch pins are spread over the bank row and current block pins
over its middle (north), seed and ring pins are on the west edge above the
maps, result and filter pins on the east edge below the bank row, and
clock, reset and scan pins on the south edge.

Signals use M1 to M7. M8 and M9 carry power only, in a mesh that is wider
over the bank row and the maps, the densest parts of the die. The macros
draw about 36 mW (3 mW per bank, 5 mW per map, 2 mW for the store). These
figures rest on abstract SRAM models and are estimates.

Sizes and margins
~~~~~~~~~~~~~~~~~

=====================================  ====================================================
item                                   derivation
=====================================  ====================================================
block interval                         9 cycles x 4 passes = 36 cycles at 16 candidates
throughput                             64 samples / 36 cycles x 900 MHz = 1.6 Gsample/s
aligner span                           8 + 2 x 15 + 7 = 45 of 64 samples at 16 candidates
SAD width                              64 x 255 = 16320 < 2^14
fill need per strip                    128 rows / 2 rows per write = 64 write cycles
fill supply per strip (full band)      32 blocks x 4 slots = 128 free cycles
flag map words                         17 CTU rows x 15 CTU pairs = 255 of 256
window macros                          128 x 128 x 8 bit = 8 x 256 x 64 bit
clean IR budget                        3% of 0.7 V = 21 mV per rail at TT
=====================================  ====================================================
