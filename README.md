# Tavira-PLB

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of a
molecular dynamics engine. A pass of up to 2,048 particles arrives on a
128-bit position stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell
with a counting sort, swept for pairs within the list radius by four sweep
partitions of eight filter lanes each (32 pair tests a cycle), and leaves as
packed pair lists on a 128-bit list stream. It is built in ASAP7 at
1.0667 GHz as one top level, `plb_top`, with four hardened copies of the
partition `plb_sweep`, 24 SRAM macros, memory BIST and scan.

![plb_sweep after detailed routing, cells and clock nets](runs/plb_sweep_final.png)

The design is **not signed off**. The RTL is frozen (commit 13516e1). The
partition `plb_sweep` is routed to GDS and **signed off**: its full
`signoff run` on run route-3 reads SIGNOFF PASS, again with the bench of
commit 019222e. The top `plb_top` (run top-5d, against route-3's views) is
routed to GDS with its detailed route stopped after three iterations; its
full `signoff run` reads SIGNOFF FAIL on routing, drc, lvs, slack, clocks,
electrical and ir, and a second run reads them as open from
`signoff/pending`. Runs top-4 and top-5 are in runs/top-route.rst.

## Targets and results

Bench figures come from `signoff run --only bench` on the frozen RTL. The
partition's figures come from its full `signoff run` (run route-3, commit
aa2aa73, recorded in runs/signoff.csv), at SS for setup and FF for hold with
5% OCV and extracted parasitics. The top's come from its full `signoff run`s
(run top-4, commit 019222e, and run top-5d, commit 27f8d79, each recorded in
runs/signoff.csv) and their flow logs. The picture of the routed top is runs/plb_top_final.png.

| target | specification | measured | run | state |
|---|---|---|---|---|
| pass of 2,048 particles at 4 per cell | 9,000 cycles at most | 8,430 | bench test=workload | met |
| same, in cell order | reported | 8,433 | bench test=ordered | figure |
| same, counts spread by one | reported | 9,489 | bench test=spread | figure, over 9,000 |
| window-load round trip | 8 cycles at most | 5 | bench test=workload | met |
| MBIST, March C- over 24 macros | 12,000 cycles at most | 2,573 | bench test=mbist | met |
| MBIST names a stuck bit in every macro | all 24 | all 24, and every 16-bit field | bench test=mbist_stuck, on RTL and in the partition's gatesim | met |
| pair tests per cycle | 32 | 32 (LANES = 8) | by construction | met |
| plb_sweep sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | route-3, signoff | met |
| plb_sweep setup and hold, all modes | 0 ps | +6.5 ps at SS, +9.7 ps at FF | route-3, signoff | met |
| plb_sweep port-register skew | 46.9 ps | 7.8 ps | route-3, signoff | met |
| plb_sweep static drop | 0.5% a rail | VDD 0.38%, VSS 0.18% | route-3, signoff | met |
| plb_sweep DRC, LVS, router markers | none | DRC and LVS clean, no router marker | route-3, signoff | met |
| plb_sweep slew at SS | 0.32 ns | worst 0.284 ns | route-3, signoff | met |
| plb_sweep power, workload at TT | reported | 28.8 mW | route-3, signoff | figure |
| plb_top setup, all modes | 0 ps | -50.3 ps func and mbist (sorted store walk index); top-4: -590.5 ps mbist | top-5d, signoff | open |
| plb_top hold, all modes | 0 ps | -42.4 ps func at FF, -133.2 ps shift (scan_in into a chain); top-4: -251.5 ps shift | top-5d, signoff | open |
| plb_top DRC, LVS, router markers | none | 4,870 router markers and 739 shorts after three router iterations; LVS not traced | top-5d, signoff | open |
| plb_top static drop | 2.5% a rail | VDD 2.60%, VSS 2.53% at a cell-table SRAM (top-4: 3.41%, 4.22%) | top-5d, signoff | open |
| plb_top clocks | port skew 46.9 ps, clock slew 60 ps | 179.2 ps; 580 ps on 1,376 pins at TT | top-5d, signoff | open |
| plb_top power, workload at TT | reported | 214.7 mW | top-5d, signoff | figure |
| plb_top hold buffers | counted (DR-12) | 4,662 at the clock tree; 1,233 with branch-aware stitching (trial) | top-4, top4-trial, flow logs | figure |
| plb_top gate-level simulation | pass | 24 of 24 | top-4 and top-5d, signoff | met |
| plb_sweep size | 26,000 cells planned | 25,062 synthesized, 26,432 placed with hold repair | route-1 | met |
| plb_top own size | 16,000 planned, 32,000 locked | 35,518 synthesized | top-5 synthesis | within the locked 1.5 x 32,000 |
| partition outline | near 1.4:1 | 85.32 x 119.34 um core, 1.40:1 | route-1 | met |
| starting utilization | 56% | 56.0% with scan flops | route-1 | met |
| line and branch coverage | 90% each | top 99.9% and 99.6%, partition 100% and 100% | signoff coverage | met |
| mutants | 85% of 30, 70% of 20 in control | top 28 and 18, partition 29 and 17 | signoff mutants | met |
| channels between partitions | 10 um at most | 8.05 um in a column, 4.0 um to the spine | top-1 floorplan check | met |
| SLVT share per level | 32% at most | 10.0% plb_sweep (route-3), 5.2% top (top-4) | `make targets` | met |
| scan chains | 350 flops, 10% balance | 14 of 282 to 283 flops per partition, 28 of 294 to 295 at the top | floorplan check | met |
| scan shift through every chain | all chains | 14 of 14 in route-3; 84 of 84 at the top (top-5d routed) | `make scan-sim-plb_sweep scan-sim-plb_top` | met |
| no control output unknown after reset | all 5 | 0 of 5 unknown (top-3 placed, route-2 partitions) | `make xcheck-plb_top` | met |
| flat timing, both levels, all modes | 0 ps | setup -23.5 ps func, -590.5 ps mbist; hold -24.3 ps func, -168.0 ps shift (FF) | top-4, `make flat-timing` | open |
| static drop, partition plus top | 3% a rail | VDD 0.384% + 3.41% = 3.8%, VSS 0.179% + 4.22% = 4.4% | route-3 and top-4, `make targets` | open |
| plb_top SLVT share, final utilization | 32% at most; reported | 5.2%; 82.9% with the partitions | top-4, `make targets` | met |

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
  reads the partition's. `LEVEL_FINAL_FROM` names the stage that the final
  database comes from: the ECO for the partition, and for now the detailed
  route for the top, whose ECO (a full reroute) does not fit a session yet.
  The top's detailed route stops after five iterations (`route_end_iter`).
- `make handoff` gathers each level's GDS, LEF, Liberty at each corner,
  final netlist, SPEF, the SDC of each mode and the BIST and scan map in
  `build/handoff/LEVEL`, with their SHA-256 sums.
- `make signoff` rebuilds both levels to GDS, runs `signoff run` on the
  partition and then the top, gathers the hand-off views, and then runs the
  project's own checks: scan shift
  through every chain of both levels (`scan-sim-plb_sweep`,
  `scan-sim-plb_top`), the top's four-state run after reset
  (`xcheck-plb_top`), the targets that the command does not measure
  (`targets`) and flat timing across both levels (`flat-timing`), each with
  its bad-input test. It takes hours and runs outside CI.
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
| doc/ | specification, interface, design review |
| runs/ | table of runs, run records, layout pictures |

## Open items

The partition is signed off; the top is not. `signoff/pending` lists the
project's own open checks.

- plb_top's full sign-off run on top-5d fails routing, drc, lvs, slack,
  clocks, electrical and ir (runs/top-route.rst), each listed in
  `signoff/pending`. Its detailed route stopped after three iterations
  (4,870 markers, 739 shorts) and had no ECO. The flow now times the BIST's
  paths (mbist setup from -590.5 to -50.3 ps), balances cfg_clk to clk
  (shift hold from -251.5 to -133.2 ps, now on a scan input), buffers every
  port, and keeps the four `part_rst_n` and `part_bist_start` flops. Its
  clock-gate skew mends the merger's enables but makes `list_data` late
  (port skew 179.2 ps against 46.9), and runs before the repairs for about
  35 minutes: it should run after them and be bounded by the port skew.
- Hold repair leaves data and scan inputs whose drivers start tight setup
  paths (the merger's FIFO entries, -42.4 ps at FF). The top's clock tree
  puts the clock gates on its macro tree, ahead of the registers.
- The drop at the cell-table SRAM's node (2.60%) needs straps over the
  SRAMs of their own; the own cells read 1.69% and 1.88% on top-4 with the
  same bumps.
- The four-state check (`make xcheck-plb_top`) has not run on top-5d (it
  ran on top-3's placement).
- Flat timing and the targets ran on top-4 (runs/top-route.rst): flat
  timing agrees with the top's sign-off run in every mode, and the drop of
  partition plus top (3.8% VDD, 4.4% VSS) misses the 3% target.
- The top's floorplan check fails its spine width (110.3 um against the
  plan's 100 um) and the die that follows from it, because the top's own
  logic is 2.25 times its estimate (doc/spec.rst, Floorplan and budgets).
- A pass whose cell counts spread by one around four takes 9,489 cycles, over
  the 9,000 of the four-per-cell goal, as the design review expected (DR-2).
- Mutant survivors that change nothing at a port or register, each checked by
  reading the logic: the cell-table read address during the clear (the read
  is disabled), an extra read of the idle window half, `set_n` reloaded on a
  cycle whose value is never sampled, `sum_slot` loaded a cycle early between
  row answers that are two cycles apart, `fifo_count` not cleared at pass
  start (it is zero at every pass end), a row-job count bit that the loader's
  path never sets, and the loader's request cap, which its request spacing
  never reaches.
- The bench compares lists as a set, since their order is free, so a change
  of the merger's round-robin order passes it. The merger's one-hot rework
  was compared cycle by cycle against the earlier merger outside the
  repository; no bench check holds the order.
- The bench's random distributions draw a cell index inside an increment,
  which Verilator evaluates twice, so those passes are not the distributions
  the code reads as; the checks work from the beats actually taken.
- `WLOAD_MAX` is held to 5 to 8 edges on passes where one partition runs
  alone, and only to 8 at most on mixed passes.
- DR-15 (a cfg reset falling near an edge) rests on the register structure;
  RTL simulation cannot show unequal reset arrival.
