Release 1.0: final-r8 and the release run
=========================================

Run ``final-r8`` is a clean ``make signoff FLOW_CORES=12 FLOW_CPUS=0-11``
in a fresh clone of commit 00028ac, with an empty build folder. It took
2 hours 10 minutes (15:54 to 18:04 UTC); CI (``.ci/run``) ran on the same
machine beside it for its first 15 minutes, and the first detailed route
took 51 minutes against about 35 in earlier runs. Commit 00028ac adds the
setup repair of the ECO round (``flow/hooks/drt_post.tcl``) to the flow of
``final-r7``.

Stages
------

The clock tree stage gave 3,587 hold buffers, as in ``final-r7`` and
``release-r1``. The ECO round (``5_2_eco.rpt``):

    before  setup WNS    -7.1 ps  hold WNS   -12.2 ps  hold endpoints under 5 ps: 15  slew violations: 0
    changes: 35 cells added, 1 resized or moved, 66 nets routed again
    after   setup WNS    25.0 ps  hold WNS     5.2 ps  hold endpoints under 5 ps: 0  slew violations: 0

The "before" line equals that of ``release-r1``: this time detailed
routing repeated the route of ``release-r1``, not that of ``final-r7``.
The setup repair swapped one cell's Vt flavour (the inverter ``_74691_``
on the path from ``fetch_valid`` to the enable of gate ``_76391_``, as in
the trial on ``release-r1``); hold repair added 35 buffers.

Sign-off of final-r8
--------------------

Inside ``make signoff`` the verdict was ``SIGNOFF FAIL brezice_gdr (not
signed off): 28 passed; failed: record``, the one failing item being::

    fail setup_slack_ns: 0.029112, recorded as 0.000532 (within 0.0222)

Setup at SS moved from the +0.5 ps of ``final-r7``, recorded in
``runs/signoff.csv``, to +29.1 ps: the change that the setup repair was
made for. Every other check passed, and every project script passed
(withdrawn macro, floorplan and scan plan, four-state reset, Vt mix 13.7%
SLVT, scan shift on 17 chains, idle power 10.52%).

The sign-off run was then repeated in the same clone on the same layout
with ``--record`` (``signoff run signoff/brezice_gdr.toml --record --out
build/signoff-record``), which ended ``SIGNOFF PASS brezice_gdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and wrote the figures
now in ``runs/signoff.csv``.

===================  =======================  ========================
figure               final-r7                 final-r8
===================  =======================  ========================
setup at SS, TT, FF  +0.5, +161.3, +250.0 ps  +29.1, +175.1, +259.3 ps
hold at SS, TT, FF   +18.9, +13.3, +5.0 ps    +18.2, +12.5, +5.3 ps
clock slew at TT     33.1 ps                  31.8 ps
port skew at SS      45.5 ps                  45.9 ps
placed cells         52,147                   52,145
hold buffers         4,405                    4,402
power at TT          82.51 mW                 82.50 mW
IR, VDD and VSS      1.46%, 1.38%             1.46%, 1.38%
===================  =======================  ========================

Release run
-----------

The release commit is the commit that adds this record's first part and
the figures of the recorded run. Its release run is ``signoff run
signoff/brezice_gdr.toml --release --out build/signoff-release`` in the
clone of ``final-r8``, fast-forwarded to that commit: no input of the flow
or of the sign-off changed, so the layout is that of ``final-r8``, and the
``record`` check compares the run with the figures just recorded. The
layout was not built again from a clean checkout of the release commit
itself.

Result, on commit cb8cf27 (tag ``v1.0``), 18:15 to 18:25 UTC::

    SIGNOFF PASS brezice_gdr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``record`` passed (17 of 17 items), ``slack`` 36 of 36. The not
applicable, in the command's words: the configuration freezes nothing; no
``[[rebuilt]]`` view is listed; the kit has no antenna rules; no macro is a
hardened block with a GDS and no netlist; no ``[[fault]]`` is listed for
this run. Nothing was open or unchecked in the command's report.

Not done for final-r8: ``make views``, ``make handoff-views``, the routed
picture, and the clock and port-skew excerpts were not made again; the
views, tables and picture in the repository are those of ``final-r7``,
whose layout differs from ``final-r8`` by its detailed route and one
inverter's Vt flavour.
