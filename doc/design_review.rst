Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each of them worked concrete
cases through it and reported faults with a failing case. A second reading
of the plan and the requirements added cases S1 to S6, and the bench found S7. The table gives
each case, its severity, the fix that the specification took, and the
bench run or flow run that covers it. Bench runs are named by their
``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 30 CTU columns and a step of 2, the restart picture took its
       reference boundary from the last picture of the old period, so a
       clean block at x = 128 with seed (+40, 0) was accepted.
     - high
     - At a restart and at the first picture after a core reset the
       reference boundary is 0.
     - bench ``restart``
   * - R2
     - The window check used the widened footprint and only for clean
       blocks. A dirty block read window rows -2 and -1, which wrapped, and
       clean blocks in the top and bottom block rows lost the zero vector.
     - high
     - Every block is held to its readable area with its 8x8 footprint and
       its seed is clamped there. The widened footprint is used only
       against the reference boundary, for clean blocks.
     - bench ``window_edges``
   * - R3
     - The fill guard looked only at admitted blocks. After a seed-port
       gap the fill of strip N+2 overwrote columns that a later block
       naming N still read.
     - high
     - Readable strips are fixed when the ``SEED`` beat is taken. The fill
       of strip F waits for a ``SEED`` naming F-1 or later and for every
       taken block naming F-2 or earlier to end.
     - bench ``strip_gaps``
   * - R4
     - 96 readable columns are narrower than a CTU, so VVC z-order broke
       the never-decreasing tag order.
     - medium
     - The seed interface fixes the block order: 64-row bands, 8-sample
       block columns left to right.
     - bench ``workload`` (order), ``block_order`` (a block out of order)
   * - R5
     - The maps were swapped at a ``PICTURE`` beat while the last blocks of
       the old picture were in flight, so a late gate read saw the new map.
       Gate reads also met the tracker's writes on the single port.
     - medium
     - The gate reads maps and store as each block's beats pass, in stream
       order, and the seed port waits while the tracker rewrites a map.
     - bench ``picture_behind``
   * - R6
     - With a toggle handshake and separate resets, a core reset alone left
       the core on its defaults while the ring held a programmed set.
     - high
     - Four-phase pull after a core reset and whenever the commit flag is
       set. A ``COMMIT`` write and the end of a ring reset set the flag. A
       pulled set applies at the next ``PICTURE`` beat.
     - bench ``core_reset``, ``ring_reset``
   * - R7
     - Frames were found by counting bytes, so a ring reset after two bytes
       of a frame put every later frame out of step.
     - high
     - Start markers on both ring ports. A start drops a partial frame, and
       after a reset the node ignores bytes until a start.
     - bench ``ring_reset``
   * - R8
     - Coarse clock gates enabled only by valid registers and busy flags
       never clocked their synchronously reset registers, so stage-valid
       bits stayed unknown.
     - high
     - Every gate enable includes the synchronized reset.
     - four-state reset simulation; gate-level simulation from random
       starts and from all ones (sign-off)
   * - R9
     - Maps on the south edge under a 180 um bank row left a 9 um strip
       for the aligner and the channel mouths.
     - high
     - Narrow bank channels with pin escape on M5 and M6, bank row about
       157 um wide and flush north-east, maps in the south-west corner
       under no bank.
     - floorplan check in CI; first global route with congestion map
   * - R10
     - One source point per bump on a 40 um grid gave about 3.3% drop at
       the bank row and 3.7% at the maps (estimates).
     - medium
     - Bumps as the source points under a 16 um pad, and wider M8 and M9
       over both macro groups.
     - sign-off ``ir`` on run final-r4, fed at the bump points, with the
       specification's macro power on top of the SRAMs' Liberty power:
       VDD 1.47%, VSS 1.38%; drop maps in ``runs/``
   * - R11
     - The macros need 50 ps of hold on every input, which would take about
       4,700 hold buffers near the banks.
     - medium
     - Input registers next to the macro pins and a planned early clock
       offset of about 50 ps at the macro clock pins.
     - runs cts-r1, cts-r3 and final-r4: 13 hold buffers on SRAM inputs in
       cts-r1, 9 in cts-r3 with the SRAM clocks 35 to 69 ps early at SS;
       in final-r4, 1,655 of 3,944 hold buffers lie within 10 um of an
       SRAM (3,170 of 9,310 in final-r2, most of them on scan shifts);
       records in ``runs/``
   * - S1
     - A strip needs 128 fill cycles and a full band gives exactly 128 free
       cycles, so the fill has no margin and the last band of a 2160-row
       picture needs 37.5 cycles per block.
     - high
     - Group g of row r is stored in bank (g + 4r) mod 8. Two rows of a
       strip then take all eight banks, and one write cycle stores both
       from a four-beat buffer: 64 write cycles per strip.
     - bench ``workload`` (block interval)
   * - S2
     - The first blocks of a band could read strip T-2 left over from the
       previous band, so a candidate at x = -8 held samples of the
       picture's right edge.
     - high
     - The ``ROW`` beat carries the band's first strip, and a block reads
       strips from max(T-2, first) to T only.
     - bench ``window_edges``
   * - S3
     - A running strip tag with no wrap rule hangs when it wraps, since the
       fill of strip 1 waits for a block that itself waits for strip 1.
     - high
     - 8-bit strip count and tags compared by signed difference, with tags
       rising by at most 3 per ``SEED`` beat.
     - bench ``strip_gaps`` (crosses a wrap)
   * - S4
     - With 30 columns and a step of 4, a restart after 28 left columns 28
       and 29 never refreshed, and the restarted boundary was open.
     - medium
     - The boundary is clipped to the width, the restart comes at the
       picture after the one that reached the width, and the restarted
       boundary is one step.
     - bench ``restart``
   * - S5
     - A ``PICTURE`` beat in the first cycle after a core reset ran on the
       core's reset values, since the configuration pull takes several
       ring cycles.
     - medium
     - The seed port stays not ready after a core reset until the first
       pull has completed.
     - bench ``core_reset``
   * - S6
     - ``COLLOC`` beats for the next CTU could overwrite vectors that the
       current CTU still needed, and sending them all between CTUs costs
       more than 36 cycles per block.
     - medium
     - Stream order decides, and the source sends the vector of position p
       of the next CTU after the current CTU's ``SEED`` at p, interleaved
       with the blocks.
     - bench ``workload`` (interleaved order)
   * - S7
     - A merge vector pointing left of the picture passed the test
       ``x + 11 < 128 * REF`` even with ``REF`` = 0, so a clean block of a
       restart picture kept a candidate whose padding came from an unclean
       column 0.
     - high
     - A clean block keeps a merge candidate only while ``REF`` is above 0.
     - bench ``restart`` (vectors left of the picture)

Compact derivative
------------------

The plan for the compact derivative (the same RTL in a 3:2 outline of at
most 24,284 um2) was read the same way before the work, against the
released floorplan, its checks and the sign-off configuration. The fixes
below were in the plan before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The floorplan and scan check held every floorplan to 54% +- 1%
       starting utilization, 4.5 to 5.5 um bank channels and the base's
       bank row, while the compact core starts near 68%, so no compact
       floorplan could pass it.
     - high
     - The check reads each variant's own targets (utilization, channel
       widths, arrangement) from its settings, and the base keeps its
       figures.
     - ``make ci-flow`` (both floorplans), ``make flow-check-mismatch``
       (the compact floorplan against the base's settings fails on
       utilization and the bank row only)
   * - D2
     - The base arrangement does not fit. A bank row with the map pair
       beside it needs about 194 um of the 186.5 um core width, and maps
       under the row need 128 um of the 122.9 um height. Routed cells fill
       about 63% of the room outside the macros, against 44% in the base,
       and most hold buffers of the base stood in its 5 um channels.
     - high
     - A new arrangement (a block of two bank rows, 7 um channels), with
       detailed routing only from a global route without overflow and
       with setup at SS no worse than -10 ps.
     - runs ``compact-t1`` and ``compact-t2`` (placement, global route,
       congestion maps, worst paths, hold buffers near the SRAMs)
   * - D3
     - If the area goal stays pending, the compact run ends SIGNOFF OPEN
       and cannot pass a release run, and a pending row under the shared
       name would also stand over the base.
     - medium
     - In that case the compact variant is released as not signed off,
       with the goal pending under its own name, and the base's release
       stands.
     - release record of 1.2
   * - D4
     - Both variants ran under one sign-off name, so record rows, pending
       rows, the drop run's feed points and the synthesis path collided,
       and recording the compact variant would fail the base's record
       check by 20% on die area.
     - high
     - Each variant has its own sign-off name (``brezice_gdr`` and
       ``brezice_gdr-compact``) and its own file for what differs
       (``signoff/variants/``).
     - both variants' ``make signoff SIGNOFF_FLAGS=--record`` from one
       commit
   * - D5
     - A third table point at the middle of an interval makes a
       comparison there exact by construction, and the interpolation
       error moves to the new half intervals, where nothing is compared.
     - medium
     - The models are compared at the midpoint of every interval of
       their final tables, in both modes at every corner.
     - ``make handoff-views`` on both variants, with its failing case on
       a model with one table lowered
