Global route of cts-r1
======================

Run ``grt-r1`` routed the clock tree database of ``cts-r1`` globally on M2
to M7 with the platform's layer adjustment of 0.25, then repaired design,
setup and hold at both corners on the global-route parasitics.

The router needed 10 of its 30 extra iterations and ended with no
overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              533776        201498           37.75%             0 /  0 /  0
    M3              728638        203192           27.89%             0 /  0 /  0
    M4              559225        160012           28.61%             0 /  0 /  0
    M5              620892         56018            9.02%             0 /  0 /  0
    M6              494438         72336           14.63%             0 /  0 /  0
    M7              498885          9076            1.82%             0 /  0 /  0

M2 is the busiest layer at 38% on average. No congestion report was
written, since nothing overflowed, so the bank channels and their mouths
are judged only by the absence of overflow there. The detailed route
(``route-r1``) shows whether they route clean.

The global-route wires moved the clock arrivals against the placement
estimate. Hold repair found 743 endpoints, worst -53 ps at the write data
registers of the window banks (``u_window_buffer.gen_bank[7].u_bank.write_data_q[59]_reg/D``),
and inserted 1,906 more buffers to reach +10 ps. Setup at ``clk`` stayed
met (+7.3 ps at the slow corner).

The only setup misses (-4.2 ps, TNS -112 ps) are in the ``path delay``
group: ``scan_en`` into the scan enable pins of ``ring_clk`` registers,
held to one core clock period by the crossing bound. The flow's SDC leaves
``scan_en`` free and times it against ``clk`` at 1.111 ns. In ``func``
sign-off holds it at 0, and in ``shift`` the bound is 10 ns, so these paths
need no repair.

=========  ===========  ========  =========  ========  ==============
run        setup WNS    TNS       hold WNS   overflow  cell area
=========  ===========  ========  =========  ========  ==============
cts-r1     +4.9 ps      0         +9.5 ps    n/a       17,339 um2
grt-r1     -4.2 ps      -112 ps   +6.8 ps    0         17,487 um2 (61%)
=========  ===========  ========  =========  ========  ==============

Hold buffers now number 10,266 (3,170 within 10 um of an SRAM), and the
block holds 57,912 cells, 4,202 taps and 11 macros.
