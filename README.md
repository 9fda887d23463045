# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r10](runs/brezice_gdr_routed.png)

![Routed layout of the compact variant, run compact-r3](runs/brezice_gdr-compact_routed.png)

**Release 1.2** (tag `v1.2`, release commit db75e2f). Both variants are
**signed off**. Release 1.2 adds two things to release 1.1. First, a compact variant
(`make VARIANT=compact`) builds the same netlist in a die of 190.728 x
127.170 um, 80% of the base's area, with the eight window banks as a
block of two rows in the north-east corner (`doc/implementation.rst`,
section *Compact derivative*). Its run compact-r3, a clean
`make signoff VARIANT=compact SIGNOFF_FLAGS=--record` from a fresh clone
of commit 6171b64, passed every check but `rebuilt`, which compared the
new models with those of the earlier compact-r2; the record commit
carries compact-r3's models, and the release run on it ended
**SIGNOFF PASS**. Every project script passed. Second, the hand-off models
of both variants are rebuilt after the review of release 1.1: compared
with flat timing at the table points and at the middle of every interval,
in both modes at every corner, none is optimistic. The base keeps the
layout of release 1.1: its clean run final-r11 from the same commit
repeated final-r10 at every stage, its views have the manifest of the
final-r10 layout's views file for file, and its sign-off ended SIGNOFF
PASS with `rebuilt` passing; its release run on the record commit ended
**SIGNOFF PASS** as well (`runs/2026-12-24-release-1.2.rst`).

**Release 1.1** (tag `v1.1`). The block is **signed off**. Run final-r10 is
a clean `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit
7a73432 (build folder empty, nothing reused, 12 threads, 2 hours 6
minutes). It built the layout and the hand-off views, and sign-off ended
**SIGNOFF PASS** with `rebuilt` among the 29 passed checks, so the views
committed in `views/` equal those built from the signed-off layout;
`record` wrote the figures of `runs/signoff.csv`, which came out
unchanged. Every project script passed: scan shift, four-state reset, idle
power, Vt mix, the floorplan and scan plan check, the withdrawn-macro
check and the hand-off views check. The release commit adds only the run
records and the documents of the released layout to 7a73432. Its release
run, `signoff run --release` on a fresh clone of it with the build folder
of final-r10, ended **SIGNOFF PASS** with 30 checks passing, `rebuilt` and
`record` among them (`runs/2026-12-24-release-1.1.rst`; the manifest of
every view built is `runs/final-r10_views_manifest.txt`). The release
commit's own layout was not built again, since it changes no input of the
flow or of sign-off.

Release 1.1 changes only the hand-off against 1.0. The layout is that of
release 1.0 (final-r8), which final-r9 and final-r10 repeated to the
figure. The Liberty models are a late and an early model for each mode
and corner, written from the block's flat timing with the block's
derates. Their tables have three points on each axis (0, 40 and 80 ps of
slew, 4, 18 and 32 fF of load) and cover the flat timing in the middle of
every interval, and every `make signoff` compares them arc by arc with
flat timing at those 25 points: none is optimistic, none is more than
0.02 ps pessimistic at the first point and none more than 3.02 ps
anywhere (`doc/integration.rst`, section *Port timing*). Their pins carry
the tables' range as `max_transition` and `max_capacitance`. The models
first released with 1.1 were measured with two faults and were up to
86 ps optimistic; they have been rebuilt from the same layout
(`runs/2026-12-24-release-1.1.rst`, section *Correction*). The `shift`
mode has models of its own, with arcs for the scan ports and `scan_en`.
The views are committed under `views/` and checked by sign-off, the LVS
netlist with supplies and physical cells is among them, and the
integration notes and results describe the released layout alone.

## Base against compact

| figure | base | compact |
|---|---|---|
| die area | 30,354 um2 | 24,255 um2 |
| utilization at floorplan, after routing | 53.9%, 59.2% | 67.9%, 74.2% |
| placed cells, hold buffers | 52,145, 4,402 | 51,457, 3,386 |
| wire length | 414,761 um | 454,714 um |
| setup at SS | +29.1 ps | +19.0 ps |
| hold at SS, TT, FF | +18.2, +12.5, +5.3 ps | +26.0, +10.7, +0.9 ps |
| mean clock arrival, SS; port skew, SS | 490.2 ps; 45.9 ps | 521.0 ps; 49.7 ps |
| power at TT; idle share | 82.50 mW; 10.52% | 83.62 mW; 10.08% |
| drop VDD / VSS at TT | 1.46% / 1.38% | 1.03% / 1.23% |
| SLVT share | 13.7% | 14.0% |
| `make signoff` run time | 2 h 6 min | 2 h 41 min (beside final-r11 on the same cores) |
| run | final-r10 (commit 7a73432); final-r11 (commit 6171b64) repeats it | compact-r3 (commit 6171b64) |

`doc/results.rst`, section *Base against compact*, says where each figure
comes from.

## Targets and results

All figures are from final-r10, the release run of release 1.1, unless
the row says otherwise. Its layout and figures are those of final-r8
(release 1.0) and final-r9.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +29.1 ps (func, SS); shift +5.47 ns | final-r10, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +18.2 ps, +12.5 ps, +5.3 ps | final-r10, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 52,145 cells (4,402 of them hold buffers), 11 macros | final-r10, sign-off |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), 59.2% after routing | final-r10, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | `routing` passes | final-r10, sign-off `routing` |
| clock slew | at most 60 ps at TT | 31.8 ps worst of 9,005 register clock pins | final-r10, sign-off `clocks` |
| port skew | at most 55.6 ps from the mean clock arrival | 45.9 ps at SS, none of 1,049 `clk` port registers over | final-r10, sign-off `clocks` |
| data slew and load | the kit's limits | no miss | final-r10, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r10, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r10, sign-off |
| static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r10, sign-off `ir` |
| power on the workload | | 82.50 mW at TT, 65.47 mW of it in the SRAMs (estimate) | final-r10, sign-off `power` |
| idle power | at most 15% of full load | 10.52% of the standard-cell power | final-r10, own check |
| Vt mix | SLVT on at most 28% of instances | 13.7% | final-r10, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r10, own check |
| scan | 16 core chains and one ring chain | 16 of 552 to 553 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r10, own check |
| reset | no unknown control output after reset | none | four-state simulation (final-r10, CI) |
| hand-off timing models | never optimistic against flat timing, at most 5 ps pessimistic at the chip's likely point | 261,450 arcs of `func` and `shift` at SS, TT and FF compared at the 9 table points and 16 middles: none optimistic, 0.01 to 0.02 ps pessimistic at the first point, at most 3.02 ps elsewhere | final-r10 layout, `make handoff-views` |
| hand-off views | the committed views equal those of the signed-off layout | `rebuilt` passes for the LEF and 12 Liberty models | final-r10, sign-off `rebuilt` |
| coverage and mutants | the bars of the limits | 100% of lines and branches; `mutants` passes, the survivor proved equivalent | sign-off `coverage`, `mutants`; `tests/formal` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `doc/results.rst` holds the detailed tables of the released
layout, `runs/final-r10_clocks.txt` its clock figures at each corner,
`runs/final-r10_drop_*.png` its drop maps and
`runs/final-r10_port_timing_midpoints.txt` the comparison of its models with flat
timing. The notes for chip integration are in `doc/integration.rst`.

## What is closed and what is open

Closed in release 1.1: every check of the sign-off command, with an empty
pending list and the views checked as rebuilt, every project script, and
the hand-off views of the released layout with timing models that are
never optimistic at the compared points. Release 1.0 closed the layout:
the clock pass (`runs/2026-12-23-clock-balance.rst`) closed clock slew and
the flow's `scan_en` timing, the widened gate balance of commit 688da97
closed port skew (`runs/2026-12-23-signoff-pass.rst`), and the ECO round's
setup repair closed the setup miss of release-r1. Earlier passes closed
hold at every corner, the idle power check and IR with the specification's
macro power (`runs/2026-12-23-closure.rst`).

Closed in release 1.2: the compact variant, signed off at 24,255 um2
with every check of the sign-off command and every project script. Its
last failing item, the port skew of compact-r2 (75.7 ps), closed with the
leaf balance of the clock stage at commit 6171b64
(`runs/2026-12-24-leaf-balance.rst`), and reads 49.7 ps in compact-r3.
The hand-off models of both variants are compared at the middle of every
interval as well as at the table points, carry their range as
`max_transition` and `max_capacitance`, and the GDS and SPEF are written
without their dates and the characterisation tables without the build
folder's path, so that a manifest repeats (`doc/integration.rst`).

Open: nothing on the pending list, which is empty for both sign-off
names.

Known weaknesses, none of them a failing check:

- the compact variant's hold margin at FF is +0.9 ps, on one register
  pair of the merge and filter gate; the ECO round repairs to a 5 ps
  target and left three endpoints under it in compact-r3;
- the compact variant's detailed route did not repeat between the first
  start of its release run, on an earlier machine, and compact-r3 (ECO
  round after: +25.4 / +4.1 ps against +26.0 / +0.9 ps); the first
  start's logs were lost with that machine
  (`runs/2026-12-24-release-1.2.rst`);

- detailed routing repeated in four of the five clean runs that routed
  the present placement at 12 threads (release-r1, final-r8, final-r9 and
  final-r10 reach the ECO round with the same figures), and parted only in
  final-r7, whose records show it first in the figures ahead of the ECO
  round; that run's logs are gone, so its cause is not known
  (`runs/2026-12-24-release-1.1.rst`);
- the models were compared with flat timing at the table points and the
  middles of their intervals only, not between those points and not at
  loads under 4 fF;
- hold at FF has 5.3 ps of margin, and the block holds 4,402 hold buffers;
- OpenSTA in this installation keeps a driving cell after `set_drive 0`,
  and on a port without one `set_drive 0` holds the slew at 0 ps whatever
  `set_input_transition` says; without it `set_input_transition` sets the
  port's slew (`tests/handoff/input_transition.tcl`). Release 1.0's models
  carried the SDC's `BUFx2` driver in every arc for that reason.

## RTL freeze

The RTL is frozen at commit 6b5734e (18 candidates). The outline is fixed
with it and stands in the locked limits as a goal (`die_area_um2` at most
30,355): die 212.922 x 142.560 um, core 208.602 x 138.240 um, sized for
54% utilization from the synthesized cell and macro area. A later RTL
change needs a reason from a report, a review or a failing test.

Two RTL changes have come since. At commit c34d9fc, the sign-off RTL
proof of run final-r1 failed on 97 registers, all behind registers of the
constraint checker without reset that only ever loaded constant bits (see
`runs/2026-12-22-second-pass.rst`). Those registers now hold only their
variable bits. At commit e459490, two faults of the crossing between the
ring and the core, each shown by a failing test
(`runs/2026-12-25-crossing-fix.rst`): a `PICTURE` beat took the set that
was pulled while it waited in the seed port buffer, and a short core reset
reloaded the status word while the ring side could still capture it. A
`PICTURE` beat now carries the set pulled before it crossed the port, and
no status word is loaded after a core reset until the first pull has
completed. The floorplan takes the core size from `BREZICE_CORE_UM` in
`flow/config.mk`.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit latency benches, the status crossing bench, the
four-state reset simulation, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`, where the last two also
run the bench's thirteenth run `picture_set`, an extra bench of the
sign-off configuration because the command takes twelve runs at most) beside the flow through global placement, the floorplan and
scan check and the withdrawn-macro check for both floorplans (base and
compact), the compact floorplan held to the base's targets, which must
fail (`make flow-check-mismatch`), and `signoff run --early` on the base's
placed database. `VARIANT=compact` on any flow, view or sign-off target
below builds or checks the compact variant in its own folders, under the
sign-off name `brezice_gdr-compact`. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make kit` | makes the run-time copy of the ASAP7 platform without the withdrawn macro |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS, each rerun only when the content of its inputs changes; `make route` includes the ECO round |
| `make views` | the hand-off views in `build/views`: GDS, DEF, netlist, netlist with supplies and physical cells for LVS, SPEF, LEF, SDC of both modes, late and early Liberty models of `func` and `shift` at SS, TT and FF, and `MANIFEST.txt` with the size and SHA-256 of each |
| `make handoff-views` | loads the views in a small top, compares every arc of the models with flat timing at the table points and the middles of their intervals, shows the comparison failing on an optimistic model (`make check-model-optimistic`), and runs the tests of `set_input_transition` and of the models' limits |
| `make congestion-image` | the global-route congestion map of all layers and of M6, routed again from `5_1_grt.odb` |
| `make handoff-tables` | the pin, supply, reset and scan tables of the integration notes, measured on the final layout |
| `make own-checks` | withdrawn macro, floorplan and scan plan, four-state reset, Vt mix, scan shift, idle power and the hand-off views |
| `make signoff` | builds the layout and the views, then the whole sign-off run beside the own checks, and the drop maps (`SIGNOFF_FLAGS=--record` records it) |

Everything is written under `build/`. A clean `make signoff` took 1 hour
and 38 minutes with `FLOW_CORES=12` (final-r7, before the views were part
of it), and 2 hours 6 minutes with the hand-off views (final-r10).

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
| `tb/`, `tests/` | the top-level bench, unit benches, status crossing bench, four-state simulation, power and scan benches, generator and vectors |
| `constraints/` | SDC by clock and interface, with the `func` and `shift` modes |
| `flow/` | ORFS configuration, synthesis script, floorplan script, grid, scan, stage hooks and reports |
| `scripts/` | the project's own checks (floorplan and scan plan, withdrawn macro, scan shift, idle power, Vt mix) and the hand-off view check |
| `signoff/` | the sign-off configuration, the locked limits, each variant's own part (`signoff/variants/`) and the pending list |
| `views/` | the LEF and Liberty models of the base, and under `views/compact/` those of the compact variant, which sign-off's `rebuilt` check compares with the ones `make views` builds |
| `doc/` | specification, interface, design review, verification, implementation, results and integration notes |
| `runs/` | table of runs, run records, layout picture and report excerpts |
