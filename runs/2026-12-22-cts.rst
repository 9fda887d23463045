Clock tree with the SRAM clocks on the register tree
====================================================

Run ``cts-r1`` built the tree on the placed database of ``place-r2``. The
SRAM clock pins are taken off the clock net before the tree builder runs
(``flow/hooks/cts_pre.tcl``), so it builds no macro tree for them. Clock
wires are estimated with the M5 resistance, and the tree uses BUFx12 only.

The tree builder split ``clk`` into a tree for the 278 ungated registers and
one for the 59 clock gates directly on ``clk``, and balanced the gated
subtrees with chains of up to nine delay buffers. The coarse gates sit 3
(``u_cg_search``) to 6 (``u_cg_read``) buffers below the clock port. The
insertion delay is about 480 ps at the slow corner and 280 ps at the fast
one.

After the tree, ``flow/hooks/cts_post.tcl`` gives each SRAM its own BUFx4
next to its clock pin, fed from the ungated tree net whose arrival puts the
pin about 50 ps ahead of the mean register arrival at the slow corner. The
tap wire's delay is only known after the buffer is placed, so the taps are
moved in four rounds by the measured error. The SDC is then read again
with ``clock_tree_built`` set, and timing is repaired at both corners with
a hold margin of 10 ps.

SRAM clock offsets after the taps (mean register arrival minus the SRAM's)::

    SRAM                                     slow_ps early_ps  fast_ps early_ps
    u_merge_filter_gate.u_colloc_store.u_ram   435.8     46.9    248.0     32.1
    u_merge_filter_gate.u_flag_map0.u_ram      444.1     38.6    254.3     25.8
    u_window_buffer.gen_bank\[0\].u_bank.u_ram 447.0     35.8    259.3     20.8
    u_window_buffer.gen_bank\[2\].u_bank.u_ram 450.0     32.8    271.5      8.5
    u_window_buffer.gen_bank\[7\].u_bank.u_ram 447.8     35.0    269.7     10.4

The offset came out at 33 to 47 ps at the slow corner but only 9 to 32 ps
at the fast corner, where hold is checked, because the taps lie on delay
chains whose delay shrinks with the corner. Even so, hold repair put only
13 buffers on SRAM inputs (12 on ``wd_in``, 1 on ``ce_in``), against the
planned 4,700 without an offset.

Hold repair inserted 8,360 buffers in all, of which 2,837 lie within 10 um
of an SRAM. Tracing each chain to its end gives the cause:

=========================  ============
hold chain ends at         buffers
=========================  ============
scan input (SI) of a flop  5,776
data input (D) of a flop   688
other logic                1,883
SRAM input                 13
=========================  ============

The scan paths dominate. At the fast corner the registers' clock arrival
spreads from 258 to 317 ps: the ungated and coarse-gated registers lie at
258 to 297 ps, and those behind fine gates directly on ``clk`` at 274 to
317 ps. Chains stitched by location cross between these groups, and every
such step needs up to 60 ps of delay. The buffers near the SRAMs belong
mostly to the scan chains through the bank input registers.

=====================  ===========  ======  ===========  ===============
run                    setup WNS    TNS     hold WNS     cell area
=====================  ===========  ======  ===========  ===============
place-r2 (ideal)       +27.5 ps     0       -7 ps        16,388 um2 (57%)
cts-r1                 +4.9 ps      0       +9.5 ps      17,339 um2 (60%)
=====================  ===========  ======  ===========  ===============

The read path (SRAM clock to ``u_window_buffer.read_data`` registers) has
+494 ps of setup slack at the slow corner, and the SRAM inputs +338 ps, so
the offset could be doubled for the fast corner. The skew between the
gated groups is the larger lever: a next run should target the offset at
the fast corner and balance the fine gates against the rest, before hold
repair. Neither was done, because routing had to start.

The instance count rose from 45,691 cells to 55,976 (taps and macros
aside), mainly by the hold buffers.
