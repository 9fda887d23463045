Crossing fix: two faults of the ring crossing mended, both variants laid out again
=================================================================================

Two faults of the crossing between the ring domain and the core reached the
netlist, so commit e459490 changes the RTL and both variants were built
again from it in clean runs, ``final-r12`` (base) and ``compact-r4``.

The faults
----------

A ``PICTURE`` beat took the wrong set. ``seed_intake`` takes seed beats
into a two-entry port buffer and parses a ``PICTURE`` beat only once the
beats ahead of it have moved on, and ``boundary_tracker`` applied the set
that ``config_sync`` held as pending when it saw ``picture_start``. A set
whose pull completed while the beat waited behind a block (for its rows,
its strip, a context or output room) was applied to that picture, one
picture early. Now the beat's buffer entry takes the last pulled set as the
beat crosses the port, and the tracker applies that set. The pending flag
is gone, and with it the one surviving mutant of the earlier bench and its
proofs.

A short core reset tore ``STATUS``. A core reset cleared the status
request, and the load condition (``reset_n & ~status_req_q &
~status_ack_core``) held again at once, so the status word was reloaded
while the ring side could still hold the old request in its synchronizer
and write ``STATUS`` from the changing word. Now no status word is loaded
after a core reset until the first pull after it has completed. That
pull's round trip takes the ring side past two of its edges with the
status request low.

Each fault has a test that fails on the RTL before e459490 and passes on
it (commit fa96bae):

=========================  ==============================================  ==========================================
test                       before e459490                                  e459490
=========================  ==============================================  ==========================================
bench run ``picture_set``  ``BENCH FAIL``: block (128, 0) of the first     ``BENCH PASS``, 69 result beats, pictures
                           waiting picture cost 81 for 16383, not clean    2 and 5 taken behind 7 waiting blocks
``make check-crossing``    206 of 2,256 ``STATUS`` writes on a word        none of 2,228, the closest 19.56 ns
                           younger than 8 ns, the closest 6 ps
=========================  ==============================================  ==========================================

The sign-off function checks on e459490 and fa96bae passed: bench 16 of
16, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20,
with ``picture_set`` run as an extra bench by coverage and mutants.
