# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r7](runs/brezice_gdr_routed.png)

**Release 1.0** (tag `v1.0`). The block is **signed off**. Run final-r8, a
clean `make signoff` from a fresh clone of commit 00028ac (build folder
empty, nothing reused, 2 hours 10 minutes at 12 threads), passed every
check of the sign-off command but `record`, and every project script: scan
shift, four-state reset, idle power, Vt mix, the floorplan and scan plan
check and the withdrawn-macro check. `record` failed only because the
ECO round's new setup repair moved setup at SS from the recorded +0.5 ps
to +29.1 ps. The sign-off run was then repeated on the same layout with
`--record` (SIGNOFF PASS, `runs/signoff.csv`), and `signoff run --release`
on the release commit cb8cf27 (tag `v1.0`), in the same clone and build,
ended **SIGNOFF PASS** with 29 checks passing, `record` among them
(`runs/2026-12-23-release.rst`). The release commit differs from 00028ac
only in run records and documents, and its layout was not built again from
a checkout of its own.

Before it, final-r7 (commit ca47dea) passed sign-off at +0.5 ps of setup
at SS, and the release run of the same flow inputs, release-r1, failed at
-2.9 ps on the same path, since detailed routing did not repeat exactly
(`runs/2026-12-23-release-r1.rst`). The path runs from the input
`fetch_valid` to the enable of fine clock gate `_76391_`, whose clock the
gate balance of the clock tree stage takes from early in the tree. The ECO
round of the routing stage now also repairs setup, by cell sizing and Vt
swap only, to a margin of 20 ps on the flow's extraction
(`flow/hooks/drt_post.tcl`): in final-r8 it swapped one inverter to SLVT,
and sign-off reads +29.1 ps.

## Targets and results

All figures are from final-r8 (commit 00028ac) unless the row says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +29.1 ps (func, SS); shift +5.47 ns | final-r8, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +18.2 ps, +12.5 ps, +5.3 ps | final-r8, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 52,145 cells (4,402 of them hold buffers), 11 macros | final-r8, sign-off |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), 59.2% after routing | final-r8, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | `routing` passes | final-r8, sign-off `routing` |
| clock slew | at most 60 ps at TT | 31.8 ps worst of 9,005 register clock pins | final-r8, sign-off `clocks` |
| port skew | at most 55.6 ps from the mean clock arrival | 45.9 ps at SS, none of 1,049 `clk` port registers over | final-r8, sign-off `clocks` |
| data slew and load | the kit's limits | no miss | final-r8, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r8, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r8, sign-off |
| static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r8, sign-off `ir` |
| power on the workload | | 82.50 mW at TT, 65.47 mW of it in the SRAMs (estimate) | final-r8, sign-off `power` |
| idle power | at most 15% of full load | 10.52% of the standard-cell power | final-r8, own check |
| Vt mix | SLVT on at most 28% of instances | 13.7% | final-r8, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r8, own check |
| scan | 16 core chains and one ring chain | 16 of 552 to 553 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r8, own check |
| reset | no unknown control output after reset | none | four-state simulation (final-r8, CI) |
| coverage and mutants | the bars of the limits | 100% of lines and branches; `mutants` passes, the survivor proved equivalent | sign-off `coverage`, `mutants`; `tests/formal` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `doc/results.rst` holds the detailed tables of final-r7, the
layout before the ECO round's setup repair; its clock figures at each
corner are in `runs/final-r7_clocks.txt`, its drop maps in
`runs/final-r7_drop_*.png`, and its hand-off port timing in
`runs/final-r7_port_timing.txt`. The views, the clock tables and the port
timing were not made again for final-r8. The notes for chip integration
are in `doc/integration.rst`.

## What is closed and what is open

Closed in final-r8: every check of the sign-off command, with an empty
pending list, and every project script. The clock pass
(`runs/2026-12-23-clock-balance.rst`) closed clock slew and the flow's
`scan_en` timing; the widened gate balance of commit 688da97 closed port
skew (`runs/2026-12-23-signoff-pass.rst`); the ECO round's setup repair
closed the setup miss of release-r1. Earlier passes closed hold at every
corner, the idle power check and IR with the specification's macro power
(`runs/2026-12-23-closure.rst`).

Known weaknesses, none of them a failing check:

- detailed routing does not repeat exactly at 12 threads: two routes of
  one placement differed by 3.4 ps on the worst setup path at SS;
- the hand-off Liberty models carry no on-chip variation derate
  (`write_timing_model` leaves it out: the SS model came out byte-identical
  with and without the derates) and hold one clock-to-output table per
  edge, so that a chip's checks on the block's ports are optimistic by up
  to about 65 ps at SS (`doc/integration.rst`, figures of final-r7);
- hold at FF has 5.3 ps of margin, and the block holds 4,402 hold buffers.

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
| `make views` | the hand-off views in `build/views`: GDS, DEF, netlist, netlist with supplies and physical cells for LVS, SPEF, LEF, SDC of both modes, late and early Liberty models of `func` and `shift` at SS, TT and FF, and `MANIFEST.txt` with the size and SHA-256 of each |
| `make handoff-views` | loads the views in a small top, compares every arc of the models with flat timing at two points of the tables, and shows the comparison failing on an optimistic model (`make check-model-optimistic`) |
| `make handoff-tables` | the pin, supply, reset and scan tables of the integration notes, measured on the final layout |
| `make own-checks` | withdrawn macro, floorplan and scan plan, four-state reset, Vt mix, scan shift, idle power and the hand-off views |
| `make signoff` | builds the layout and the views, then the whole sign-off run beside the own checks, and the drop maps (`SIGNOFF_FLAGS=--record` records it) |
| `tests/formal/run_proofs.sh` | the equivalence proofs of the surviving mutant (about 8 minutes) |

Everything is written under `build/`. A clean `make signoff` took 1 hour
and 38 minutes with `FLOW_CORES=12` (final-r7), and 2 hours 10 minutes
with CI running beside it (final-r8).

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
| `views/` | the released LEF and Liberty models, which sign-off's `rebuilt` check compares with the ones `make views` builds |
| `doc/` | specification, interface, design review, verification, implementation, results and integration notes |
| `runs/` | table of runs, run records, layout picture and report excerpts |
