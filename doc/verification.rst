Verification
============

The block is verified against a bit-accurate reference model, written from
the specification before the RTL (``model/brezice_model.py``). The model
takes the input streams and the configuration of each picture and gives
every result and filter beat. ``tests/gen_cases.py`` builds the source
streams of each bench run from small synthetic pictures and writes them,
with the beats that the model expects, to ``tests/cases/``. The generated
files say so in their first line and are rebuilt by ``make cases``.

Top-level bench
---------------

``tb/brezice_gdr_tb.sv`` is self-checking and written from the
specification alone. It drives every port, programs the configuration over
the ring and reads it back, and compares each output beat in order with the
expected one. A watchdog ends a run that stops making progress. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason.

=================  ==================================================================================
run                what it shows
=================  ==================================================================================
workload           sustained stream with every output ready; prints the block interval
backpressure       independent ready patterns on both outputs, with stalls long enough to fill the queues
restart            a sweep across a restart (R1, S4, S7): clean blocks of a restart picture have no
                   legal vector and keep no merge candidate, also for vectors left of the picture
window_edges       zero seeds in the top and bottom rows of every band, far seeds of dirty blocks (R2, S2)
strip_gaps         seed-port gaps at every strip change with the fetch port ahead, across an 8-bit
                   strip-count wrap (R3, S3)
block_order        blocks outside the block order, clamped or rejected (R4)
picture_behind     a ``PICTURE`` beat right behind the last block of a fully clean picture (R5)
core_reset         core reset alone in mid-picture, with beats offered in the first cycle after it;
                   the next picture runs on the ring's committed set (R6, S5); then core resets of
                   one cycle at each of the nine phases of a slot, each while both contexts search
ring_reset         ring resets in mid-frame and mid-traffic, a frame in the first cycle after reset,
                   defaults and then the new set at the following pictures (R6, R7)
idle               ports idle with the clock running: nothing comes out, nothing toggles at the ports
ring_registers     register map, read-back, frames for other nodes, partial frames, ring back-pressure;
                   ten ``PICTURE`` beats released 13 to 22 cycles after the ``COMMIT`` of a new set,
                   each picture matching the model on the old set or on the new set throughout
stream_rules       reserved and stray ``MERGE`` beats, long and cut-short merge lists, junk in unused bits
picture_set        ``PICTURE`` beats taken into the seed port buffer behind blocks that wait for output
                   room, while the ring commits the next set and ``COMMIT`` reads 0 before the core
                   processes the beat; a ``PICTURE`` beat taken after ``COMMIT`` reads 0 while the one
                   before it is still in the buffer; every picture on the set of the port's order
=================  ==================================================================================

The sign-off command takes at most twelve runs in the design's bench, so
``picture_set`` stands as an extra bench of the same file in the sign-off
configuration. Its coverage and mutant checks run it, and the mutant check
fails when it fails without a mutant. Its bench check and a release judge
the twelve runs alone. ``picture_set`` checks its own timing from the ports:
it fails when a ``PICTURE`` beat was not taken while a block waited ahead of
it, or was processed before ``COMMIT`` read 0. On the RTL before commit
e459490, which applied a pulled set when a ``PICTURE`` beat was parsed, it
fails on the block at ``bx`` = 128 of the first waiting picture (cost 81
for the expected 16383, not clean).

The block interval is the mean distance between result beats of the dense
picture of the workload, counted within a band from its fifth result on,
so that band starts and the map rewrite at a ``PICTURE`` beat are left
out.

Own checks
----------

``tests/unit/run_unit.sh`` builds two unit benches on Verilator. Each one
instantiates the top-level bench and runs its ``workload`` run, so we
measure on the same sustained stream, with every output ready, that gives
the block interval. The benches watch the window buffer's ports. One
measures the window read latency of every read (exactly 2), the other the
pass loop of every pass of every block (at most 9). On the workload they
see 20,480 reads, all at 2 cycles, and 2,560 passes with 1,920 pass loops,
all at 9 cycles. Either bench fails when it measures nothing, when the
top-level bench fails the run, or when an output was held back. Both were
seen to fail with the bound moved by a plusarg (``+latency=3``,
``+max_loop=8``) and with their probes cut so that nothing was measured.

``tests/crossing/run_status_crossing.sh`` (``make check-crossing``) runs
``config_sync`` in Icarus Verilog with ``clk`` at 1.111 ns and ``ring_clk``
at 8 ns, status inputs that change at every ``clk`` edge, and a ring side
that commits sets. After 4,000 ring cycles without resets it applies four
groups of 400 core resets, at phases 173 ps apart. The first two groups
hold the reset for one ``clk`` edge and for three, while the ring side
commits a set every 37 of its cycles. The other two do the same during a
pull, for which the ring side commits a set 0 to 5 of its edges after a
``STATUS`` write, so that the pull meets every step of the status
handshake, and the reset follows the edge at which the ring side sees the
pull request. For every ``STATUS`` write the bench measures the time since
the held word last changed, and it counts a word younger than two ring
periods as one loaded after the request that the write answers. It fails
when a write takes a word younger than one ring period less four ``clk``
periods, the figure of *Brezice-GDR specification*, section *Clocking*, or
younger than one ``clk`` period. At the rated clocks the bar is 3.556 ns.
It also fails when fewer than 100 resets of either pull group let the pull
complete within two ring periods of the release, since only a pull in
flight completes that soon. Arguments to the script go to the simulation,
and ``+clk_period=NS`` and ``+bar=NS`` set the core clock and the bar.

On the present RTL the 5,265 writes take words at least 3.559 ns old, with
691 of the 800 resets during a pull completing it at once and 846 writes
made under an older request. Without resets and with the first two groups
the closest words are 20.67 and 19.56 ns old. The bench fails with
``+bar=3.6`` (4 writes younger, the closest 3.559 ns). It fails with
``+clk_period=1.7``, where five ``clk`` cycles exceed a ring cycle (64 of
5,521 writes younger than 1.7 ns, the closest 1.213 ns), and with
``+clk_period=2.0`` (358 of 6,622, the closest 0.863 ns). It passes with
``+clk_period=1.5``, whose closest word, 2.113 ns old, clears the bar of 2
ns. On the RTL before commit e459490 it fails at the rated clocks, where
211 of 7,162 writes took a word younger than 3.556 ns, the closest 6 ps
before its capture. A copy of the bench whose resets come three ring edges
later, after the pull has completed, fails because no reset of the pull
groups meets a pull in flight.

``tests/fourstate/run_fourstate.sh`` runs the block in Icarus Verilog with
four-state values. It holds both resets for a few cycles and fails when a
control output is unknown after the reset has acted, when a port is ready
or valid during reset, or when a coarse clock gate passes no edge during
reset (R8). It found the ring node's start-marker register without a reset
on its first run. It was seen to fail with ``+no_reset`` and with the reset
term taken out of the gate enables.

Three more scripts judge the netlist of a placed or finished database.
``scripts/check_scan.py`` simulates the netlist with ``scan_en`` high and
shifts patterns through each of the 16 core chains and the ring chain,
failing when a chain does not show the pattern after exactly its recorded
length. ``scripts/check_power_idle.py`` simulates the netlist on the
workload and on the idle run, reads the activity into OpenROAD and
compares the standard-cell power of the two at the typical corner against
the 15% limit of the specification. Before the resets act, its bench
shifts zeros through every scan chain until all chain outputs are known.
Registers without a reset would otherwise start unknown in the four-state
simulation, and the gates of a netlist do not always mask them the way the
RTL does. On ``final-r2`` the window buffer's fill guard went unknown at
the reset release because of pass tags that were not yet loaded, and the
workload gave no result in 100,000 cycles. With the fill, the idle run
takes 9.33% of the full-load standard-cell power on ``final-r2``, and
9.14% on ``final-r1``, where the earlier bench gave 8.74% with part of the
idle logic held unknown. ``scripts/check_vt_mix.py`` counts instances by
threshold flavour and fails above 28% SLVT. They were seen to fail on a
chain cut in a scratch netlist, on a chain record one flop short, on a
netlist with too few annotated pins, on a netlist with one chain cut before
the power simulation, and on a netlist with every RVT cell swapped to SLVT.
``make own-checks`` runs them with the four-state, floorplan and
withdrawn-macro checks.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and runs the bench on each.
With the current bench it catches all 30 mutants drawn over all modules and
all 20 in control logic, against bars of 26 and 14, and replaced four more
that its proofs showed to change no output. Lines and branches are covered
in full by the design's bench alone. Two mutants that survived an earlier
bench are caught by tests built for them. The first was written into a
copy of the present RTL and failed ``ring_registers`` again:

=====================================================  ===================================================================
mutant                                                 test that catches it
=====================================================  ===================================================================
``config_sync`` capture of ``HEIGHT`` inverted         ring_registers. The pulled ``HEIGHT`` then follows the ring
                                                       side's copy, so a ``PICTURE`` beat that comes after the ring
                                                       side has taken the new set and before the core has gets the new
                                                       ``HEIGHT`` with the old ``FILTER_ENABLE``. The pictures released
                                                       18 and 19 cycles after the ``COMMIT`` match neither set.
reset of ``search_array`` alignment valid lost         core_reset. A reset of one cycle that meets the last row of a
                                                       pass lets that row through, and its pass leaves a running best
                                                       of cost 0 in the empty context. The first probe block in that
                                                       context then returns the bait block's position with cost 0.
                                                       One of the nine phases meets the last row.
=====================================================  ===================================================================

Known limits of the tests
-------------------------

* The bench runs only the top's default of 18 candidates, because the
  bench may not override parameters. The unit benches run the top bench's
  workload, so they run only that default too.
* The ``PICTURE`` beats that meet a pull are released at delays fitted to
  the pull's timing at the bench's clock periods, where a beat released 20
  cycles or more after the ``COMMIT`` takes the new set. The run fails when
  the first two pictures do not take the old set or the last does not take the
  new one, and the delays must then be moved.
* The lost reset of the alignment valid shows only under a core reset of
  exactly one cycle that meets the last row of a pass. The bench cannot see
  the passes, so it resets at every phase of the slot and keeps both contexts
  busy with queued blocks, and only one of the nine resets catches the mutant.
* ``picture_set`` runs outside the design's own bench, so a release judges
  the configuration timing of ``PICTURE`` beats only through
  ``ring_registers``, whose beats are released with the port idle.
* The status crossing bench judges ``config_sync`` alone, with zero-delay
  registers and ideal clocks, and not the laid-out block. ``make
  check-crossing`` runs it at the rated clocks only. At periods in a simple
  ratio, such as ``clk`` at 1.6 ns against 8 ns, the clock edges meet at
  few phases, so the bench does not reach the closest case there.
* The four-state simulation samples on the falling edge of zero-delay RTL
  and checks only control outputs and output beats, not internal state.
* The latency benches judge the valid, first and last flags of a read, not
  its data. The data is judged by the top-level bench.
