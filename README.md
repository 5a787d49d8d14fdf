# Tavira-PLB

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of a
molecular dynamics engine. A pass of up to 2,048 particles arrives on a
128-bit position stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell
with a counting sort, swept for pairs within the list radius by four sweep
partitions of eight filter lanes each (32 pair tests a cycle), and leaves as
packed pair lists on a 128-bit list stream. It is built in ASAP7 at
1.0667 GHz as one top level, `plb_top`, with four hardened copies of the
partition `plb_sweep`, 24 SRAM macros, memory BIST and scan.

![plb_top after detailed routing (run top-6b): four partitions and the spine's SRAMs](runs/plb_top_final_small.png)

The design is **not signed off**, and release 1.0 is not made: no `make
signoff` from a clean checkout has run on the current commit. The RTL is
frozen (commit 13516e1). The partition `plb_sweep` (run route-3) is routed to
GDS and **signed off**: its full `signoff run`, repeated with this commit's
bench and limits, reads SIGNOFF PASS (28 checks). The top `plb_top` (run
top-6b) is routed to GDS with no router marker and its ECO. Its setup and
hold pass in every mode, and so do routing, drc, lvs, gatesim, equiv,
crossings and mutants. Its full `signoff run` reads the rest as open: ir
(3.42% against 2.5%), clocks (port skew 79.3 ps against 46.9 ps, clock slew
91 ps against 60 ps on 38 pins) and electrical (78 pins over the slew
limit). Those rows, and the partition-plus-top drop, stand in
`signoff/pending`. The records are runs/top-closure.rst and
runs/shift-clock-paths.rst.

## Targets and results

Bench figures come from `signoff run --only bench` on the frozen RTL. The
partition's figures come from its full `signoff run` on route-3 (recorded in
runs/signoff.csv, repeated at commit 034698b's bench). The top's come from its
full `signoff run` on top-6b (commit 6f14831 and the ECO's net renaming of
the commit after it, recorded in runs/signoff.csv), the flow's logs and the
project's own checks on the same databases.

| target | specification | measured | run | state |
|---|---|---|---|---|
| pass of 2,048 particles at 4 per cell | 9,000 cycles at most | 8,430 | bench test=workload | met |
| same, in cell order | reported | 8,433 | bench test=ordered | figure |
| same, counts spread by one | reported | 9,489 | bench test=spread | figure, over 9,000 |
| window-load round trip | 8 cycles at most | 5 | bench test=workload, `make targets` | met |
| MBIST, March C- over 24 macros | 12,000 cycles at most | 2,573 | bench test=mbist | met |
| MBIST names a stuck bit in every macro | all 24 | all 24, each by its own MBIST_FAIL bit, and every 16-bit field | test=mbist_stuck on RTL and in each level's gatesim on its final netlist | met |
| pair tests per cycle | 32 | 32 (LANES = 8) | by construction | met |
| plb_sweep sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | route-3, signoff | met |
| plb_sweep setup and hold, all modes | 0 ps | +6.5 ps at SS, +9.7 ps at FF | route-3, signoff | met |
| plb_sweep static drop | 0.5% a rail | VDD 0.38%, VSS 0.18% | route-3, signoff | met |
| plb_sweep outline | 10,620 to 10,630 um2 | 87.48 x 121.50 um, 10,629 um2 | route-3, signoff goals | met |
| plb_top sign-off | SIGNOFF PASS | open: ir, clocks, electrical | top-6b, signoff | open |
| plb_top setup and hold, all modes | 0 ps | +0.8 ps at SS, +2.8 ps at FF | top-6b, signoff | met |
| plb_top routing, DRC, LVS | clean | no router marker; drc and lvs pass | top-6b, signoff | met |
| plb_top static drop | 2.5% a rail | VDD 3.42% at u_cell1.u_ram, VSS 3.26% at u_cell0.u_ram | top-6b, signoff | open |
| plb_top port skew, clock slew | 46.9 ps, 60 ps | 79.3 ps at SS; 91 ps at TT on 38 pins | top-6b, signoff | open |
| plb_top slew at SS | 0.32 ns | 78 pins over, worst 0.43 ns | top-6b, signoff | open |
| plb_top power, workload at TT | reported | 214.0 mW with its partitions | top-6b, signoff | figure |
| plb_top clock latency spread, registers at SS | 120 ps at most | 174.3 ps (325.0 to 499.3 ps) | top-6b, scripts/clock_latency.tcl | open |
| plb_top partition tap error at SS | 10 ps at most | partitions about 30 ps early (186.3 to 206.3 ps against 224.4 ps) | top-6b, scripts/clock_latency.tcl | open |
| plb_top hold buffers | 3,000 at most | 6,898 (top-5d 7,954) | top-6b, final database | open |
| plb_top gate-level simulation | pass | 24 of 24 | top-6b, signoff | met |
| plb_sweep size | 26,000 cells planned | 25,062 synthesized | route-1 | met |
| plb_top own size | 16,000 planned, 32,000 locked | 35,518 synthesized (the merger's input FIFOs, see doc/spec.rst) | top-6b synthesis | within the locked 1.5 x 32,000 |
| line and branch coverage | 90% each | top 99.9% and 99.6%, partition 100% and 100% | signoff coverage | met |
| mutants | 85% of 30, 70% of 20 in control | top 28 and 18, partition 29 and 17 | signoff mutants | met |
| channels between partitions | 10 um at most | 8.05 um in a column, 2.16 to 4.64 um to the spine | top-6b, `make targets` | met |
| SLVT share per level | 32% at most | 10.0% plb_sweep, 5.3% top | route-3, top-6b, `make targets` | met |
| scan chains | 350 flops, 10% balance | 14 of 282 to 283 flops per partition, 28 of 294 to 295 at the top | `make targets` | met |
| scan shift through every chain | all chains | 14 of 14 (route-3), 84 of 84 (top-6b) | `make scan-sim-plb_sweep scan-sim-plb_top` | met |
| no control output unknown after reset | all | 0 of 9 (route-3), 0 of 5 (top-6b) | `make xcheck-plb_sweep xcheck-plb_top` | met |
| flat timing, both levels, all modes | 0 ps | setup +0.8 ps func and mbist, +1,143.6 ps shift (SS); hold +2.8 ps func and mbist, +5.4 ps shift (FF) | top-6b and route-3, `make flat-timing` | met |
| static drop, partition plus top | 3% a rail | VDD 0.384% + 3.42% = 3.81%, VSS 0.179% + 3.26% = 3.43% | route-3 and top-6b, `make targets` | open |
| partition-facing registers within 40 um | all | 84 of 1,372 at 90 to 93 um | top-6b, `make plb_top-check` | open |

## Using the repository

Tools the project needs: `signoff` (the project's sign-off command), OpenROAD
with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with
its Python module, Tcl with tcllib's json package, Python 3 and make, with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

- `make ci` is the test command, which `.ci/run` calls. It runs
  `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
  partition's flow through global placement with the floorplan and scan
  check (`make ci-flow`), and `signoff run --early` on the placed partition
  and the synthesized top.
- `make plb_sweep-gds` and `make plb_top-gds` run a level from synthesis to
  GDS: floorplan, power grid, pins, placement with scan stitching, clock tree,
  global route, detailed route, ECO, final database and stream, one database
  per stage under `build/LEVEL/`. A stage runs again when the content of its
  inputs changes. `THREADS` sets the thread count (4 by default).
  `make plb_sweep-views` and `make plb_top-views` write a level's LEF and
  its Liberty at SS, TT and FF, each corner in a session of its own; the top
  reads the partition's. The final database comes from the ECO at both
  levels (`LEVEL_FINAL_FROM=5_2_route` takes it from the detailed route).
  The top's detailed route starts only from a global route without
  overflow. Each level keeps its own clock and ECO steps in
  `flow/LEVEL/clock.tcl` and `flow/LEVEL/eco.tcl`.
- `make handoff` gathers each level's GDS, LEF, Liberty at each corner,
  final netlist, SPEF, the SDC of each mode, the partition budgets and the
  BIST and scan map in `build/handoff/LEVEL`, with their SHA-256 sums, and
  refuses files not written from the database it hands off. doc/integration.rst
  tells the chip top how to place, connect, clock, power and test the block.
- `make signoff` rebuilds both levels to GDS, runs `signoff run` on the
  partition and then the top, gathers the hand-off views, and then runs the
  project's own checks: scan shift
  through every chain of both levels (`scan-sim-plb_sweep`,
  `scan-sim-plb_top`), each level's four-state run after reset
  (`xcheck-plb_sweep`, `xcheck-plb_top`), the targets that the command does
  not measure (`targets`), flat timing across both levels (`flat-timing`)
  and the hand-off's checks (`test-handoff`), each with its bad-input test.
  It takes hours and runs outside CI. `scripts/clock_latency.tcl` reports
  the top's clock latency by group on a database, one corner a session.
- `python3 model/plb_model.py selftest` checks the reference model, and
  `python3 model/plb_model.py cases --out tests/cases` writes the bench's
  fixed cases.

`build/` is meant to be a link to a scratch folder; nothing in it is
committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, its package, the SRAM models with stuck-bit injection, and the gate-level benches of the own checks |
| model/ | bit-exact reference model |
| tests/cases/ | bench cases written by the model, and the bad inputs of the own checks |
| constraints/ | one SDC per level and mode |
| flow/ | the Tcl flow, common part and one folder per level |
| mk/ | make rules of the own gate-level and target checks |
| scripts/ | the floorplan and scan check, BIST and scan map, bump grid, own gate-level, target and flat-timing checks |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | the design description of each level |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, run records, layout pictures |

## Open items

The partition is signed off; the top is not. `signoff/pending` lists the open
items with their causes.

- plb_top's ir, clocks and electrical (runs/top-closure.rst). The clock
  tree's register latencies spread over 174 ps, which drives the port skew
  and the 6,898 hold buffers; the clock leaf inputs that also feed the
  SRAMs' own clock buffers carry the worst slews; the drop at the cell-table
  register files rose to 3.42% on the new floorplan and is not analysed yet.
- The partition taps lead by about 30 ps too much at both corners, and the
  north trunks cannot reach their target with the buffers they have (the
  design review's C-1).
- 84 registers that feed all four partitions stand 90 to 93 um from one of
  them, against the plan's 40 um; one copy per partition needs an RTL
  change.
- Release 1.0: one `make signoff` from a clean checkout, recorded in runs/,
  has not run.
- A pass whose cell counts spread by one around four takes 9,489 cycles, over
  the 9,000 of the four-per-cell goal, as the design review expected (DR-2).
- The bench checks the list stream's order as doc/interface.rst (List stream
  order) fixes it; only the interleaving of different partitions' lists is
  free, so a change of the merger's round robin still passes. With the
  earlier merger in place of the one-hot rework, all 84 passes of the twelve
  bench runs print equal list digests (runs/mutants-bench.rst); that is
  equality on the bench's stimulus, not a proof. Each surviving mutant's
  reason is in runs/mutants-bench.rst.
- `WLOAD_MAX` is held to 5 to 8 edges on passes where one partition runs
  alone, and only to 8 at most on mixed passes.
- DR-15 (a cfg reset falling near an edge) rests on the register structure;
  RTL simulation cannot show unequal reset arrival.
- In scan capture, cfg_clk arrives ahead of clk, so the register port's
  crossing flops race; no sign-off mode times capture (design review C-10).
