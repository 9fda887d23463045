Clean run final-r7: SIGNOFF PASS
================================

Run ``final-r7`` is a clean ``make signoff SIGNOFF_FLAGS=--record
FLOW_CORES=12 FLOW_CPUS=0-11`` in a fresh clone of commit ca47dea, with an
empty build folder: synthesis, floorplan, placement, clock tree, global
route, detailed route with the ECO round, fill, GDS, then the whole
sign-off run beside the project's own checks and the drop maps. It took
1 hour 38 minutes (12:13 to 13:51 UTC). Commit ca47dea carries the clock
tree of commit 688da97 (gate balance with a reach of 120 um) and an empty
pending list.

Stages
------

Flow figures at each stage (setup at SS, hold at FF, the flow's own
parasitics):

====================  ==========  ==========  ============  =========================================
stage                 setup WNS   hold WNS    hold buffers  other
====================  ==========  ==========  ============  =========================================
clock tree            +18.5 ps    +8.7 ps     3,587         equal to ``cts-r14``
global route          +0.4 ps     +1.5 ps     4,380         overflow 0
ECO round, before     -5.3 ps     -13.2 ps                  16 hold endpoints under 5 ps, 10 slew misses
ECO round, after      -5.3 ps     +5.0 ps                   37 cells added, 66 nets routed again
final                 -5.3 ps     +5.0 ps     4,405         router violations 0, 59% utilization
====================  ==========  ==========  ============  =========================================

The clock tree stage is the same, to the hold buffer, as ``cts-r14``, the
stage of commit 688da97 on the placement of ``final-r6``: the flow repeats
at a fixed thread count, and nothing ahead of the clock tree changed
between the two. Its gate balance fed 73 gates from copies of buffers
ahead of them and removed 49 buffers; after repair 3 of 71 gate groups are
over 20 ps late, the latest at +21.4 ps (``4_cts_gate_balance.rpt``).

The flow's setup figure at SS falls from +18.5 ps at the clock tree to
-5.3 ps at the end, on the path from the input ``fetch_valid`` to the
enable of clock gate ``_76391_``. Sign-off reads that path at +0.5 ps.

Sign-off
--------

``SIGNOFF PASS brezice_gdr: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The six not applicable, in the
command's words: the configuration freezes nothing; no ``[[rebuilt]]`` view
is listed; the kit has no antenna rules; no macro is a hardened block with
a GDS and no netlist; no ``[[fault]]`` is listed for this run; 15 figures
were written to ``runs/signoff.csv``, not compared.

================  =====================================================================
figure            final-r7
================  =====================================================================
setup             +0.5 ps at SS (``fetch_valid`` to ``_76391_/ENA``), +161.3 ps TT, +250.0 ps FF
hold              +18.9 ps SS, +13.3 ps TT, +5.0 ps FF
clock slew        33.1 ps at TT, ``u_pass_sequencer.segment_block_row[30]_reg/CLK``
port skew         45.5 ps at SS, ``u_merge_filter_gate.stage3_q[5]_reg`` (early), 0 of 1,049 over
placed cells      52,147, of which 4,405 hold buffers
power             82.51 mW at TT, 65.47 mW of it in the SRAMs (estimate)
IR                VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV)
mutants           29 of 30 caught (1 proved equivalent); control 20 of 20
================  =====================================================================

Port skew at SS against ``final-r6``, by ``flow/report_port_skew.tcl``
with sign-off's SS parasitics and each run's own port register list
(``runs/final-r7_clocks.txt``):

==============  ============  ============  ============
run             earliest      latest        over 55.6 ps
==============  ============  ============  ============
final-r6        -44.8 ps      +70.2 ps      1
final-r7        -45.5 ps      +44.0 ps      0
==============  ============  ============  ============

The port register lists of the two runs (both clocks, from sign-off's SS
audit) differ by four registers each way, and each of the eight is the
first or last flop of a scan chain in one run and not in the other
(``scan_chains_cts.json`` of each run): the chains are reordered after the
clock tree by leaf arrival, so the flops next to the ``scan_in`` and
``scan_out`` ports change from run to run. The late register of
``final-r6``, ``u_result_packer.done_queue_q[3][7]_reg``, was such a chain
end, and it is not a port register in ``final-r7``. This
explains the count of 1,049 against 1,050 noted in the clock pass record.

Project checks
--------------

All pass on ``final-r7`` (``make own-checks`` inside the run):

- withdrawn macro: none of 30 inputs holds ``fakeram7_256x256`` or its
  footprint;
- floorplan and scan plan: outline, 11 macros, 711 pins, 16 core chains of
  552 to 553 flops and the ring chain of 158;
- four-state reset: no unknown control output or output beat, every gate
  open in reset;
- Vt mix: SLVT 13.7% of 52,147 instances (limit 28%);
- scan shift: 1,755 shift cycles at 10 ns through all 17 chains;
- idle power: 10.52% of the workload's standard-cell power (2.10 mW
  against 20.00 mW, limit 15%).

After the run, in the clone: ``make views``, ``make handoff-views``
(``runs/final-r7_port_timing.txt``) and ``make routed-image`` (the
picture ``runs/brezice_gdr_routed.png``).

Weaknesses seen
---------------

- Setup at SS has 0.5 ps of margin in sign-off and misses by 5.3 ps in
  the flow's own timing. The gate balance takes the clock of a late gate
  group from early in the tree, which shortens the time for the gate's
  enable; the input budget of ``fetch_valid`` counts from the mean
  register arrival, not from the gate's. No run has tried to mend it.
- The hold buffers are 4,405, against 3,587 at the clock tree stage: hold
  repair at global route added 793.
- The flow's stock final report lists 6 hold misses at FF (worst -2.2 ps),
  since it reads one parasitics file for all corners; sign-off, with the
  parasitics of each corner, reads +5.0 ps worst.
