# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r7](runs/brezice_gdr_routed.png)

**Not released.** Run final-r7, a clean `make signoff` from a fresh clone
of commit ca47dea (build folder empty, nothing reused, 1 hour 38 minutes at
12 threads), ended **SIGNOFF PASS** with 28 checks passing and none open,
and every project script passed on it: scan shift, four-state reset, idle
power, Vt mix, the floorplan and scan plan check and the withdrawn-macro
check. Its figures are recorded (`runs/signoff.csv`) and its record is
`runs/2026-12-23-signoff-pass.rst`. The release run, a clean `make signoff`
of commit 78d42cf, whose flow and sign-off inputs equal those of ca47dea
(run release-r1), ended **SIGNOFF FAIL** on one endpoint: setup -2.9 ps at
SS on the same path that final-r7 met by 0.5 ps. Everything else passed,
and every project script passed. The flow repeats exactly up to global
route, but not in detailed routing at 12 threads, and a margin of 0.5 ps
lies within that spread. Release 1.0 is therefore not tagged
(`runs/2026-12-23-release-r1.rst`).

The path runs from the input `fetch_valid` to the enable of fine clock
gate `_76391_`, whose clock the gate balance of the clock tree stage takes
from early in the tree. The flow's own timing, with the flow's extraction,
reads -5.3 ps (final-r7) and -7.2 ps (release-r1) on it, and it is the only
endpoint of the block within 20 ps of a miss in the flow's figures. The ECO
round of the routing stage now also repairs setup, by cell sizing only, to
a margin of 20 ps on the flow's extraction (`flow/hooks/drt_post.tcl`);
that change has not yet been judged by a clean run.

## Targets and results

All figures are from final-r7 (commit ca47dea), which passed sign-off,
unless the row says otherwise. The release run release-r1 gave timing
figures within 1 ps of these, except setup at SS (-2.9 ps), and 52,145
placed cells.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +0.5 ps (func, SS); shift +5.47 ns | final-r7, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +18.9 ps, +13.3 ps, +5.0 ps | final-r7, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 52,147 cells (4,405 of them hold buffers), 11 macros | final-r7, sign-off |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), 59.2% after routing | final-r7, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | `routing` passes | final-r7, sign-off `routing` |
| clock slew | at most 60 ps at TT | 33.1 ps worst of 9,005 register clock pins | final-r7, sign-off `clocks` |
| port skew | at most 55.6 ps from the mean clock arrival | 45.5 ps at SS, earliest of 1,049 `clk` port registers; latest +44.0 ps | final-r7, sign-off `clocks` |
| data slew and load | the kit's limits | no miss | final-r7, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r7, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r7, sign-off |
| static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r7, sign-off `ir` |
| power on the workload | | 82.51 mW at TT, 65.47 mW of it in the SRAMs (estimate) | final-r7, sign-off `power` |
| idle power | at most 15% of full load | 10.52% of the standard-cell power | final-r7, own check |
| Vt mix | SLVT on at most 28% of instances | 13.7% | final-r7, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r7, own check |
| scan | 16 core chains and one ring chain | 16 of 552 to 553 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r7, own check |
| reset | no unknown control output after reset | none | four-state simulation (final-r7, CI) |
| coverage and mutants | the bars of the limits | 100% of lines and branches; `mutants` passes, the survivor proved equivalent | sign-off `coverage`, `mutants`; `tests/formal` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `doc/results.rst` holds the detailed tables of final-r7; its
clock figures at each corner are in `runs/final-r7_clocks.txt`, its drop
maps in `runs/final-r7_drop_*.png`, and its hand-off port timing in
`runs/final-r7_port_timing.txt`. The notes for chip integration are in
`doc/integration.rst`.

## What is closed and what is open

Closed in final-r7: every check of the sign-off command, with an empty
pending list, and every project script. The clock pass
(`runs/2026-12-23-clock-balance.rst`) closed clock slew and the flow's
`scan_en` timing; the widened gate balance of commit 688da97 closed port
skew (`runs/2026-12-23-signoff-pass.rst`). Earlier passes closed hold at
every corner, the idle power check and IR with the specification's macro
power (`runs/2026-12-23-closure.rst`).

Open:

- setup at SS on `fetch_valid` into the enable of gate `_76391_`: +0.5 ps
  in final-r7 and -2.9 ps in the release run release-r1, so the layout
  that `make signoff` builds does not pass sign-off every time. The ECO
  round's setup repair (above) is the fix, not yet judged by a clean run;
- release 1.0, not tagged until a clean run and `signoff run --release`
  pass on one commit;
- the hand-off Liberty models carry no on-chip variation derate
  (`write_timing_model` leaves it out: the SS model came out byte-identical
  with and without the derates) and hold one clock-to-output table per
  edge, so that a chip's checks on the block's ports are optimistic by up
  to about 65 ps at SS (`doc/integration.rst`);
- hold at FF has 5.0 ps of margin (4.6 ps in release-r1), and the block
  holds 4,405 hold buffers.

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
and 38 minutes with `FLOW_CORES=12` (final-r7).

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
