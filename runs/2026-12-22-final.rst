Final report and GDS of route-r1
================================

Run ``final-r1`` filled the rows, wrote ``6_final.odb``, extracted the
parasitics with the platform's rules and streamed ``6_final.gds``. The stock
report reads the SPEF once, so ``flow/hooks/final_post.tcl`` reads it again
for the slow and the fast corner before reporting.

With extracted wires, setup improved and hold lost a few picoseconds
against the global-route estimate::

    worst slack max 46.07
    worst slack min -12.46
    tns min -31.18
    u_seed_intake.admit_block[76]_reg/D   (fast)   -5.68 (VIOLATED)

The worst setup path at ``clk`` is the scan enable of ``u_cg_search.u_icg``
(+54 ps), and the ``path delay`` group of the flow SDC now passes. A handful
of hold endpoints miss by up to 12.5 ps at the slow corner and 5.7 ps at the
fast one. The hold margin of 10 ps used at the clock tree and global route
did not cover the change from estimated to extracted clock wires. No ECO
was run on them yet.

The SRAM read path (bank output to ``u_window_buffer.read_data``) keeps
+410 ps at the slow corner, the SRAM inputs +248 ps of setup, and the worst
SRAM input hold is +4 ps (``gen_bank[7]`` ``wd_in[39]``, fast).

=========  =========  ==========  =========  ==========  =======  ==============
run        setup WNS  hold WNS    hold TNS   DRC (drt)   cells    cell area
=========  =========  ==========  =========  ==========  =======  ==============
grt-r1     -4.2 ps    +6.8 ps     0          n/a         57,912   17,487 um2
final-r1   +46.1 ps   -12.5 ps    -31 ps     0           57,912   17,487 um2 (61%)
=========  =========  ==========  =========  ==========  =======  ==============

The layout picture is ``brezice_gdr_routed.png`` beside this record.
