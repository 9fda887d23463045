Release 1.1: hand-off views of the released layout
==================================================

Release 1.1 changes the hand-off of release 1.0, not its layout. The
Liberty models are written from the block's flat timing as a late and an
early model of each mode and corner, the LEF and the models are committed
under ``views/`` and checked by sign-off's ``rebuilt`` check, and
``make signoff`` builds the views before the sign-off run. Three runs
decided it.

final-r9: the layout repeats
----------------------------

Run ``final-r9`` is a clean ``make signoff FLOW_CORES=12 FLOW_CPUS=0-11``
in a fresh clone of commit 9764c37 (the documents of release 1.0), with an
empty build folder, on a machine that had lost the earlier build folders.
It took 2 hours 15 minutes (21:13 to 23:28 UTC), with trial sessions of
the characterisation beside it. It repeated ``final-r8`` at every stage
that its record gives:

====================  ===========================================  =========
figure                final-r8                                     final-r9
====================  ===========================================  =========
clock tree (flow)     3,587 hold buffers                           the same
global route (flow)   4,380 hold buffers                           the same
ECO round, before     setup -7.1 ps, hold -12.2 ps, 15 endpoints   the same
ECO round, changes    35 cells added, 1 resized, 66 nets again     the same
ECO round, after      setup +25.0 ps, hold +5.2 ps                 the same
sign-off setup        +29.112 ps at SS                             the same
sign-off hold         +18.2, +12.5, +5.347 ps                      the same
placed cells          52,145, 4,402 hold buffers                   the same
power at TT           82.504 mW                                    the same
IR, VDD and VSS       1.46%, 1.38%                                 the same
====================  ===========================================  =========

Sign-off ended ``SIGNOFF PASS brezice_gdr: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with ``record`` among the
passed checks, and every project script passed.

Where final-r7 parted
---------------------

Commits ca47dea (``final-r7``) and 78d42cf (``release-r1``) differ only in
documents and in ``runs/signoff.csv``, which the flow does not read, and
both runs used ``FLOW_CORES=12 FLOW_CPUS=0-11`` in a fresh clone. Their
records give the same clock tree and global route to the buffer. The first
difference is in the figures ahead of the ECO round, that is in the
result of detailed routing: ``final-r7`` reached it with setup -5.3 ps,
hold -13.2 ps and 10 slew misses, and ``release-r1``, ``final-r8``,
``final-r9`` and ``final-r10`` with -7.1 ps, -12.2 ps and none. The build
folders and logs of those runs were lost with the earlier machine, so the
router's own reports (violations after each pass, guides, run time)
cannot be compared, and the records name no other difference in inputs
or command. The cause is not known. No routing run was spent on it.

Models
------

``make views`` now writes the models from the flat timing
(``flow/port_timing.tcl``, ``flow/liberty_model.py``) instead of
``write_timing_model``. Four traps came up on the way, each found on the
views of ``final-r9``:

* ``set_input_transition`` left every port's slew at 0 ps, in ``sta`` and
  in ``openroad``, with or without a driving cell. The script annotates
  the slews on the port vertices (``sta::set_annotated_slew``), clears
  them before each point and reads them back, since an annotation over an
  old one did not always take.
* ``set_drive 0`` left the SDC's ``BUFx2`` driving cell in place, so the
  flat timing of release 1.0's comparison, and its models, carried that
  driver. The script leaves ``set_driving_cell`` out while it reads the
  SDC. Without the driver the mean ``clk`` arrival at SS is 394.8 ps,
  against sign-off's 458.6 ps with it.
* In ``shift``, holding ``scan_en`` at the port stops every clock gate's
  rising edge in OpenSTA, and the first ``shift`` models had no arc for
  ``scan_out`` and 5 of the 16 ``scan_in``. The script now holds the 8,991
  scan flops' enables and leaves the gates free: 437 ports have arcs in
  ``shift`` and 436 in ``func`` (``scan_en`` has none there), which is
  every port that the sign-off configuration does not list as unread or
  constant.
* Three arcs read back 0.001 ps under the flat figure at 10 ns, from
  OpenSTA's single-precision times. The models move every figure 0.01 ps
  to the pessimistic side before rounding.

On the views of ``final-r9`` the comparison passed: 20,916 arcs, none
optimistic, 0.01 to 0.02 ps pessimistic at both points, in ``func`` and
``shift`` at SS, TT and FF. The copy of the ``func`` SS late model with
its first setup table 10 ps smaller (``cur_valid``) failed it, as it
should. A trial of the characterisation on sign-off's SS extraction gave
the same 1,740 ``func`` figures at the first point as the flow's, and the
two files differ only in their date line.

A trial between the points, at 40 ps of slew and 18 fF, found the models
optimistic on half to two thirds of the ``func`` arcs, by at most 3.0 ps at
SS, 2.4 ps at TT and 4.0 ps at FF (``runs/final-r9_model_midpoint.txt``).
The tables interpolate in straight lines between two points, and the
worst path of a port changes with the slew. This is open: a middle point
on each axis would reduce it, at about twice the characterisation
time.

final-r10: the release run
--------------------------

Run ``final-r10`` is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=12
FLOW_CPUS=0-11`` in a fresh clone of commit 7a73432, the commit that adds
the views of ``final-r9`` under ``views/``, with an empty build folder and
nothing reused. It took 2 hours 6 minutes (23:42 to 01:48 UTC): the layout
in 1 hour 38 minutes, the views in 15 minutes, and the sign-off run in 12
minutes beside the project's own checks.

The layout repeated ``final-r9``. The clock tree stage inserted 3,587 hold
buffers and global route 793 more, and the ECO round read::

    before  setup WNS    -7.1 ps  hold WNS   -12.2 ps  hold endpoints under 5 ps: 15  slew violations: 0
    changes: 35 cells added, 1 resized or moved, 66 nets routed again
    after   setup WNS    25.0 ps  hold WNS     5.2 ps  hold endpoints under 5 ps: 0  slew violations: 0

The final netlist and DEF equal those of ``final-r9`` past the DEF's date
line, the 12 Liberty models and the LEF that ``make views`` built equal
the committed ones byte for byte, and the sign-off report differs from
``final-r9``'s in no figure but the run time of one simulation.

Sign-off::

    PASS  rebuilt      13 of 13 items passed, 3 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brezice_gdr: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` came out unchanged, so the recorded figures are still
those of ``final-r8``. Every project script passed (``own-checks: all
passed``): the withdrawn macro, the floorplan and scan plan, four-state
reset, Vt mix (13.7% SLVT), scan shift on 17 chains, idle power (10.52%)
and the hand-off views::

    views_load: PASS, brezice_gdr placed in a 264.762 x 194.4 um top, 711 pins reached by global route
    compare_models: PASS, 20916 arcs compared in func shift at SS TT FF, none optimistic, pessimism at P1 within 5.0 ps
    check-model-optimistic: PASS, the comparison fails a model with one setup table 10 ps smaller

=====================  ==========================  ==========================
figure                 final-r8                    final-r10
=====================  ==========================  ==========================
setup at SS, TT, FF    +29.1, +175.1, +259.3 ps    +29.1, +175.1, +259.3 ps
hold at SS, TT, FF     +18.2, +12.5, +5.3 ps       +18.2, +12.5, +5.3 ps
clock slew at TT       31.8 ps                     31.8 ps
port skew at SS        45.9 ps                     45.9 ps
placed cells           52,145                      52,145
power at TT            82.50 mW                    82.50 mW
IR, VDD and VSS        1.46%, 1.38%                1.46%, 1.38%
=====================  ==========================  ==========================

The views that ``final-r10`` built, with size and SHA-256, are listed in
``runs/final-r10_views_manifest.txt`` (``build/views/MANIFEST.txt``): the
GDS, DEF, both netlists, SPEF, LEF, the 12 Liberty models, the SDC and the
characterisation. Its clock tables, port timing comparison, pin tables,
drop maps and the layout picture are under ``runs/`` with the prefix
``final-r10``.

Release run
-----------

The release commit is the commit that adds this record up to here and the
documents of the released layout. It changes no input of the flow or of
sign-off against 7a73432. Its release run is ``signoff run
signoff/brezice_gdr.toml --release -j 8 --out build/signoff-release`` in a
fresh clone of that commit whose ``build`` is the build folder of
``final-r10``, so the layout is the one that the clean run of 7a73432
built, and the release commit's own layout was not built again.

Result, on commit 2d2d620 (tag ``v1.1``), 01:58 to 02:09 UTC::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  slack        36 of 36 items passed, 96 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS brezice_gdr: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives the verdict PASS with ``release`` true. ``record``
compared every figure with ``runs/signoff.csv`` and passed. The four not
applicable, in the command's words: the configuration freezes nothing; the
kit has no antenna rules; no macro is a hardened block with a GDS and no
netlist; no ``[[fault]]`` is listed for this run. CI (``.ci/run``, pinned
to three cores on the same machine) passed on 7a73432 and on 2d2d620.

Correction
----------

Added on 2026-12-24. Two statements of the section *Models* do not hold,
and the models of this release are optimistic. The record *Port timing
models checked between their points* gives the measurements.

* ``set_input_transition`` does set a port's slew in ``sta``. The 0 ps
  above is what ``set_drive 0`` gives, which the trials had put on the
  inputs to take out the SDC's driving cell: on a port without a driving
  cell it sets an ideal driver, which OpenSTA takes ahead of any input
  transition.
  ``tests/handoff/input_transition.tcl`` keeps the case of one buffer and
  one flop.
* The annotated slews were not the stimulus a chip gives, since they left
  out the wire of each port's net inside the block, and the output loads
  other than the SDC's 4 fF did not reach the parasitics of the output
  nets. The flat timing compared with carried both faults, so the
  comparison passed. Against the corrected characterisation the models of
  this release are up to 13.1 ps optimistic at the first point and up to
  85.8 ps at 32 fF (``cur_ready`` at SS).

The trial between the points (``runs/final-r9_model_midpoint.txt``) was
measured with the same faults. The views have been rebuilt from the same
layout without them.

