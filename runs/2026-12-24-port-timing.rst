Port timing models checked between their points
================================================

The Liberty models of release 1.1 were exact at the two points of each
table axis, and a trial at 40 ps and 18 fF had found them up to 4.0 ps
optimistic in between (``runs/final-r9_model_midpoint.txt``). We rebuilt
the views of the ``final-r10`` layout with tables of three points on
each axis and compared them with flat timing at the table points and in
the middle of every interval. On the way the characterisation itself
turned out to be wrong in two places, and the models of release 1.1 were
much further off than the trial said. No layout stage was run.

What was wrong
--------------

The release characterisation annotated each slew on the port's vertex.
The annotation reaches the pins at the far end of the port's own net
unchanged, so the wire from the pin to the first cell did not slow the
edge. On ``clk`` at SS that wire turns a 0 ps edge into 42.7 ps at
``clkbuf_0_clk/A`` and delays the whole tree by 13 ps. We now set the
slew with ``set_input_transition``, which does work in this OpenSTA. The
0 ps that the release record reports for it is what ``set_drive 0``
gives, and its trials had put ``set_drive 0`` on the inputs to take out
the SDC's driving cell. On a port without a driving cell that sets an
ideal driver, which holds the port's slew at 0 ps whatever input
transition is given, before or after it. With the
SDC's ``BUFx2`` in place the ports have the buffer's slew (122.9 ps at
``clk`` at SS), and ``set_drive 0`` does not change it::

    none driver, set_input_transition 80: clk 80.000000 fetch_valid 80.000000
    none driver, set_drive 0, set_input_transition 80 again: clk 0.000000 fetch_valid 0.000000
    buffer driver, set_drive 0, set_input_transition 80 again: clk 122.897636 fetch_valid 60.042881

OpenSTA reduces the parasitics of a port's net with the port's load at
the first delay calculation, which is the SDC's 4 fF, and keeps that
reduction when ``set_load`` changes. A later load smaller than the reduced
net changed nothing, and a larger one replaced the net's wire. On
``cur_ready``, whose net inside the block has 19.2 fF of wire, the
earliest change at SS read 567.8 ps at 4, 11 and 18 fF, 559.6 ps at
25 fF and 572.5 ps at 32 fF. With the extraction read again after each
load it reads 567.8, 585.8, 603.2, 620.0 and 637.3 ps. The
characterisation now reads the extraction again at every new load and
checks each output net's wire capacitance at every point. With the read
left out, it stopped at the first new load::

    port_timing: the point's slews or loads did not take: cur_ready wire 12.158 fF for 19.158 fF,
    fetch_ready wire 0.000 fF for 3.138 fF, ...

The comparison of release 1.1 passed because the flat figures it
compared with carried the same two faults. Against the corrected
characterisation the release 1.1 models were optimistic at the points of
their own tables by:

======  ==================  ===================  ===========================
corner  at the first point  at any table point   worst arc
======  ==================  ===================  ===========================
SS      13.1 ps             85.8 ps              ``cur_ready`` latest, 32 fF
TT      12.2 ps             70.5 ps              ``cur_ready`` latest, 32 fF
FF      10.2 ps             65.1 ps              ``cur_ready`` latest, 32 fF
======  ==================  ===================  ===========================

The ``func`` and ``shift`` models agree in these figures. At the first
point the whole clock tree is late by the wire of the ``clk`` net, which
moves every arc, and at 32 fF the outputs with long nets inside the block
lose most.

Tables and middles
------------------

With the corrected figures, two points on each axis leave the straight
lines up to 3.1 ps short of the flat timing in between at SS. A third
point halves that to 1.1 ps at the new middles, and
``flow/liberty_model.py`` now moves the table points beside a middle to
the pessimistic side until the line covers it, leaving the first point
as measured. ``flow/compare_models.py`` compares all 25 points of the
grid, and ``make check-model-optimistic`` must see the shrunk setup table
fail at table points and in the middles::

    func SS C0D0 cur_valid setup rise clk: model 38.490 is optimistic against flat 48.478 by 9.988 ps (table point, _76423_/ENA)
    func SS C0D1 cur_valid setup rise clk: model 41.935 is optimistic against flat 51.797 by 9.862 ps (middle, _76423_/ENA)
    check-model-optimistic: PASS, the comparison fails a model with one setup table 10 ps smaller, at table points and middles

``make handoff-views`` on the rebuilt views::

    compare_models: PASS, 261450 arcs compared in func shift at SS TT FF at 25 points each, none optimistic, pessimism at the first point within 5.0 ps
    input_transition: PASS, set_input_transition sets the port slew, and set_drive 0 holds it at 0
    model_limits: PASS, the model's max_capacitance and max_transition flag loads and slews beyond its tables

The comparison is kept in ``runs/final-r10_port_timing_midpoints.txt``.

Run time
--------

The characterisation searched each input port on its own, about 80 ms a
search whatever the port, and 2,072 searches a point made a point take
about 220 s in either mode. The "no common period" warnings of ``func``
came with every search but cost nothing, and they are now suppressed.
The inputs are now searched in ten groups whose members reach no common
pin, so the worst path at each endpoint belongs to one port. On ``func``
SS at 0 ps and 4 fF and on ``shift`` FF at 80 ps and 32 fF the groups
gave the same 1,152 and 1,158 figures, to the endpoint, as the searches
port by port, in 8.4 and 6.2 s against 278 and 296 s.

======================  =======  ==========  ==========
``make views``          threads  wall        CPU
======================  =======  ==========  ==========
release 1.1, final-r10  12       15 min      n/a
first rebuild           3        21 min 53   64.3 min
second rebuild          3        23 min 0    61.8 min
======================  =======  ==========  ==========

The rebuilds ran six sessions on three cores, so each ran at about half a
core. The longest session, ``shift`` at SS, took 1,357 s that way, about
11 minutes of one core, so ``make views`` at 12 threads should take
12 to 13 minutes. That was not measured, as cores 0 to 11 were in use.
The measured grid has 25 points against four, and a point now takes
about 12 s of one core against 220 s.

Manifest
--------

Two ``make views`` of the ``final-r10`` layout, one before and one after
the last change to the ``scan_en`` pass, wrote the same ``MANIFEST.txt``
byte for byte (``runs/final-r10_views_manifest_repeat.txt``). The GDS is
the flow's ``6_final.gds`` with the dates of its 201 library and
structure records written as zeros. A copy of it with other dates gave
the same file, and KLayout compared the result equal to the original.
The SPEF differs from the flow's only in its ``*DATE ""`` line, and the
characterisation's header names no folder. Both builds copied the same
``6_final.gds`` and ``6_final.spef``, since no layout stage was run, so
the dates of a GDS and SPEF written again by the flow were not seen to
go; the copy with other dates stands in for that.

Not checked
-----------

The models were compared at the 25 points only, not between them and
not at loads under 4 fF. The views of the ``compact`` variant were not
built. Sign-off was not run on the rebuilt views, so its ``rebuilt``
check has not yet compared them.
