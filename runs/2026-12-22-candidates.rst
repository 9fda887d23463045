Choice of CANDIDATES from the first synthesis
=============================================

The specification sets ``CANDIDATES`` after the first synthesis, within 16
to 24, to bring the placed instance count nearest 50,000. The first full
run (``trial-c16``) synthesized and placed the design at 16 candidates.
Synthesis alone was then repeated at 17 to 20 candidates with the same
script and settings (``synth-c17`` to ``synth-c20``), each in its own work
folder.

==========  ==========  =================  ===============================
run         CANDIDATES  synthesized cells  placed instances
==========  ==========  =================  ===============================
trial-c16   16          43,794             47,661 (measured)
synth-c17   17          44,466             48,380 (estimate)
synth-c18   18          46,066             50,120 (estimate), 49,904 (trial-c18)
synth-c19   19          47,403             51,580 (estimate)
synth-c20   20          48,645             52,930 (estimate)
==========  ==========  =================  ===============================

The estimates scale the synthesized count by the ratio that ``trial-c16``
showed from synthesis to detailed placement (1.088), which covers taps,
port buffers and repair buffers. Every count from 16 to 21 candidates keeps
``PASSES`` at 4 and the block interval at 36 cycles. We took 18 candidates,
whose estimate lies nearest 50,000. The growth is not linear in the count,
since the compare tree and the aligner change shape with it.

The bench vectors follow the top's default, so ``tests/gen_cases.py``
regenerated them at 18 candidates. All twelve bench runs passed, the unit
benches measured a read latency of 2 and a pass loop of 9, and the
four-state simulation passed.

``trial-c16`` at detailed placement, slow corner, scan flops and clock
gates in, ideal clocks::

    detailedplace__design__instance__count  47661
    detailedplace__timing__setup__ws        41.5191
    detailedplace__timing__setup__tns       0
    detailedplace__timing__hold__ws         -6.55459
    detailedplace__design__instance__utilization  0.568149

The placed run at 18 candidates (``trial-c18``) then measured 49,904
instances at detailed placement, 45,691 standard cells, 4,202 taps and the
11 macros.
