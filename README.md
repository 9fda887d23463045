# Brezice-GDR

Brezice-GDR is the gradual-decoding-refresh motion constraint engine of a
VVC low-delay encoder. It refines the seed vector of each 8x8 luma block
around the seed on a 128x128 reference window, and returns a vector and a
merge list that a decoder can rebuild from the refreshed area of the
reference picture alone. It also flags the block edges on the virtual
boundary for the loop filter. The block is hardened flat on ASAP7 at
900 MHz with eleven SRAM macros.

![Routed layout, run final-r13](runs/brezice_gdr_routed.png)

## Where it stands

Both layouts are built from the RTL of commit e459490, which mends two
faults of the crossing between the ring and the core (see *RTL freeze*
below). Later commits changed only a comment in `rtl/config_sync.sv`,
which keeps its line count, and synthesis gives the same netlist byte for
byte.

**Base: signed off.** Run final-r13 is a clean `make signoff` of commit b408fcd in a
fresh clone, with the flow's default of 12 threads, taken up again from
its final stage with commit c9aeb65. That commit swaps the clock leaves
that arrive more than 44 ps after the mean on the routed wires to SLVT in
the final stage (`flow/hooks/base_final_pre.tcl`), because the detailed
route does not repeat from run to run and the port skew of the base had
less than 1 ps of margin. In final-r13 it swapped 14 leaves, and port skew
at SS went to 49.0 ps against the limit of 55.6 ps. Its sign-off passed
every check but `rebuilt`, which compared its new models with those of
final-r12, and every project script passed. Its views and figures are
committed in 505d705, and `signoff run signoff/brezice_gdr.toml` on a
clean checkout of that commit, with the build folder of final-r13, ended
**SIGNOFF PASS** with 30 checks passing, `lock`, `rebuilt` (13 of 13) and
`record` among them (`runs/2026-12-26-port-skew.rst`). The base reads
none of the compact variant's hooks.

**Compact: signed off.** Run compact-r6, `make signoff VARIANT=compact
SIGNOFF_FLAGS=--record` from a fresh clone of commit 5d7ca19, built the
layout with no M2 to M4 global routing along the bank block's south edge,
which had left router violations in compact-r4 and compact-r5. Its ECO
round left one hold miss at FF, and the ECO of commit a78577f, two
registers from LVT to RVT in the final stage, mends it. The run was taken
up again from the final stage with that commit and passed every sign-off
check but `rebuilt` and the two compact rows of the pending list, and
every project script. Its views and figures are committed in 116ef5c, and
`signoff run signoff/brezice_gdr.toml -D variant=compact -D
suffix=-compact` on a clean checkout of that commit, with the build folder
of compact-r6, ended **SIGNOFF PASS** with 30 checks passing, `lock`,
`routing`, `rebuilt` (13 of 13) and `record` among them
(`runs/2026-12-25-compact-bank-edge.rst`). The compact layout was not
built again since, and the base's final-stage swap does not apply to it.

`eco/ecoroute-repair.patch` holds a repair of the ECO route that the
present layouts do not need: it routes again each net that the ECO route
leaves with a violation. It applies to commit 5ea481b and ran as commit
e93aa4b in compact-r5, where it left the three violations in place. No
target of the Makefile and nothing in CI applies it.

Releases: `v1.2` (db75e2f) and `v1.1` hold the layouts of the RTL before
e459490, with the records `runs/2026-12-24-release-1.2.rst` and
`runs/2026-12-24-release-1.1.rst`. They carry the two crossing faults.

## Base against compact

| figure | base | compact |
|---|---|---|
| die area | 30,354 um2 | 24,255 um2 |
| utilization at floorplan, after routing | 54.5%, 59.5% | 68.6%, 75.1% |
| placed cells, hold buffers | 52,428, 3,523 | 53,300, 4,081 |
| wire length | 421,535 um | 457,253 um |
| setup at SS | +41.1 ps | +50.0 ps |
| hold at SS, TT, FF | +9.2, +10.1, +3.5 ps | +19.9, +13.5, +5.1 ps |
| mean clock arrival, SS; port skew, SS | 489.0 ps; 49.0 ps | 518.0 ps; 46.5 ps |
| power at TT; idle share | 82.94 mW; 11.03% | 83.83 mW; 10.26% |
| drop VDD / VSS at TT | 1.46% / 1.38% | 1.04% / 1.23% |
| SLVT share | 15.4% | 15.2% |
| RTL | e459490 | e459490 |
| run | final-r13 (commits b408fcd and c9aeb65) | compact-r6 (commits 5d7ca19 and a78577f), signed off |

`doc/results.rst`, section *Base against compact*, says where each figure
comes from.

## Targets and results

All figures are from final-r13 and its sign-off run unless the row says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 900 MHz, setup slack >= 0 | +41.1 ps (func, SS); shift +5.49 ns | final-r13, sign-off |
| hold at SS, TT and FF | slack >= 0 in both modes | +9.2 ps, +10.1 ps, +3.5 ps | final-r13, sign-off |
| block throughput | one block every 36 cycles | 36.00 cycles | bench `workload` (sign-off `bench`) |
| window read latency | 2 cycles, bank mux included | 2 on all 20,480 reads of the workload | unit bench on the workload run |
| pass loop | at most 9 cycles | 9 on all 1,920 loops of the workload | unit bench on the workload run |
| placed instances | about 50,000 | 52,428 cells (3,523 of them hold buffers), 11 macros | final-r13 |
| outline | 3:2 at 54% starting utilization | die 212.922 x 142.560 um (30,354 um2), 59.5% after routing | final-r13, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 power only | `routing` passes | final-r13, sign-off `routing` |
| clock slew | at most 60 ps at TT | 27.3 ps worst of 9,022 clock pins | final-r13, sign-off `clocks` |
| port skew | at most 55.6 ps from the mean clock arrival | 49.0 ps at SS, none of 1,046 `clk` port registers over | final-r13, sign-off `clocks` |
| data slew and load | the kit's limits | no miss | final-r13, sign-off `electrical` |
| RTL to netlist | every register proved | `rtl` and `equiv` pass | final-r13, sign-off |
| router violations and DRC | none | 0; `routing`, `drc` and `lvs` pass | final-r13, sign-off |
| static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.38% (9.7 mV) at TT, with the specification's macro power (estimate) | final-r13, sign-off `ir` |
| power on the workload | | 82.94 mW at TT, 65.46 mW of it in the SRAMs (estimate) | final-r13, sign-off `power` |
| idle power | at most 15% of full load | 11.03% of the standard-cell power | final-r13, own check |
| Vt mix | SLVT on at most 28% of instances | 15.4% | final-r13, own check |
| withdrawn macro | no fakeram7_256x256 | none in either netlist, the DEF, the LEF set or the GDS | final-r13, own check |
| scan | 16 core chains and one ring chain | 16 of 553 or 554 flops and a ring chain of 158, each shifts in simulation of the final netlist | final-r13, own check |
| reset | no unknown control output after reset | none | four-state simulation (final-r13, CI) |
| crossings | every `STATUS` write takes a word loaded at least one ring period less four clk periods (3.56 ns) before it | closest 3.559 ns of 5,265 writes, with 1,600 core resets of one and three edges, 800 of them during a pull | `make check-crossing` (CI) |
| hand-off timing models | never optimistic against flat timing, at most 5 ps pessimistic at the chip's likely point | 261,450 arcs of `func` and `shift` at SS, TT and FF compared at the 9 table points and 16 middles: none optimistic, 0.01 to 0.02 ps pessimistic at the first point, at most 3.00 ps elsewhere | final-r13 layout, `make handoff-views` |
| hand-off views | the committed views equal those of the signed-off layout | `rebuilt` passes for the LEF and 12 Liberty models | sign-off on 505d705 with final-r13's build |
| coverage and mutants | the bars of the limits | 100% of lines and branches by the design's bench alone; 30 of 30 and 20 of 20 mutants caught | sign-off `coverage`, `mutants` |

Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates. `doc/results.rst` holds the detailed tables of the present
layouts, `runs/final-r13_clocks.txt` the base's clock figures at each
corner, `runs/final-r13_leaf_vt.txt` the leaves that its final stage
swapped, `runs/final-r13_drop_*.png` its drop maps and
`runs/final-r13_port_timing.txt` the comparison of its models with flat
timing. The files `runs/compact-r6_*` hold the same for the compact
layout, and `runs/brezice_gdr-compact_routed.png` its picture. The notes
for chip integration are in `doc/integration.rst`.

## What is closed and what is open

Closed since release 1.2: the two faults of the ring crossing, each with a
test that failed on the RTL before e459490 and passes on it (the bench's
run `picture_set` and `make check-crossing`), and both layouts built and
signed off again on the mended RTL. The base's port skew, which had less
than 1 ps of margin and followed the detailed route, now has 6.6 ps at SS
through the final-stage swap of late clock leaves. The crossing bench also drives core
resets that meet a configuration pull in flight, the one case in which
the ring side can still write `STATUS` under a request from before the
reset. Release 1.0 and 1.1 closed the layout flow
(`runs/2026-12-23-clock-balance.rst`, `runs/2026-12-23-signoff-pass.rst`,
`runs/2026-12-23-closure.rst`) and the hand-off models
(`runs/2026-12-24-release-1.1.rst`), and release 1.2 the compact outline
and the leaf balance of the clock stage
(`runs/2026-12-24-leaf-balance.rst`).

Open: nothing on the pending list, which is empty for both variants.

Known weaknesses, none of them a failing check of final-r13:

- the base's hold margin is thin and follows the detailed route: +3.5 ps
  at FF on `filter_ready` to `u_result_packer.filter_valid_reg` in
  final-r13, and +1.6 ps on another path in final-r12. The ECO round
  repairs hold to 5 ps on the flow's extraction and left two endpoints
  under it in each run. The flow and sign-off count the input budgets from
  different reference registers, which accounts for the 4.4 ps between
  their setup figures and may account for the hold gap as well;
- the final-stage swap brings a late leaf 6 to 7 ps earlier, once. A leaf
  that reads more than about 62 ps on the routed wires stays over the
  limit, and a leaf whose swap would take hold under 4 ps is not swapped.
  The swap is judged in the flow's session, over every register, while
  sign-off judges the port registers with its own constraints; the
  parasitics are the same (after the swap in final-r13 the flow read the
  latest leaf at +49.4 ps, and sign-off the latest port register at
  +49.0 ps);
- the compact layout's hold at FF rests on an ECO of that layout
  (`flow/hooks/compact_final_pre.tcl`), which stops the flow wherever the
  two registers it swaps have another cell or place, so a later compact
  layout needs its own repair of the misses that its ECO round leaves;
- after a core reset that meets a configuration pull in flight, the
  status handshake stays one request out of step until a later core
  reset; `STATUS` stays exact while five `clk` cycles are no longer than
  one ring cycle, as at the rated clocks (*Brezice-GDR specification*,
  section *Clocking*);
- the run `picture_set` is an extra bench of the sign-off configuration,
  because the command takes twelve runs in the design's bench; coverage
  and mutants run it, but a release judges only the twelve;
- the setup slack at SS follows the route as well. In final-r14, a clean
  run of the flow before the swap with 8 threads, the ECO round's hold
  repair left +14.8 ps at sign-off, and `record`, which allows 22 ps from
  the recorded +41.1 ps, failed. A clean `make signoff` can therefore fail
  `record` on a route whose ECO round trades setup for hold
  (`runs/2026-12-26-port-skew.rst`);
- detailed routing does not always repeat between clean runs of the same
  inputs: final-r7 against final-r8 to final-r10, the compact release run
  of release 1.2 between two machines, and final-r12 against final-r13,
  which had the same thread count and the same global route
  (`runs/2026-12-24-release-1.1.rst`, `runs/2026-12-24-release-1.2.rst`,
  `runs/2026-12-26-port-skew.rst`). The thread count is pinned and part of
  each stage's stamp, but the cause of the remaining difference is not
  known, so every figure of a layout belongs to the run that built it.
  `rebuilt` and `record` compare a build with the committed models and
  figures of final-r13, so a clean `make signoff` whose route differs
  fails `rebuilt` (final-r14 against final-r12's models: 245 to 343
  entries of each model outside 1% or 0.5 ps) and can fail `record`;
- the models were compared with flat timing at the table points and the
  middles of their intervals only, not between those points and not at
  loads under 4 fF;
- OpenSTA in this installation keeps a driving cell after `set_drive 0`,
  and on a port without one `set_drive 0` holds the slew at 0 ps whatever
  `set_input_transition` says; without it `set_input_transition` sets the
  port's slew (`tests/handoff/input_transition.tcl`).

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
completed. `STATUS` then holds a state that the core held at the clock
ratios that *Brezice-GDR integration*, section *Clocks*, gives, the rated
clocks among them. The floorplan takes the core size from `BREZICE_CORE_UM` in
`flow/config.mk`.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit latency benches, the status crossing bench, the
four-state reset simulation, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`, where the last two also
run the bench's thirteenth run `picture_set`, an extra bench of the
sign-off configuration because the command takes twelve runs at most)
beside the flow through global placement, the floorplan and scan check and
the withdrawn-macro check for both floorplans (base and compact), the
compact floorplan held to the base's targets, which must fail (`make
flow-check-mismatch`), and `signoff run --early` on the base's placed
database. `VARIANT=compact` on any flow, view or sign-off target below
builds or checks the compact variant in its own folders, under the
sign-off name `brezice_gdr-compact`. The flow runs OpenROAD with 12
threads (`FLOW_CORES`) on cores 0 to 11 (`FLOW_CPUS`). The thread count is
part of every stage's stamp, so another count builds the layout again from
synthesis. Other targets:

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
of it) and 2 hours 6 minutes with the hand-off views (final-r10). In
final-r13 the flow reached the end of the routing stage in 1 hour 39
minutes on 10 cores, beside another run, and the final stage, the views,
sign-off and the own checks then took 33 minutes. The flow stages of the
compact variant's compact-r6 took 2 hours 9 minutes by their own logs, 1
hour 34 minutes of it in the routing stage. Taken up again from the final
stage, the run took 33 minutes from there to the end of sign-off. No clean
compact run was timed from start to end.

## What it needs

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and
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
