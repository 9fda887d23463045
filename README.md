# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r4](runs/brezice_gdr_routed.png)

The block is **not signed off**. Its newest layout, run final-r6, is a clean
`make signoff` from a fresh clone of commit 2b7ddd1 (record in
`runs/2026-12-23-clock-balance.rst`, figures in `runs/signoff.csv`; the
picture above is still that of final-r4). The sign-off command ends
SIGNOFF FAIL with 26 checks passing and `clocks` failing on two items:

- port skew of 70.2 ps at SS, against 55.6 ps, at one of 1,050 port
  registers (`u_result_packer.done_queue_q[3][7]_reg`), whose clock gate
  had no buffer ahead within the reach of the clock tree stage's gate
  balance; listed in `signoff/pending` for final-r6, and taken off the
  list for the clean run of the widened gate balance below;
- the pending row of clock slew, which no longer matches a failure: clock
  slew passes at every register clock pin (31.4 ps at TT, limit 60 ps), so
  the row has been removed.

Commit 688da97 widens the reach of the gate balance from 80 to 120 um. Its
clock tree stage on the same placement (run cts-r14) leaves every gate group
within 21.4 ps of the mean and the port registers within -34.0 to +42.2 ps
in the flow's figures, but no clean run of it has been made, so the block's
figures below are those of final-r6. Every project script passes on
final-r6: scan shift, four-state reset, idle power, Vt mix, the floorplan
and scan plan check and the withdrawn-macro check. Release 1.0 is not
tagged, since the block is not signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +37.8 ps (func, SS); shift +5.47 ns | final-r6, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +20.9 ps, +12.6 ps, +5.1 ps | final-r6, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 52,574 cells (4,834 of them hold buffers), 11 macros | final-r6, sign-off |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), 59.3% after routing | final-r6, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | `routing` passes | final-r6, sign-off `routing` |
| clock slew | at most 60 ps at TT | 31.4 ps worst of 9,005 register clock pins | final-r6, sign-off `clocks` |
| port skew | at most 55.6 ps from the mean clock arrival | 70.2 ps at SS at 1 of 1,050 registers | final-r6, **open** |
| data slew and load | the kit's limits | no miss | final-r6, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r6, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r6, sign-off |
| static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r6, sign-off `ir` |
| power on the workload | | 82.47 mW at TT, 65.47 mW of it in the SRAMs (estimate) | final-r6, sign-off `power` |
| idle power | at most 15% of full load | 10.32% of the standard-cell power | final-r6, own check |
| Vt mix | SLVT on at most 28% of instances | 13.6% | final-r6, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r6, own check |
| scan | 16 core chains and one ring chain | 16 of 552 to 553 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r6, own check |
| reset | no unknown control output after reset | none | four-state simulation (final-r6, CI) |
| coverage and mutants | the bars of the limits | 100% of lines and branches; `mutants` passes, the survivor proved equivalent | sign-off `coverage`, `mutants`; `tests/formal` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `doc/results.rst` holds the detailed tables of final-r4, the
layout before this pass; the clock figures of final-r6 at each corner are
in `runs/final-r6_clocks.txt`, its drop maps in `runs/final-r6_drop_*.png`,
and its hand-off port timing in `runs/final-r6_port_timing.txt`. The notes
for chip integration are in `doc/integration.rst` (figures of final-r4).

## What is closed and what is open

Closed by the runs of `runs/2026-12-23-clock-balance.rst`: clock slew
(register and gate sinks far out on branch nets of the tree get a leaf of
their own), and the flow's `scan_en` timing (bounded by the shift period in
`constraints/flow.sdc`, backed by a stage check that `scan_en` reaches only
scan enable pins). Earlier passes closed hold at every corner, the idle
power check and IR with the specification's macro power
(`runs/2026-12-23-closure.rst`).

Open: port skew at one register (above), with its fix at the clock tree
stage not yet run to GDS; and the hand-off Liberty models, which carry no
on-chip variation derate (`write_timing_model` leaves it out: the SS model
came out byte-identical with and without the derates) and hold one
clock-to-output table per edge, so that a chip's checks on the block's
ports are optimistic by up to about 65 ps at SS (`doc/integration.rst`).
The hold buffers rose from 3,944 (final-r4) to 4,834 with the gate balance;
at the clock tree stage of 688da97 they are 3,587.

## RTL freeze

The RTL is frozen at commit 6b5734e (18 candidates). The outline is fixed
with it and stands in the locked limits as a goal (`die_area_um2` at most
30,355): die 212.922 x 142.560 um, core 208.602 x 138.240 um, sized for
54% utilization from the synthesized cell and macro area. A later RTL
change needs a reason from a report, a review or a failing test.

One RTL change has come since, at commit c34d9fc. Reason: the sign-off RTL
proof of run final-r1 failed on 97 registers, all behind registers of the
constraint checker without reset that only ever loaded constant bits (see
`runs/2026-12-22-second-pass.rst`). Those registers now hold only their
variable bits. The floorplan takes the core size from `BREZICE_CORE_UM` in
`flow/config.mk`.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit latency benches, the four-state reset simulation, the
sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) beside the flow through global placement, the floorplan and
scan check, the withdrawn-macro check, and `signoff run --early` on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make kit` | makes the run-time copy of the ASAP7 platform without the withdrawn macro |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS, each rerun only when the content of its inputs changes; `make route` includes the ECO round |
| `make views` | the hand-off views in `build/views`: GDS, DEF, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC |
| `make handoff-views` | loads the views in a small top and compares the Liberty port arcs with flat timing |
| `make own-checks` | withdrawn macro, floorplan and scan plan, four-state reset, Vt mix, scan shift and idle power |
| `make signoff` | builds the layout, then the whole sign-off run beside the own checks, and the drop maps (`SIGNOFF_FLAGS=--record` records it) |
| `tests/formal/run_proofs.sh` | the equivalence proofs of the surviving mutant (about 8 minutes) |

Everything is written under `build/`. A clean `make signoff` took 1 hour
and 49 minutes with `FLOW_CORES=12` (final-r6).

## What it needs

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, SymbiYosys, Verilator 5, Icarus Verilog 13 and
  KLayout.
- Python 3 with NumPy (`requirements.txt`).
- ImageMagick `convert`, only to scale the routed picture (`make routed-image`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `brezice_gdr` |
| `models/` | behavioural models of the two SRAM masters |
| `model/` | the bit-accurate reference model |
| `tb/`, `tests/` | the top-level bench, unit benches, four-state simulation, power and scan benches, formal proofs, generator and vectors |
| `constraints/` | SDC by clock and interface, with the `func` and `shift` modes |
| `flow/` | ORFS configuration, synthesis script, floorplan script, grid, scan, stage hooks and reports |
| `scripts/` | the project's own checks (floorplan and scan plan, withdrawn macro, scan shift, idle power, Vt mix) and the hand-off view check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, implementation, results and integration notes |
| `runs/` | table of runs, run records, layout picture and report excerpts |
