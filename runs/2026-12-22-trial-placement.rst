Trial netlist through placement (trial-c18)
===========================================

The first run of the whole design at its chosen size (18 candidates) went
from synthesis to detailed placement at the real 1.111 ns clock, with scan
flops swapped in after the floorplan, chains stitched after global
placement, the five coarse clock gates and the 75 fine gates from
synthesis. Clocks are ideal at this stage, and the slow corner is SS,
0.63 V, 100 C with 5% derates and the locked 33 ps setup uncertainty.

=========================================  =============================
figure                                     trial-c18
=========================================  =============================
synthesized cells                          46,066
flops swapped to SDFH                      8,991 (14 synchronizer flops stay plain)
placed standard cells, taps, macros        45,691, 4,202, 11 (49,904 instances)
core outline                               208.602 x 138.240 um (aspect 1.509)
utilization at floorplan, after placement  54.0%, 56.4%
scan chains                                16 of 552 to 553 flops, ring chain of 158
worst setup slack at SS                    +27.5 ps
setup TNS                                  0
worst hold slack at FF (before the tree)   -7.2 ps, 30 macro inputs
SLVT share of instances                    14.1% at global placement
stage time, synthesis to detailed place    732 s on 6 threads
=========================================  =============================

The worst setup path starts at ``scan_en``, which the flow constraints
leave free so that shift paths also get repaired, and ends on the scan
enable of a window bank's write-data register::

    333.3  333.3 v input external delay
     13.9  347.2 v scan_en (in)
    ...
     41.6  958.1 v u_window_buffer.gen_bank[7].u_bank.write_data_q[51]_reg/SE (SDFHx2_ASAP7_75t_R)
    -92.4  985.6   library setup time
            27.5   slack (MET)

In both sign-off modes ``scan_en`` is held constant, so this path is
timed only in the flow. The next paths run from ``filter_ready`` (555 ps
budget) through the output pop into the admission credit (+45.7 ps). The
worst register-to-register path, from a buffered control fan-out of the
search array into an accumulator, has +260 ps.

Hold at the fast corner fails on 30 macro inputs by up to 7.2 ps (53 ps
required at ``u_colloc_store.u_ram/ce_in``). Hold repair runs after the
clock tree and is not part of this run.

The floorplan check and the withdrawn-macro check passed on this database::

    check_floorplan: .../3_3_place_gp.odb meets the floorplan and scan targets
    check_withdrawn: none of 13 files names fakeram7_256x256

The layout picture is ``brezice_gdr_placed.png``.
