Compact floorplan trials
========================

The compact variant puts the netlist of the base into a die of
190.728 x 127.170 um (24,254.9 um2) with a core of 186.408 x 122.850 um,
where the cells and macros of RTL freeze fill 67.9% of the core at the
floorplan. The base's bank row cannot be kept: eight banks and four 5 um
channels are 153.8 um wide, and with the flag map pair (38.4 um) beside
them the row needs 192 um of a 186.4 um core. Putting the maps under the
row needs 42 + 84 = 126 um of a 122.85 um core height.

So the banks stand as a block of two rows of four, 80.9 x 84 um, with the
two mirrored pairs of each row facing a 7 um channel that runs through
both rows, and the map pair and the store stand in the opposite south
corner. We tried the block in both north corners, each taken through
global route with its repair at 6 threads (cores 0 to 5 and 6 to 11), with
the settings of ``flow/variants/compact.mk`` and the base's flow otherwise.

=============================  =================  =================  ===========
figure                         compact-t1 (ne)    compact-t2 (nw)    final-r10
=============================  =================  =================  ===========
placement, setup at SS (clk)   +27.0 ps           +34.3 ps           +52.7 ps
clock tree, setup / hold       +5.3 / +9.9 ps     +18.9 / +7.9 ps    +18.5 / +8.7 ps
hold buffers after the tree    2,591 (863)        2,219 (668)        3,587 (1,570)
global route, setup at SS      +2.3 ps            +7.4 ps            +0.4 ps
global route, hold at FF       +8.2 ps            -16.7 ps           +1.5 ps
hold buffers after repair      2,897 (965)        3,113 (1,132)      4,380 (1,744)
overflow                       0 (12 extra        0 (11 extra        0
                               iterations)        iterations)
global route wire length       543,534 um         536,775 um         500,636 um
=============================  =================  =================  ===========

Hold buffers in brackets stand within 10 um of an SRAM. The final-r10
column is the base from its own logs, at 12 threads.

compact-t1 (banks north-east, maps south-west, as the base) meets the
bar set for detailed routing: no overflow and setup no worse than -10 ps
at SS. Its three worst setup endpoints all start at ``filter_ready``, which
enters at the south-east corner, and end on the credit registers of the
result packer, which the placer pulls to the seed intake in the north-west
corner (``admit_credit_reg`` at 41, 103 um). The path crosses the die
through two BUFx6f stages of 19 and 21 fF. The same path was the worst of
the base at placement.

compact-t2 (banks north-west, maps south-east) first stopped in the clock
tree stage: gate balancing walked up from a gate whose clock comes from
another gate and asked it for a buffer input (``invalid command name
"NULL"``). The walk now stops there. After the fix its setup was better,
but hold repair at global route left four inputs of bank 6, whose pins
face the channel under bank 2, at up to -16.7 ps at FF. The channels of
the north-west block take the pins of four banks each, with the seed and
ring logic south of the block pulling the write data through them.

We took compact-t1 to detailed routing, as run ``compact-r1``, from a clean
start at the pinned 12 threads.

.. figure:: compact-t1_placed.png

   compact-t1 after detailed placement.

.. figure:: compact-t2_placed.png

   compact-t2 after detailed placement.

.. figure:: compact-t1_congestion.png

   compact-t1, global-route usage of all layers, routed again from
   ``5_1_grt.odb`` (``make congestion-image``). M2 and M4 are blocked over
   the SRAMs, so the macros read as full.

.. figure:: compact-t1_congestion_M6.png

   The same on M6, the only horizontal layer over the SRAMs. The west
   column of banks carries the escape of the first channel towards the
   logic at up to about 90%, without overflow.

Report lines of both trials are in ``compact-t1-t2_grt_summary.txt``.
