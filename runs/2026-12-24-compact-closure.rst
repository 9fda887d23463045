Compact closure
===============

The floorplan of ``compact-t1`` (bank block north-east) was taken to the
GDS twice at the pinned 12 threads, as ``compact-r1`` in the working
build and as ``compact-r2`` from a fresh clone of commit c0e69c2 with an
empty build folder.

compact-r1
----------

Through global route ``compact-r1`` repeated ``compact-t1``, run at 6
threads, to the figure (setup +2.28 ps, hold +8.24 ps, 2,897 hold
buffers). Detailed routing then kept four violations from its 8th pass to
its 64th::

    violation type: Metal Spacing
        srcs: inst:u_window_buffer.gen_bank\[6\].u_bank.u_ram net:u_window_buffer.bank_read_data\[128\]
        bbox = (164.8240, 82.9920) - (164.8480, 83.0400) on Layer M4

All four lie on the line where the two bank rows abutted (y = 82.992 um),
one at each north bank's lowest read data pin. That pin lies on the
bank's bottom edge, so its wire stands closer than the M4 spacing to the
obstruction of the bank below, and no route can avoid it. The rows now
stand 0.96 um apart (``BREZICE_ROW_GAP_UM``, 20 M4 tracks), and the
floorplan check holds the gap. The run was stopped in its ECO round.

compact-r2
----------

The gap moved the placement, and ``compact-r2`` read worse than the trial
before routing and better after it:

=====================================  ===========  ===========
figure                                 compact-t1   compact-r2
=====================================  ===========  ===========
placement, setup at SS                 +27.0 ps     +20.2 ps
clock tree, setup at SS                +5.3 ps      +0.7 ps
global route, setup at SS              +2.3 ps      +12.4 ps
global route, hold at FF               +8.2 ps      -14.2 ps
hold buffers at global route           2,897        3,455
ECO round, before (setup / hold)       n/a          +26.6 / -19.0 ps
ECO round, after (setup / hold)        n/a          +29.2 / +4.9 ps
hold buffers at the end                n/a          3,474
router violations at the end           n/a          0
=====================================  ===========  ===========

The hold miss at global route lay on four write data inputs of bank 5::

    u_window_buffer.gen_bank[5].u_bank.u_ram/wd_in[7] (fakeram_256x64)  381.22  367.06  -14.17 (VIOLATED)

Bank 5's clock buffer stands at its tap, 46 um west of the bank's clock
pin, as the tap rule wants. On the global-route wires the clock reached
the pin at 329.3 ps at FF, 71 ps of it on the buffer's wire, against
275.7 ps in the clock stage, which tunes the taps on placement wires, so
the SRAM captured late. The ECO round
on extracted wires added 77 cells, and it closed hold at 4.9 ps in the
flow's own figures. In the base the same taps stand up to 132 um away,
so this is not new to the compact variant. Detailed routing ended at 0
violations in its 8th pass, and the ECO route again at 0.

The stages took 1 min 30 s (floorplan), 9 min 50 s (global placement),
5 min 52 s (clock tree), 7 min 52 s (global route) and 1 h 27 min
(detailed route with the ECO round), with ``compact-r1``'s routing on the
same cores for the first 25 minutes. The global route stage was started a
second time after its first start was stopped by mistake, and gave its
figures from that second start.

Sign-off of compact-r2
----------------------

The views of ``compact-r2`` were committed under ``views/compact/`` with
the bump feed points of its M9 straps (commit d07030e), and sign-off ran
again on the same build with ``--record`` from a clone of that commit.
It passed 28 checks, ``rebuilt`` (13 of 13), ``slack``, ``routing``,
``drc``, ``lvs``, ``ir`` and ``goals`` (die area 24,254.9 um2 against
24,284) among them, and failed ``clocks``::

    fail port_skew/func/SS/clk: 0.075732 ns (at most 0.05555), u_window_buffer.gen_bank[7].u_bank.write_data_q[17]_reg/CLK at 0.5671, mean 0.4914; 1 of 1050 port registers over

The register takes its clock from leaf ``clkbuf_leaf_55__39614_`` of the
clock gate of the bank write data. That leaf hangs on a branch net of
52 fF with a 56.8 ps slew and itself takes 113.9 ps at SS, against about
30 ps for a leaf next to its driver, so its whole group arrives late. The
gate balance looks only at gate groups, and this group as a whole stayed
within its 20 ps bar. The item is on ``signoff/pending`` under
``brezice_gdr-compact`` alone, and the layout is not signed off.

Every project script passed on ``compact-r2`` in its ``make signoff``:
withdrawn macro, floorplan and scan plan (compact targets), four-state
reset, Vt mix (SLVT 14.0%), scan shift through all 17 chains, idle power
(10.10%) and the hand-off views (``runs/compact-r2_port_timing.txt``).

========================  ================================================
file                      content
========================  ================================================
``compact-r2_*``          pin tables, clock figures, port timing, manifest,
                          drop maps
``brezice_gdr-compact_``  the routed picture
``routed.png``
========================  ================================================
