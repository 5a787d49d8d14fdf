# Tavira-PLB

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of a
molecular dynamics engine. A pass of up to 2,048 particles arrives on a
128-bit position stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell
with a counting sort, swept for pairs within the list radius by four sweep
partitions of eight filter lanes each (32 pair tests a cycle), and leaves as
packed pair lists on a 128-bit list stream. It is built in ASAP7 at
1.0667 GHz as one top level, `plb_top`, with four hardened copies of the
partition `plb_sweep`, 24 SRAM macros, memory BIST and scan.

![plb_top after detailed routing (run release-1.1): four partitions and the spine's SRAMs, with the clock nets drawn](runs/plb_top_final_small.png)

Release 1.1 is commit fe010e9, which adds runs/release-1.1.rst. Its run,
release-1.1, is `make THREADS=10 signoff` of commit 78cbd0c from a fresh
clone with an empty build folder (3 h 45 min). The release commit adds to
78cbd0c only the figures recorded from that run (runs/signoff.csv) and
the records and notes, so its flow and databases are 78cbd0c's. In that
run the partition `plb_sweep` read SIGNOFF PASS (29 checks). The top
`plb_top` passed 29 checks and failed only record, since its figures had
moved from top-10's in runs/signoff.csv as the design changed. `signoff
run --record` on the same databases then read SIGNOFF PASS for the top
(29 checks; record not applicable, as it wrote the figures) and
SIGNOFF PASS (28 checks; record not applicable) for the partition, and wrote runs/signoff.csv. Every own
check passed except `make clock-targets` on one target: the top's
register mean latency is 403.5 ps at SS against the specification's
400 ps (spread 60.3 ps against 66 ps, met). A clean `make signoff` of the
release commit itself has not been run.

Run top-12r, `make THREADS=10 signoff` of commit 50899b9 from a fresh
clone (runs/top-12.rst), is not a release. Its top clock tree gives each
clock gate one buffer beside its registers in place of the builder's
subtree and delay buffers, and its `make clock-targets` passes every row
(register mean latency 384.7 ps, spread 56.6 ps). `signoff run --record`
on its databases read SIGNOFF PASS at both levels. `make flat-timing`
fails on it: setup -10.4 ps at SS in func and mbist on pos_valid's paths,
which the top's own sign-off reads at +9.45 ps. Release 1.1 therefore
stays the signed-off design, and runs/signoff.csv stays release-1.1's.

Release 1.0 is commit 52e0a3b (runs/release-1.0.rst). Top-10 (commit
8376444, runs/top-10.rst), a clean `make signoff` that signed both levels
off with setup +0.18 ps at the top, is release 1.1's baseline. The earlier
records are runs/top-closure.rst and runs/top-8.rst to runs/top-11.rst.
The RTL is frozen (commit 13516e1), with one recorded exception for the
partition copies of the pass settings (doc/spec.rst, RTL freeze).

## Targets and results

Bench figures come from `signoff run --only bench` on the frozen RTL. The
level figures come from run release-1.1 (runs/release-1.1.rst): each
level's full `signoff run` in its `make signoff`, the project's own checks
on the same databases, and scripts/clock_latency.tcl run on the top's
final database after it. runs/signoff.csv holds the figures that `signoff
run --record` wrote on release-1.1's databases.

| target | specification | measured | run | state |
|---|---|---|---|---|
| pass of 2,048 particles at 4 per cell | 9,000 cycles at most | 8,430 | bench test=workload | met |
| same, in cell order | reported | 8,433 | bench test=ordered | figure |
| same, counts spread by one | reported | 9,489 | bench test=spread | figure, over 9,000 |
| window-load round trip | 8 cycles at most | 5 | bench test=workload, `make targets` | met |
| MBIST, March C- over 24 macros | 12,000 cycles at most | 2,573 | bench test=mbist | met |
| MBIST names a stuck bit in every macro | all 24 | all 24, each by its own MBIST_FAIL bit, and every 16-bit field | test=mbist_stuck on RTL and in each level's gatesim on its final netlist | met |
| pair tests per cycle | 32 | 32 (LANES = 8) | by construction | met |
| plb_sweep sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release-1.1, signoff | met |
| plb_sweep setup and hold, all modes | 0 ps | +8.4 ps at SS, +2.5 ps at FF (top-10: +2.6, +1.8) | release-1.1, signoff | met |
| plb_sweep static drop | 0.5% a rail | VDD 0.384%, VSS 0.179% | release-1.1, signoff | met |
| plb_sweep outline | 10,620 to 10,630 um2 | 87.48 x 121.50 um, 10,629 um2 | release-1.1, signoff goals | met |
| plb_top sign-off | SIGNOFF PASS | 29 checks passed and record failed in the run (figures moved from top-10's); SIGNOFF PASS (29 checks; record not applicable, as it wrote the figures) with `--record` on its databases | release-1.1, signoff | met |
| plb_top setup and hold, all modes | 0 ps | +22.6 ps at SS, +0.55 ps at FF (top-10: +0.18, +7.6) | release-1.1, signoff | met |
| plb_top routing, DRC, LVS | clean | no router marker; drc and lvs pass | release-1.1, signoff | met |
| plb_top static drop | 2.5% a rail | VDD 1.47% at u_cell1.u_ram, VSS 1.39% at u_cell0.u_ram | release-1.1, signoff | met |
| plb_top port skew, clock slew | 46.9 ps, 60 ps | 20.1 ps at SS (top-10 22.8 ps); 28.9 ps at TT (top-10 39.5 ps) | release-1.1, signoff | met |
| plb_top slew | 0.32 ns | no pin over; worst 0.265 ns at SS | release-1.1, signoff | met |
| plb_top power, workload at TT | reported; release 1.1: not above top-10's | 211.94 mW with its partitions (top-10 212.66 mW) | release-1.1, signoff | met |
| plb_top register clock latency at SS | mean 400 ps, spread 66 ps at most | mean 403.5 ps, spread 60.3 ps (375.3 to 435.6 ps; top-10 429.8 and 112.5 ps) | release-1.1, `make clock-targets` | spread met, mean open |
| plb_top SRAM clock pins at SS | within the register range | 385.6 to 426.3 ps | release-1.1, `make clock-targets` | met |
| plb_top partition tap error at SS | 10 ps at most | +1.0 to +6.1 ps (top-10: 29 to 57 ps early) | release-1.1, `make clock-targets` | met |
| plb_top hold buffers | 3,000 at most | 1,531 (top-10 5,328) | release-1.1, final database | met |
| plb_top gate-level simulation | pass | 24 of 24 | release-1.1, signoff | met |
| plb_sweep size | 26,000 cells planned | 25,062 synthesized | route-1 | met |
| plb_top own size | 16,000 planned, 32,000 locked | 35,678 synthesized (the merger's input FIFOs and the partition copies, see doc/spec.rst) | release-1.1 synthesis | within the locked 1.5 x 32,000 |
| line and branch coverage | 90% each | top 99.9% and 99.9%, partition 100% and 100% | signoff coverage | met |
| mutants | 85% of 30, 70% of 20 in control | top 28 and 18, partition 29 and 17 | signoff mutants | met |
| channels between partitions | 10 um at most | 8.05 um in a column, 2.16 um to the spine | release-1.1, `make targets` | met |
| SLVT share per level | 32% at most | 9.9% plb_sweep, 5.5% top | release-1.1, `make targets` | met |
| scan chains | 350 flops, 10% balance | 14 of 282 to 283 flops per partition, 28 of 297 to 298 at the top | release-1.1, `make targets` | met |
| scan shift through every chain | all chains | 14 of 14, 84 of 84 | release-1.1, `make scan-sim-plb_sweep scan-sim-plb_top` | met |
| no control output unknown after reset | all | 0 of 9, 0 of 5 | release-1.1, `make xcheck-plb_sweep xcheck-plb_top` | met |
| flat timing, both levels, all modes | 0 ps; release 1.1: +5 ps setup | setup +8.4 ps func and mbist, +1,158.9 ps shift (SS); hold +0.5 ps func and shift, +0.8 ps mbist (FF) | release-1.1, `make flat-timing` | met |
| static drop, partition plus top | 3% a rail | VDD 0.384% + 1.47% = 1.86%, VSS 0.179% + 1.39% = 1.57% | release-1.1, `make targets` | met |
| partition-facing registers within 40 um | all | 1,372 of 1,372 (top-10: 84 at 90 to 93 um) | release-1.1, `make plb_top-check` on the placement database | met |

## Release 1.1

Release 1.1 is top-10's design with the top's clock distribution, hold
repair, setup margin and clock power recovered. It started from a reading
of top-10's 5,328 hold buffers by the paths that they fix
(runs/hold-buffers.rst, `make hold-buffers`): 4,165 sat on scan hops, most
of which met hold without a buffer by less than the 10 and 15 ps repair
margins, and the worst joined registers behind different clock gates. The
changes since top-10, each tried in runs/top-11.rst:

- F-1: one copy of the start pulse and the list radius for each partition,
  in its port band (an RTL change recorded in the specification, RTL
  freeze).
- The register tree: each clock gate cloned to at most 15 registers, the
  gates' tree clustered like the registers', BUFx6f leaves in place of
  BUFx12 (half the internal power at a leaf's load), the builder's late
  delay buffers in the gates' tree taken out at global route, and an SRAM
  clock buffer that arrives late tried on larger cells or a level up. The
  specification (Top clock structure) states and derives the latency and
  spread targets.
- The scan chains take each clock gate's registers together.
- A 2 ps hold margin at every stage, under a scan hop's own 3 ps.
- The ECO rounds tune the partition taps on the extracted wires in steps
  of 1 to 5 ps, stop only at +5 ps of setup at both levels, keep the
  routed database when they stop at a reading, and read the last reroute
  and repair hold that it leaves under zero by slower threshold voltages,
  without new wires.
- `make clock-targets` (latency, spread, taps, SRAM clock pins, hold
  buffers) and the floorplan checks of both levels join `make signoff`'s
  own checks, each with its bad inputs. `make integration-figures` writes
  the hand-off notes' layout tables from a build.

Top-10 against release-1.1 (runs/release-1.1.rst; top-10's figures from
runs/top-10.rst and its sign-off run):

| figure | top-10 | release-1.1 |
|---|---|---|
| hold buffers at the top | 5,328 | 1,531 |
| the top's cells, cell area | 43,388, 6,717.2 um2 | 40,617, 6,489.3 um2 |
| clock buffers at the top (and clock gates) | 1,102 (83) | 1,476 (331) |
| register clock latency at SS, mean and spread | 429.8 ps, 112.5 ps | 403.5 ps, 60.3 ps |
| partition taps against their target, SS | -29.0 to -57.7 ps | +1.0 to +6.1 ps |
| partition setup and hold | +2.6 ps, +1.8 ps | +8.4 ps, +2.5 ps |
| top setup and hold | +0.18 ps, +7.6 ps | +22.6 ps, +0.55 ps |
| flat timing setup and hold | +0.2 ps, +1.8 ps | +8.4 ps, +0.5 ps |
| power on the workload at TT, block | 212.66 mW | 211.94 mW |
| power, the top's own instances | 57.36 mW | 56.64 mW |
| power, the top's clock network (buffers, gates, loads) | 6.31 mW | 5.53 mW |

What stays open in release 1.1:

- The register mean latency is 403.5 ps at SS against the specification's
  400 ps (`make clock-targets` fails on it alone). Its cause was the tree
  builder's three-buffer subtree below each clock gate and the three delay
  buffers that matched it on the free registers' tree. The commits after
  fe010e9 replace them with one buffer a gate, sized with its gate to the
  free registers' mean (doc/spec.rst, Top clock structure). Run top-12r
  then read 384.7 ps and passed every clock target, but failed flat
  timing by 10.4 ps (above, and runs/top-12.rst), so that tree is not yet
  released.
- Hold at the top is +0.55 ps at FF, and flat hold +0.5 ps: the rounds'
  2 ps margin and the threshold-voltage repair of the last reroute aim at
  zero, not at a margin.
- The ECO reads the constraints once, on the routed database before any
  extraction, so the register that each port delay counts from is chosen
  without parasitics; on trial top-11j its last reading was 33 ps more
  optimistic than sign-off on the input paths (sign-off -13.5 ps). The
  commits after fe010e9 read them again on the last extraction and repair
  setup there as well, aiming 10 ps above the target (trial top-11l:
  sign-off +8.5 ps). They are not part of release 1.1. Run top-12r
  included them, but its rounds stopped at a clean reading, so no last
  reroute ran and that repair was not exercised.
- Flat timing reads the top's input paths later than the top's sign-off
  does: their reference register is chosen among all registers, the
  partitions' included, and in top-12r that register arrived 19.8 ps
  later than the sign-off's (release-1.1: flat slack 14.2 ps under the
  top's). In flat timing the partitions' registers arrive 25 to 31 ps
  after the top's (top-12r, runs/top-12.rst). The taps count from the
  slow view's clock-tree paths, which carry no late derate and no slew at
  the pin; how much of the gap each explains has not been split up.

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
  `make integration-figures INTEGRATION_RUN=NAME` writes the notes' layout
  and run tables from the final databases, views, map, budgets and
  sign-off runs in `build/`, and fails on a missing, stale or unparsed
  input (`make test-integration-figures` runs it on six broken inputs).
  doc/integration_figures.rst is that file from release-1.1's build, as
  written. `scripts/clock_image.tcl` (with `OUT=FILE.png`) draws a
  level's clock nets from its final database.
- `make signoff` rebuilds both levels to GDS, runs `signoff run` on the
  partition and then the top, gathers the hand-off views, and then runs the
  project's own checks: scan shift
  through every chain of both levels (`scan-sim-plb_sweep`,
  `scan-sim-plb_top`), each level's four-state run after reset
  (`xcheck-plb_sweep`, `xcheck-plb_top`), the targets that the command does
  not measure (`targets`), flat timing across both levels (`flat-timing`),
  the hand-off's checks (`test-handoff`), the floorplan checks of both
  levels (`plb_sweep-check`, `plb_top-check`) and the top's clock targets
  (`clock-targets`), each with its bad-input test. It takes hours and runs
  outside CI. `scripts/clock_latency.tcl` reports the top's clock latency
  by group and each partition tap's error, one corner a session, on the
  final database's extraction or on the tree's and the global route's
  estimates (`STAGE=4_1_cts`, `STAGE=5_1_grt`). `make hold-buffers` sorts
  the top's hold buffers by the paths that they fix.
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

`signoff/pending` lists the specification's own targets that are still
missed, with their causes. Release 1.1's are in its section above: the
register mean latency (403.5 ps against 400 ps), thin hold margins at the
top and flat (+0.55 and +0.5 ps), and the ECO's reading of the port
delays before extraction. Top-10's setup margin, tap error, hold-buffer
count, broadcast registers and the partition rounds' saved database are
closed in release-1.1 (table above). These stay open from before:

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
