# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r4](runs/brezice_gdr_routed.png)

The block is **not signed off**. Its best layout, run final-r4, is a clean
`make signoff` from a fresh clone of commit e87afea, with the checks run
on commit 0a39175, whose changes touch no input of the flow (record in
`runs/2026-12-23-closure.rst`, figures in `runs/signoff.csv`). The
sign-off command ends SIGNOFF OPEN: 26 checks pass, and `clocks` stays
open on two items listed in `signoff/pending`:

- clock slew of 69.2 ps at TT, against 60 ps, at one of 9,005 register
  clock pins (`u_window_buffer.gen_bank[6].u_bank.write_data_q[44]_reg`),
  which hangs on a branch net of the tree 60 um from its driver;
- port skew of 75.8 ps at SS, against 55.6 ps, at 8 of 1,049 port
  registers, behind a fine clock gate that the tree builder put behind ten
  delay buffers.

Every project script passes on final-r4: scan shift, four-state reset,
idle power, Vt mix, the floorplan and scan plan check and the
withdrawn-macro check. Release 1.0 is not tagged, since the block is not
signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +51.9 ps (func, SS); shift +5.46 ns | final-r4, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +8.5 ps, +9.1 ps, +3.8 ps | final-r4, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 51,691 cells (3,944 of them hold buffers), 4,202 taps, 11 macros | final-r4, sign-off |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), core aspect 1.509, 59.1% after routing | final-r4, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | final-r4, sign-off `routing` |
| clock slew | at most 60 ps at TT | 69.2 ps at 1 of 9,005 register clock pins | final-r4, **open** |
| port skew | at most 55.6 ps from the mean clock arrival | 75.8 ps at SS (8 of 1,049 registers); 55.2 ps at TT, 43.8 ps at FF | final-r4, **open** |
| data slew and load | the kit's limits | no miss | final-r4, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r4, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r4, sign-off |
| static IR drop | at most 3% per rail | VDD 1.47% (10.3 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r4, sign-off `ir` |
| power on the workload | | 82.24 mW at TT, 65.47 mW of it in the SRAMs (estimate) | final-r4, sign-off `power` |
| idle power | at most 15% of full load | 9.36% of the standard-cell power | final-r4, own check |
| Vt mix | SLVT on at most 28% of instances | 13.9% (LVT 26.0%, RVT 60.1%) | final-r4, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r4, own check |
| scan | 16 core chains and one ring chain | 16 of 552 to 553 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r4, own check |
| reset | no unknown control output after reset | none | four-state simulation (CI) |
| coverage and mutants | the bars of the limits | 100% of lines and branches; 29 of 30 mutants caught, 20 of 20 in control logic, the survivor proved equivalent | sign-off `coverage`, `mutants`; `tests/formal` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. Detailed tables of timing, clocks, power, IR and Vt mix are in
`doc/results.rst`, and the notes for chip integration in
`doc/integration.rst`.

## What is closed and what is open

Closed by the runs of `runs/2026-12-23-closure.rst`: hold at every corner
(scan chains reordered by clock arrival after the tree, and an ECO round
on extracted wires in the routing session), clock slew at the three pins of
final-r2 (wide clock leaves split), the idle power check (its simulation
now fills the scan chains under reset), data slew on the scan enable tree
(the ECO round repairs slew too), and IR with the specification's macro
power. Hold buffers fell from 9,310 to 3,944.

Open: the two `clocks` items above; bounding `scan_en` by the shift
period in the flow's constraints, which would stop the flow's repair from
working on the scan enable tree; and the hand-off Liberty models, whose
earliest output change is taken from the late path, so that a chip's hold
checks on the block's outputs are optimistic by up to 65 ps at SS
(`doc/integration.rst`).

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

Everything is written under `build/`. A clean `make signoff` took 2 hours
and 3 minutes with `FLOW_CORES=12`.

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
