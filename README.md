# Tavira-PLB

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of a
molecular dynamics engine. A pass of up to 2,048 particles arrives on a
128-bit position stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell
with a counting sort, swept for pairs within the list radius by four sweep
partitions of eight filter lanes each (32 pair tests a cycle), and leaves as
packed pair lists on a 128-bit list stream. It is built in ASAP7 at
1.0667 GHz as one top level, `plb_top`, with four hardened copies of the
partition `plb_sweep`, 24 SRAM macros, memory BIST and scan.

![plb_top after global placement](runs/plb_top_place.png)

The design is **not signed off**. Both levels are synthesized, scan-inserted
and placed at full size on their designed floorplans, and the partition is
clock-tree built and globally routed. Detailed routing, GDS, the top's clock
tree and the full sign-off run are the next stage of work.

## Targets and results

Figures from the bench come from `signoff run --only bench` at the commit
given; placement figures are at SS with 5% OCV and 28 ps uncertainty, with
placement parasitics and ideal clocks (runs/index.rst).

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| pass of 2,048 particles at 4 per cell | 9,000 cycles at most | 8,430 | bench test=workload, c37600d | met |
| same, in cell order | reported | 8,433 | bench test=ordered, c37600d | figure |
| same, counts spread by one | reported | 9,489 | bench test=spread, c37600d | figure, over 9,000 |
| window-load round trip | 8 cycles at most | 5 | bench test=workload, 5823f90 | met |
| MBIST, March C- over 24 macros | 12,000 cycles at most | 2,573 | bench test=mbist, 5823f90 | met |
| MBIST names a stuck bit in every macro | all 24 | all 24, and every 16-bit field | bench test=mbist_stuck, 5823f90 (RTL only) | met in RTL |
| pair tests per cycle | 32 | 32 (LANES = 8) | by construction | met |
| plb_sweep setup and hold | 0 ps | +11.1 ps at SS, +10.0 ps hold at FF, after clock tree and global route | trial-3, 2b9f2f9 | met at global route |
| plb_top setup at placement | 0 ps | -121.3 ps with scan (-35.8 ps before scan) | trial-4, c37600d (trial-2, 44be2a0) | open |
| plb_sweep size | 26,000 cells planned | 25,065 | trial synthesis | met |
| plb_top own size | 16,000 planned, 32,000 locked | 36,002 | trial synthesis | within the locked 1.5 x 32,000 |
| partition outline | near 1.4:1 | 85.32 x 119.34 um core, 1.40:1 | trial-3, 2b9f2f9 | met |
| starting utilization | 56% | 56.0% with scan flops | trial-3, 2b9f2f9 | met |
| line and branch coverage | 90% each | top 99.9% and 99.6%, partition 100% and 100% | signoff --only coverage, c37600d and 44be2a0 | met |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 19, partition 29 and 17 | signoff --only mutants, c37600d and 44be2a0 | met |
| channels between partitions | 10 um at most | 8.1 um in a column, 4.0 um to the spine | trial-3 floorplan, 2b9f2f9 | met |
| SLVT share per level | 32% at most | 10.1% plb_sweep, 3.8% top own cells | placed databases of trial-1 and trial-2, 44be2a0, counted in OpenROAD by master name; the project's own check is not written yet | met at placement |
| scan chains | 350 flops, 10% balance | 14 of 282 to 283 flops per partition, 27 of 289 to 290 at the top | trial-3, 2b9f2f9 | met in the database; shift simulation not run |
| hold at FF, flat timing, IR drop, DRC, LVS | per the specification | not run | | open |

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
  `make plb_sweep-views` writes the partition's LEF and its Liberty at SS, TT
  and FF, each corner in a session of its own, which the top reads.
- `make signoff` rebuilds both levels to GDS, runs `signoff run` on the
  partition and then the top, and then the project's own checks: scan shift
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

- The partition stops at global route and the top at global placement.
  Detailed routing, GDS, views from the routed partition, the top's clock
  tree, flat timing, scan shift simulation, the four-state run and the full
  sign-off run in every mode are not done, so no full `signoff run` has been
  made and signoff/pending is not written yet.
- The partition's clock skew is 162 ps, because the tree builder keeps the
  clock gates on a tree of their own; the port-register skew limit is not
  checked yet.
- plb_top misses setup at placement by 121.3 ps (TNS -2,191 ps) with scan
  in. The merger's FIFO beat selection into its next-beat register is still
  about 15 cells deep across the spine, and the scan outputs, timed in func
  mode, come from chain ends far from their south-edge pins
  (runs/scan-cts-grt.rst). One-hot registered row selects in the merger and
  a chain order that ends near the pins are the next changes.
- The top's own logic is 2.25 times its estimate, mostly the merger's input
  buffers (runs/trial-synthesis.rst). With scan the spine is 108.6 um wide
  and the top's core 291.6 x 251.1 um, against the plan's estimate of
  265 x 235 um for the die (doc/spec.rst, Floorplan and budgets).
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
- The bench's random distributions draw a cell index inside an increment,
  which Verilator evaluates twice, so those passes are not the distributions
  the code reads as; the checks work from the beats actually taken.
- `WLOAD_MAX` is held to 5 to 8 edges on passes where one partition runs
  alone, and only to 8 at most on mixed passes.
- DR-15 (a cfg reset falling near an edge) rests on the register structure;
  RTL simulation cannot show unequal reset arrival.
