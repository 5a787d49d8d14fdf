# Tavira-PLB

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of a
molecular dynamics engine. A pass of up to 2,048 particles arrives on a
128-bit position stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell
with a counting sort, swept for pairs within the list radius by four sweep
partitions of eight filter lanes each (32 pair tests a cycle), and leaves as
packed pair lists on a 128-bit list stream. It is built in ASAP7 at
1.0667 GHz as one top level, `plb_top`, with four hardened copies of the
partition `plb_sweep`, 24 SRAM macros, memory BIST and scan.

![plb_top after detailed routing (run top-17r): four partitions and the spine's SRAMs, with the clock nets drawn](runs/plb_top_final_small_top17r.png)

The main branch mends six defects of release 1.2's RTL, each with a test
(section "Mended RTL" below, runs/top-14.rst, runs/top-15.rst and
runs/top-17.rst). The mends change function at both levels, so both
levels are laid out again. Main's top has no finished layout. Its top
flow stopped in the ECO stage with EST-0104 ("inconsistent parasitics
state") in two full runs: top-18r (`make THREADS=14 signoff` of ca19a4c,
runs/top-18.rst) and top-19r (the same of b27dbf5, runs/top-19.rst),
each in round 2, after the partition read SIGNOFF PASS. The flow of
9a50531, main's, starts the parasitics estimator afresh at each of the
top's rounds, and keeps the full route's overflow after a round's repair
for the detailed router (section "Top ECO" below). Trial top-19e, the
ECO stage alone with 9a50531 on top-19r's routed database, ran round 2's
edits and repairs to their end, where top-18r and top-19r had stopped,
and was stopped by hand in round 2's detailed route (runs/top-19.rst).
No `make signoff` of main has finished, so the top is not signed off on
main, and release 1.2 below stays the signed-off design.

The last finished layout of the mended RTL is run top-17r, one
uninterrupted `make THREADS=14 signoff` of commit 889b725. Its top read
SIGNOFF FAIL on setup (-2.22 ps at SS on five pass results of `u_regs`,
from `list_ready`), clock slew (60.22 ps at TT on one gated register,
against 60 ps), electrical (`list_ready` without its input buffer) and
record (runs/top-17.rst). Main's flow changes each of the three causes
(the placement pull keeps the port buffer and takes every pass-end
register of `u_regs` along; a gate whose registers' clock slew stays
over 50 ps at SS gets its slowest leaf split); none of the three is
judged on a routed layout of main yet. signoff/pending holds no row for
the top, since a row needs a figure from a layout of main. The record
check compares runs/signoff.csv, written on top-14r2 (752 excepted
endpoints, setup +24.9 ps); the mended RTL has 754, so `plb_top:record`
fails until a run that passes the rest is recorded with `signoff run
--record`.

The run before, top-14r2 of commit 9624972 with the first four mends, read
SIGNOFF PASS at both levels with `signoff run --record` and missed only
the register clock latency (runs/top-14.rst). Commit beb907f corrected the
ECO step that caused that miss.

Release 1.2 is commit 61ef0fe, which records run top-13r's figures in
runs/signoff.csv (runs/top-13.rst). Top-13r is `make THREADS=10 signoff` of commit 9d27c01
from a fresh clone with an empty build folder. It ran in two parts
(runs/top-13.rst says how): make's content stamps kept the stages whose
inputs had not changed, and every stage's inputs are 9d27c01's. A single
uninterrupted `make signoff` of 9d27c01 or of the release commit has not
been run. The release commit adds to 9d27c01 only runs/signoff.csv as
`signoff run --record` wrote it, the records, the pictures, the hand-off
notes and their figures, these notes and documents, and an empty
signoff/pending; its flow and databases are 9d27c01's.

In that run the partition `plb_sweep` read SIGNOFF PASS (29 checks). The
top `plb_top` passed 29 checks and failed only record, since its figures
had moved from release-1.1's in runs/signoff.csv. `signoff run --record`
on the same databases, each level with its own `--out`, then read SIGNOFF
PASS at both levels and wrote runs/signoff.csv. Every own check passed:
flat timing across both levels (setup +8.4 ps at SS, hold +1.3 ps at FF)
and every clock target (`make clock-targets`) among them.

Release 1.2 changes only how the top's clock reaches the partitions and
the top's registers (doc/spec.rst, Top clock structure): each clock gate
drives one buffer beside its registers in place of the tree builder's
subtree; each partition tap counts from the partition's insertion delay
at the pin's slew with the sign-off derates, not from its timing view's
arcs; and the register tree's root takes a delay buffer where a far
partition's trunk cannot arrive earlier. The partitions' registers now
arrive with the top's in flat timing, where in run top-12r
(runs/top-12.rst) they trailed by 25 to 31 ps and flat timing failed by
10.4 ps. The RTL, the partition and the function are release 1.1's.

Release 1.1 is commit fe010e9 (runs/release-1.1.rst), and release 1.0 is
commit 52e0a3b (runs/release-1.0.rst). Top-10 (commit 8376444,
runs/top-10.rst) is release 1.1's baseline. The earlier records are
runs/top-closure.rst and runs/top-8.rst to runs/top-13.rst. The RTL is
frozen (commit 13516e1), with two recorded exceptions: the partition
copies of the pass settings (release 1.1) and the four mends above
(doc/spec.rst, RTL freeze).

## Targets and results

Runs top-15r to top-19r of main's RTL failed the top's sign-off and are
not in this table: their figures are in runs/top-15.rst to
runs/top-19.rst. The figures come from run
top-14r2 (runs/top-14.rst), on the first four mends:
each level's full `signoff run` in its `make signoff` and the project's
own checks on the same databases. Release 1.2's figures (run top-13r) are
given where they differ. runs/signoff.csv holds the figures that `signoff
run --record` wrote on top-14r2's databases.

| target | specification | measured | run | state |
|---|---|---|---|---|
| pass of 2,048 particles at 4 per cell, RADIUS_SQ up to 0x10000 | 9,000 cycles at most | 8,430 | bench test=workload | met |
| same, in cell order | reported | 8,433 | bench test=ordered | figure |
| same, counts spread by one (170 cells of five and 170 of three, the others four, in random order) | reported | 9,489 | bench test=spread | figure, over 9,000 |
| window-load round trip | 8 cycles at most | 5 | bench test=workload, `make targets` | met |
| MBIST, March C- over 24 macros | 12,000 cycles at most | 2,573 | bench test=mbist | met |
| MBIST names a stuck bit in every macro | all 24 | all 24, each by its own MBIST_FAIL bit, and every 16-bit field | test=mbist_stuck on RTL and in each level's gatesim on its final netlist | met |
| pair tests per cycle | 32 | 32 (LANES = 8) | by construction | met |
| plb_sweep sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-14r2, signoff | met |
| plb_sweep setup and hold, all modes | 0 ps | +5.9 ps at SS, +4.1 ps at FF (release 1.2: +8.4, +2.5) | top-14r2, signoff | met |
| plb_sweep static drop | 0.5% a rail | VDD 0.320%, VSS 0.179% (release 1.2: 0.384%, 0.179%) | top-14r2, signoff | met |
| plb_sweep outline | 10,620 to 10,630 um2 | 87.48 x 121.50 um, 10,629 um2 | top-14r2, signoff goals | met |
| plb_top sign-off | SIGNOFF PASS | 29 checks passed and record failed in the run (excepted endpoints 752, recorded 736); SIGNOFF PASS with `--record` on its databases (record not applicable, as it wrote the figures) | top-14r2, signoff | met |
| plb_top setup and hold, all modes | 0 ps | +24.94 ps at SS, +0.99 ps at FF (release 1.2: +21.97, +1.33) | top-14r2, signoff | met |
| plb_top routing, DRC, LVS | clean | no router marker; drc and lvs pass | top-14r2, signoff | met |
| plb_top static drop | 2.5% a rail | VDD 1.47% at u_cell1.u_ram, VSS 1.39% at u_cell0.u_ram | top-14r2, signoff | met |
| plb_top port skew, clock slew | 46.9 ps, 60 ps | 31.0 ps at SS (release 1.2: 19.1 ps); 57.12 ps at TT (release 1.2: 48.54 ps) | top-14r2, signoff | met |
| plb_top slew | 0.32 ns | no pin over; worst 0.257 ns at SS | top-14r2, signoff | met |
| plb_top power, workload at TT | reported; release 1.1: not above top-10's | 211.80 mW with its partitions (release 1.2: 211.69, top-10: 212.66 mW) | top-14r2, signoff | met |
| plb_top register clock latency at SS | mean 420 ps, spread 66 ps at most | mean 438.7 ps, spread 73.7 ps (400.6 to 474.3 ps; release 1.2: 419.6 and 54.0 ps) | top-14r2, `make clock-targets` | missed here; met on top-17r (mean 413.1 ps, spread 54.7 ps, runs/top-17.rst) |
| plb_top SRAM clock pins at SS | within the register range | 412.1 to 452.5 ps | top-14r2, `make clock-targets` | met |
| plb_top partition tap error at SS | 10 ps at most | -4.1 to +6.5 ps, against the top's mean less the partition's insertion delay at the pin's slew (release 1.2: -5.1 to +7.8 ps) | top-14r2, `make clock-targets` | met |
| plb_top hold buffers | 3,000 at most | 1,457 (release 1.2: 1,529) | top-14r2, `make clock-targets` | met |
| plb_top gate-level simulation | pass | 24 of 24 | top-14r2, signoff | met |
| plb_sweep size | 26,000 cells planned | 25,430 synthesized | top-14r2 synthesis | met |
| plb_top own size | 16,000 planned, 32,000 locked | 35,467 synthesized (the merger's input FIFOs and the partition copies, see doc/spec.rst) | top-14r2 synthesis | within the locked 1.5 x 32,000 |
| line and branch coverage | 90% each | top 99.87% and 99.86%, partition 100% and 100% | top-14r2, signoff coverage | met |
| mutants | 85% of 30, 70% of 20 in control | top 28 and 18, partition 29 and 17 | top-14r2, signoff mutants | met |
| channels between partitions | 10 um at most | 8.05 um in a column, 2.16 um to the spine | top-14r2, `make targets` | met |
| SLVT share per level | 32% at most | 9.6% plb_sweep, 5.9% top | top-14r2, `make targets` | met |
| scan chains | 350 flops, 10% balance | 14 of 283 flops per partition, 28 of 295 to 296 at the top | top-14r2, `make targets` | met |
| scan shift through every chain | all chains | 14 of 14, 84 of 84 | top-14r2, `make scan-sim-plb_sweep scan-sim-plb_top` | met |
| no control output unknown after reset | all | 0 of 9, 0 of 5 | top-14r2, `make xcheck-plb_sweep xcheck-plb_top` | met |
| flat timing, both levels, all modes | 0 ps; release 1.1: +5 ps setup | setup +5.9 ps func and mbist, +1,144.1 ps shift (SS); hold +1.0 ps func and mbist, +1.4 ps shift (FF) (release 1.2: +8.4 and +1.3 ps) | top-14r2, `make flat-timing` | met |
| static drop, partition plus top | 3% a rail | VDD 0.32% + 1.47% = 1.79%, VSS 0.179% + 1.39% = 1.57% | top-14r2, `make targets` | met |
| partition-facing registers within 40 um | all | 1,372 of 1,372 | top-14r2, `make plb_top-check` on the placement database | met |

## Mended RTL

Six defects of release 1.2, each mended where it arose, with a test in
a bench run that fails on release 1.2 or on a patched copy of the RTL and
passes on the mended RTL (runs/top-14.rst, runs/top-15.rst and
runs/top-17.rst):

- A partition raised `ctl_done` while its loader still had row requests
  of the pass to send or answers owed, and the next pass took those
  answers as its own and listed wrong pairs. `ctl_done` now also waits
  for the loader to be idle, and plb_celltab holds its request queues
  empty outside the sweep (test=random).
- A register write performed just before rst_n fell was acknowledged
  while rst_n was low, or after a short reset, and lost. The register
  port's cfg_clk side now sees the clk reset through its own reset
  synchronizer (test=reset_clk, and no cfg_ack rise during rst_n in every
  run).
- A cfg_ack that rose just before rst_n fell was withdrawn with rst_n
  inside the port's output budget, and its access was asked for again, so
  the port later performed an access with no request behind it. cfg_ack
  is now a register, and the edge on which it would rise decides whether
  the clk domain is out of reset (test=reset_clk, and cfg_ack changes only
  on cfg_clk edges in every run).
- A clk reset that fell at the cfg_clk edge on which the request state
  saw the acknowledge could leave `xreq` low with the state still in
  request, since both took the asynchronous `rst_at_cfg` directly, and the
  port then hung until cfg_rst_n. The request state now takes it through
  one flop, `rst_req_q`. RTL simulation gives every flop the same value at
  an edge, so the test (test=reset_step in `make test-bench-cases`, and a
  500 ps sweep in test=reset_clk) fails on a patched copy whose state bits
  sample `rst_at_cfg` half a cfg_clk cycle early, and on release 1.2's
  request state before the mend patched the same way, not on that RTL
  itself.
- A STATUS read that met the end of a pass could return BUSY low with the
  old pass count and flags. BUSY and every end-of-pass field now change
  on the edge that takes the end-of-pass beat (test=regs).
- `pos_ready` rose in shift mode. The port is now gated with `test_mode`
  too (test=mode).

The flow changes with them. The top's stages no longer waive unconstrained
SI pins, and `test-check-constraints-LEVEL` shows their check failing on
a stitched netlist with one SI pin undriven. The partition's floorplan
keeps the frozen core, where it had sized the core from the netlist (run
top-14b's die grew to 10,702 um2 on the mended RTL). The specification
records the mends as the second exception to the RTL freeze, laid out
by a new run in place of an ECO (doc/spec.rst, RTL freeze). No functional
ECO script or metal patch was written for them, so none is left in the
tree; the timing ECO stages under flow/ are part of every run.

Open on the mended RTL:

- Main's top has no finished layout (see the start of this file and
  runs/top-19.rst).
- On top-17r the top misses setup by 2.22 ps at SS, from `list_ready`
  to five pass results of `u_regs` 150 um south of the pass-end logic,
  which the placement step keeps beside the merger with the pass count
  and the pass counter. Top-15r missed by 22.0 ps on the pass count, and
  top-16r by 10.84 ps on the pass counter. The same step removed
  `list_ready`'s input buffer on top-17r, which sign-off's electrical
  check fails; main's step keeps it, shown only on a placement. One
  gated register's clock slew is 60.22 ps at TT against 60 ps
  (runs/top-17.rst).
- `make clock-targets` missed the top's register clock latency on
  top-14r2 (mean 438.7 ps, spread 73.7 ps), top-15r and top-16r (spread
  99.8 and 97.6 ps), since one buffer of the gates' tree drove leaves
  over 154 um and the gated registers trailed the free ones. Main's ECO
  sizes the root buffer again (beb907f), and the top's tree stage splits
  such a net (889b725). Top-17r passes every row: mean 413.1 ps, spread
  54.7 ps (runs/top-17.rst).
- The top's hold margin is thinner than release 1.2's: +0.99 ps at FF in
  sign-off (cfg_addr[15] to `u_regs.addr_q[13]`) and +1.0 ps in flat
  timing. The gated registers' clock slew is 57.12 ps at TT against
  sign-off's 60 ps.
- The partition-side cases of the first defect, where the top lowers a
  ready as `ctl_done` rises or answers rows 20 to 40 cycles late, are
  simulated by the partition bench (`make test-sweep-done`, plb_sweep
  alone against a model of the top's side), which fails on release 1.2's
  partition and passes on the mended one. It is not one of sign-off's
  bench runs, so sign-off's coverage and mutants do not count it. It
  fails without the loader's `row_state == R_IDLE` term, but not without
  any one of the other five terms of `wload_idle` (runs/top-14.rst,
  Partition bench).
- The bench's twelve runs take 37.75 to 44 s together on an idle
  machine, and 58 to 67 s with a layout run beside them, against
  sign-off's allowance of 40 s; the mbist_stuck run takes most of it, and
  test=reset_clk's 500 ps sweep adds about 0.4 s. Sign-off takes at most
  twelve runs, so the full 50 ps sweep (test=reset_step, about 5 s) runs
  only in `make test-bench-cases`, and sign-off's coverage and mutants
  count only the 500 ps sweep.
- The register-port case after an acknowledge (clk_reset_after_ack in
  test=reset_clk) drops rst_n at 1.63 ns and at random leads before the
  edge, at the bench's clocks (0.9375 and 5.003 ns) and on one seed.
  `make test-bench-cases` shows four of its checks failing on patched
  copies of the RTL: PASS_BEATS kept through a clk reset, an access
  acknowledged inside a clk reset, `rst_at_cfg` without its synchronizer,
  and `cfg_ack` held high after the acknowledge state. A fifth patch
  fails test=reset_step (above). The rise after more
  than 20 ns of reset can only fire in test=review, whose resets are longer
  than any of test=reset_clk, so that patch is judged there. The case's
  guard for a SCRATCH write that is never acknowledged was not seen
  failing, since such RTL fails the earlier write rounds first and the
  bench stops printing after 40 errors. On release 1.2 the rounds with a
  20-cycle reset and a second write leave correct register values and
  fail only the port's timing checks. The check that cfg_ack holds through
  the last 2.25 ns before an edge assumes the functional cfg_clk period,
  and only this case uses it.
- The STATUS test hits the edge that takes the end-of-pass beat in a
  window of one edge. A change of the earlier steps of the regs run can
  move it, so its offsets may need tuning again.
- `pass_end` is now the end-of-pass beat's condition, so `list_ready`
  reaches the load enables of the 108 result flops in plb_regs in the
  same cycle. On top-14r2 that path has +47.5 ps at SS.

## Top ECO

The ECO stage (flow/eco.tcl, flow/eco_rounds.tcl) repairs the routed
design on its extraction and routes every signal net again, up to three
rounds at the top. The partition's rounds keep the global router's
incremental route open during the repair. The top's rounds do not
(`eco_incremental_route` 0 in flow/plb_top/eco.tcl), since the
incremental route's join of a buffer that the setup repair removes
stopped the top with GRT-0703: they repair on the extraction with
placement estimates for the nets that the repair changes, and route
every net's guides once the repaired cells are legalized, keeping the
overflow for the detailed router as the global-route stage does. Their
scan-input hold repair makes no full parasitics estimate, and each round
starts the estimator afresh before it reads its extraction (a full
estimate, then one resizer command): an estimator left watching the
database marks every net that legalization, routing or a cell swap from
Tcl changes, and the next resizer command stops with EST-0104. No ECO
script or metal patch exists outside these stages.

## Release 1.2

Release 1.2 is release 1.1 with the top's clock tree of run top-12r and
the partition taps counted from the partition's own registers. The
changes since release 1.1, each tried in runs/top-12.rst and
runs/top-13.rst:

- Each clock gate drives one buffer beside its registers in place of the
  tree builder's three-buffer subtree, and the builder's delay buffers
  on the free registers' tree are taken out. The gate and its buffer get
  the pair of sizes that brings their registers to the free registers'
  mean with the clock slew within 50 ps at SS on the placement estimate.
- The partition's view session writes its registers' mean late arrival
  against the slew at its clk pin, with the sign-off derates. Each tap's
  target is the top's register mean less that delay at the pin's slew.
  The view's own clock-tree arcs, at no slew and without the derates,
  had put the taps 22 to 27 ps too late.
- An ECO round puts a delay buffer at the register tree's root, after the
  taps' branch, when a far partition's trunk cannot bring its tap on
  target, and sizes it again in a later round.
- The specification's register mean latency target is restated from 400
  to 420 ps. The far trunk's earliest arrival (203 ps) plus the
  partition's insertion delay (212 ps) sets it; the 400 ps came from the
  view's 186.5 ps (doc/spec.rst, Top clock structure). Top-13r reads
  419.6 ps: under 420 ps, over the former 400 ps.

Release-1.1 against top-13r (runs/release-1.1.rst, runs/top-13.rst):

| figure | release-1.1 | top-13r |
|---|---|---|
| hold buffers at the top | 1,531 | 1,529 |
| the top's cells, cell area | 40,617, 6,489.3 um2 | 39,613, 6,291 um2 |
| register clock latency at SS, mean and spread | 403.5 ps, 60.3 ps | 419.6 ps, 54.0 ps |
| partition registers' mean clock arrival against the top's, flat timing at SS | not read (top-12r: +25 to +31 ps) | -1.5 to +9.8 ps (414.4 to 425.7 ps against 415.9 ps; flat probe, runs/top-13.rst) |
| top setup and hold | +22.6 ps, +0.55 ps | +21.97 ps, +1.33 ps |
| flat timing setup and hold | +8.4 ps, +0.5 ps | +8.4 ps, +1.3 ps |
| clock slew at TT, worst | 28.9 ps | 48.54 ps |
| power on the workload at TT, block | 211.94 mW | 211.69 mW |
| power, the top's own instances | 56.64 mW | 56.39 mW |
| power, the top's clock network | 5.53 mW | 5.32 mW |

The clock network's figure counts the clock buffers, clock load
inverters, clock gates, tap and SRAM clock buffers and the root delay
buffer in sign-off's per-instance power table.

What stays open in release 1.2:

- Hold is met with little margin: +1.33 ps at the top and +1.3 ps in flat
  timing at FF. The rounds repair to a 2 ps margin and the last reroute's
  repair aims at zero.
- The gated registers' clock slew is 48.54 ps at TT against sign-off's
  60 ps, up from release-1.1's 28.9 ps: one buffer drives each gate's 11
  to 15 registers.
- The partition's timing view keeps its clk pin without a slew, so the
  top's own sign-off reads the paths between the levels with the
  partition's registers earlier than flat timing does (by the 12 to 16 ps
  that the taps' slew adds, on top-12r's figures). Flat timing, which
  passes, reads them at their arrival; the split was not measured on
  top-13r.
- Top-13r ran in two parts in one build folder (above); a single
  uninterrupted `make signoff` of the release commit has not been run.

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

What stayed open in release 1.1 (release 1.2 above closes the register
mean latency, against its restated target, and the flat-timing gap):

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
  partition bench (`make test-sweep-done`) and its run on a partition whose
  done does not wait for the loader, which must fail
  (`make test-sweep-done-case`), the top bench on five patched copies of
  the register port, each of which must fail with its check's message,
  and on rtl/ with the same runs, among them test=reset_step, which drops
  rst_n in 50 ps steps across the edges that decide a register access
  (`make test-bench-cases`, about 11 minutes on a loaded machine), the
  partition's flow through global placement with the floorplan and scan
  check and the placement stage's constraint check on a scan input left
  undriven (`make ci-flow`), and `signoff run --early` on the placed
  partition and the synthesized top.
- `make plb_sweep-gds` and `make plb_top-gds` run a level from synthesis to
  GDS: floorplan, power grid, pins, placement with scan stitching, clock tree,
  global route, detailed route, ECO, final database and stream, one database
  per stage under `build/LEVEL/`. A stage runs again when the content of its
  inputs changes. `THREADS` sets the thread count (4 by default).
  `make plb_sweep-views` and `make plb_top-views` write a level's LEF and
  its Liberty at SS, TT and FF, each corner in a session of its own, and a
  table of the level's insertion delay against the slew at its clk pin at
  each corner; the top reads the partition's. The final database comes from the ECO at both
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
  doc/integration_figures.rst is that file from top-13r's build, as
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
  levels (`plb_sweep-check`, `plb_top-check`), the top's clock targets
  (`clock-targets`), each with its bad-input test, and the placement
  stage's constraint check on the top's stitched netlist, which must pass
  there and fail with one scan input left undriven
  (`test-check-constraints-plb_top`). It takes hours and runs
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
| tb/ | top-level testbench, its package, the partition bench, the SRAM models with stuck-bit injection, and the gate-level benches of the own checks |
| model/ | bit-exact reference model |
| tests/cases/ | bench cases written by the model, and the bad inputs of the own checks |
| constraints/ | one SDC per level and mode |
| flow/ | the Tcl flow, common part and one folder per level |
| mk/ | make rules of the own gate-level and target checks and of the partition bench |
| scripts/ | the floorplan and scan check, BIST and scan map, bump grid, own gate-level, target and flat-timing checks |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | the design description of each level |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, run records, layout pictures |

## Open items

`signoff/pending` lists the specification's own targets that are still
missed, with their causes. It holds no row for the top, since main's top
has no finished layout to give a row its figure; top-17r's misses are in
the mended RTL's section above. On top-17r `make clock-targets` passes
(spread 54.7 ps) and flat timing passes (setup +2.7 ps, hold +1.0 ps).
The mended RTL's
open items are in its section above. Release 1.2's open items are in its section above: thin hold margins at
the top and flat (+1.33 and +1.3 ps), the gated registers' clock slew
(48.54 ps), the timing view's clock pin without a slew, and the run in two
parts. Release 1.1's register mean latency and the ECO's reading of the
port delays before extraction are closed in release 1.2; top-10's setup
margin, tap error, hold-buffer count, broadcast registers and the
partition rounds' saved database in release 1.1. These stay open from
before:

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
