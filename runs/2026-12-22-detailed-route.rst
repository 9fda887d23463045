Detailed route of grt-r1
========================

Run ``route-r1`` routed the global-route database of ``grt-r1`` with signals
on M2 to M7 (pins on M1), eight threads, and the router's default of up to
64 iterations. It took 75 minutes and a peak of 23 GB.

The violations fell steadily, so the run was left to finish::

    iteration 0    18018     (mostly M2 eolKeepOut, recheck and shorts)
    iteration 1     2300
    iteration 2     1478
    iteration 3       36
    iteration 4        9
    iteration 5        9
    iteration 6        0     (stubborn tiles)

The last nine markers sat in three places: two signal wires against VDD and
VSS via landings on M3 at (62.0, 61.3) and (99.7, 87.4) um, and one M2
end-of-line conflict at a pin of ``u_seed_intake.admit_block[198]_reg``.
None was in a bank channel. The stubborn-tile pass cleared all three.

check_antennas reported no net or pin violations. The kit has no antenna
rules and no diode cell, so this says nothing about the layout.

=========  ===============  ============  ==========  ==========
run        wire length      vias          markers     antennas
=========  ===============  ============  ==========  ==========
route-r1   416,198 um       593,799       0           0
=========  ===============  ============  ==========  ==========

Wire by layer: M2 96,612 um, M3 125,060 um, M4 109,897 um, M5 33,146 um,
M6 45,825 um and M7 5,655 um.
