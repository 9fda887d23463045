First full sign-off of final-r1
===============================

``signoff run signoff/brezice_gdr.toml -j 8 --out build/signoff-full`` ran
on ``6_final.odb`` and ``6_final.gds`` in both modes. Before it, the
configuration got the netlist names of the crossing registers
(``u_config_sync.config_req_q_reg`` and the rest, and
``u_config_sync.status_data[*]_reg`` for the qualified status data), and
``[[allow]]`` entries for the 226 unread sample bits of ``cur_data``,
``fetch_data`` and ``seed_data`` and the 46 constant upper bits of
``result_data`` and ``filter_data``. The bump feed points of ``[power]`` are
written by ``flow/bump_sources.py`` (``make bump-sources``): a bump every
40 um for each rail, VSS shifted by 20 um, and points every 4 um along each
M9 strap of the rail under a 16 um pad, 98 points for VDD and 96 for VSS.

Checks finished when this record was written:

=============  =========  ==============================================================
check          verdict    detail
=============  =========  ==============================================================
lock           pass
placement      pass
size           pass       43,153 of the 100,000 planned cells
structure      pass       with the listed unread inputs and constant outputs
design         pass
grid           pass
equiv          pass       compared with scan_en = 0
corners        pass
crossings      pass
lvs            pass       metal traced to the cells' pins, SRAMs as black boxes
macros         pass
parasitics     fail       32 nets partly extracted, all scan chain ends into scan_out buffers
electrical     fail       140 pins over 0.32 ns slew at SS, worst place3859/A 0.416 ns
slack          fail       hold -11.6 ps at SS, cur_data[22] to u_seed_intake.admit_block[76]_reg/D
coverage       pass
power          error      the SPEF does not fit the layout (scan_out\[5\]_scan_buffer:A not found)
ir             error      as power
=============  =========  ==============================================================

The failures are listed in ``signoff/pending``. Setup passed in every mode
and corner. Later in the same run these checks also finished:

=============  =========  ==============================================================
check          verdict    detail
=============  =========  ==============================================================
routing        pass       router checker clean, no open or short
exceptions     pass
constrained    pass
sdc            pass
clocks         fail       22 of 9005 clock pins over 60 ps at TT, worst 84.3 ps
bench          pass
rtl            fail       97 registers not proved, all behind 12 constant-made registers
gatesim        pass       synthesized and final netlists, random starts and all ones
=============  =========  ==============================================================

The DRC deck, mutants and the project checks (goals, faults, record) had
not finished when this record was written.

The ``rtl`` miss comes through bits of ``u_constraint_checker.right_q`` and
``reference_q`` that every load sets to the same value (the low bits of
``32k + 31`` and ``128 * REF - 12``). Synthesis made them constants, so
those RTL registers have no partner and the registers they feed are not
proved from a common start. Listing them under ``[[retimed]]`` in a
separate ``--only rtl`` run still left ``u_pass_sequencer.best_y_q`` and
``center_y_q`` to prove, so that entry was not kept. Gate-level simulation
and ``equiv`` pass.

The partly extracted nets, power and ir have one cause. The scan stitching
named the port buffers after their ports, brackets included
(``scan_out[5]_scan_buffer``), and the SPEF reader does not match such a
name back to the instance. ``flow/scan_stitch.tcl`` now writes
``scan_out_5_scan_buffer``, which takes effect from the next placement, so
the drop map of each rail (R10) is still missing.

The slew misses sit on high-fanout nets that repair_design sized for
global-route wires, and the hold misses on input port paths whose
registers are clocked late against the mean arrival. Both want one ECO
round on the routed database (repair_design and repair_timing -hold with
the sign-off SPEF, then incremental global and detailed route), which has
not been run.
