Top-14: four mends of function, laid out at both levels
=======================================================

Release 1.3 mends four defects of the RTL and two of the constraints and
flow. The RTL mends change function at both levels, so both levels are
laid out again from the mended RTL in one ``make signoff`` (the
specification, RTL freeze, gives the reason for a new run in place of an
ECO). No ECO script or patch of an earlier layout exists in the tree, so
none is left to keep.

Defects and tests
-----------------

Each test is in the project's bench, inside an existing run, since the bench
holds twelve runs. Each was seen to fail on the RTL of release 1.2 (fdbe760)
and to pass on the mended RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - cause and mend
     - test (run) and its failure on release 1.2
   * - a partition raised ``ctl_done`` with row requests of the pass still
       to send or owed, and the next pass took their answers
     - plb_sched's done ignored plb_wload's walk of the home rows and its
       requests in flight, and plb_celltab kept its queues across passes.
       Done now also waits for the loader's ``wload_idle`` (walk ended, no
       row group busy or planned, no load, held fetch, request or word
       owed), and plb_celltab holds its queues empty outside the sweep
     - a 480-particle pass laid out so that partition 0's one set streams
       while its loader still walks empty home rows, then a uniform pass
       offered right behind it, list_ready high, both compared with the
       reference pair for pair (random): ``pair (78, 78) is not a pair of
       the pass``, ``868 pairs listed, expected 870``
   * - a write performed just before rst_n fell was acknowledged while
       rst_n was low, or after a short reset, and lost
     - the cfg_clk state machine could not see the clk reset. A third
       ``plb_reset_sync`` gives it ``rst_at_cfg``: the request state
       ignores the acknowledge while it is high, and an acknowledge in its
       first cycle is hidden at the port and asked for again
     - twelve writes of PASS_BEATS and SCRATCH with rst_n falling 10 to 32
       clk cycles after cfg_req and held 4 to 16 cycles (reset_clk), and no
       cfg_ack rise while rst_n is low in every run: ``cfg_ack rose while
       rst_n was low``, ``register 0004 read 000003ff ... expected
       0000037a``
   * - a STATUS read that met the end of a pass returned BUSY low with the
       old pass count and flags
     - BUSY fell on the edge that took the end-of-pass beat and the fields
       loaded on the registered ``pass_end`` one edge later. ``pass_end``
       is now that edge's condition, and the second pass-cycle register is
       gone
     - four passes of 258 particles, alternately uniform and in one row,
       with the end-of-pass beat held and a STATUS read raised across its
       release (regs): ``STATUS read 00000590 mixes values from before and
       after the end of a pass``
   * - pos_ready rose in shift mode
     - the port was gated with rst_n only. It is now also gated with the
       inverse of test_mode, at the port, since the ready flop shifts scan
       data
     - shift mode entered under both resets and released with scan_en high
       (mode): ``pos_ready high 129 clk edges after the release in shift
       mode``

The bench's existing check that cfg_ack changes only at cfg_clk edges now
also allows a fall at the instant rst_n falls, which the mended port does
when the acknowledge rose on the edge before. The list-port checks and the
per-edge cfg_ack checks stand down while test_mode is high, where scan
shifting leaves those outputs undefined; before the shift-mode test no run
had test_mode high after a release.

The shift-mode constraints' comment on cfg_rst_n now says that test mode
drives the cfg_clk-domain resets past their synchronizer. The top's stages
no longer waive unconstrained SI pins or partition scan inputs: they time
the scan_in ports (flow_timed_scan_inputs), and after stitching every SI
pin is driven, so the waiver is the two resets alone.
``test-check-constraints-LEVEL`` runs the placement stage's check on the
stitched netlist and again with one chained SI pin disconnected.

Partition bench
---------------

The bench drives plb_top only and never reaches inside it, so the
partition-side cases of the first defect (a ready lowered as ``ctl_done``
rises, row answers 20 to 40 cycles late) need a bench of their own.
tb/plb_sweep_tb.sv plays the top's side of one plb_sweep: the sorted store
and row boundaries of each pass, answers in request order with set
latencies, readies from registers lowered at random and at the rise of
``ctl_done``, and a top that pulses ``ctl_start`` one edge after it sees
that rise, with the next pass's data in place from then on. It checks
that nothing is owed and nothing is sent while ``ctl_done`` is high, and
that each pass lists exactly the reference pairs of the partition's home
rows. It runs 72 passes, 18 for each ``ctl_id``.

``make test-sweep-done`` of commit bdb8b7a passes on the mended RTL (72 passes, 1.2 s of
simulation, 13 s with the build). On release 1.2's RTL (fdbe760) it fails
in the first pass::

    3879.844 ns ERROR partition 0 pass 0 (late load, rows 20 to 40): ctl_done rose with 5 row answers owed
    144506.719 ns ERROR partition 0 pass 1 (behind it): no ctl_done 150000 edges after ctl_start

``make test-sweep-done-case`` takes the ``wload_idle`` term out of
plb_sched's done condition (tests/cases/sweep_done_early.patch) and must
fail with an answer owed; it does, with the same first line. Both run in
``make ci``.

The bench's first version passed on fdbe760: with words returned without
gaps, the set planner finished after the loader and hid the defect. Gaps
in the long load's words, as bank sharing gives them, let the planner get
ahead. The bench also sees only one term of ``wload_idle`` on its own.
With ``row_state == R_IDLE`` removed it fails as fdbe760 does, but with
any one of the other five terms removed (no row group busy or planned, no
request, word or held word owed) it still passes. On these stimuli the
scheduler's own conditions cover them; no case was found that needs
them, and none was proved not to exist.

Trial top-14a
-------------

The top's flow through placement with the new waiver, on release 1.2's RTL,
6 threads (commit 325f6a0's flow settings). The placement stage's check
read::

    Warning: There are 2 input ports missing set_input_delay. (0 not waived)

and ``make test-check-constraints-plb_top`` (with 7bd0856's case) printed::

    constraint check passed on plb_top's placement and failed on lst_data[0]_reg/SI left undriven, as it must

Its first try named the pin with the database's escapes
(``lst_data\[0\]_reg/SI``), which the timer does not print, and failed; the
case now strips them. On the partition's placement the case disconnects
``_44358_/SI`` and the check fails on it.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on each level,
own ``--out``, on commit 55ad06f's RTL and bench (the RTL of release 1.3),
beside the partition's layout trial (load average about 9):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants, all and control
     - survivors
   * - plb_top
     - 16 of 16; the runs took 44 s in all (note: over 40 s makes gatesim
       and mutants slow)
     - pass, nothing uncovered
     - 28 of 30, 18 of 20
     - 6, 15, 103, 108
   * - plb_sweep
     - 16 of 16; 39.1 s of RTL simulation
     - 100% lines and branches
     - 29 of 30, 17 of 20
     - 1, 101, 103, 105

The survivors are release 1.2's, at lines moved by one where the mends
added a line (runs/mutants-bench.rst gives why no port shows each). None
of the drawn mutants lies in the new logic. An earlier run of the same
bench on a less loaded machine took 37.75 s in all, so the 40 s allowance
has little to spare; the mbist_stuck run alone took 28.6 to 34.5 s.

Run top-14b
-----------

``make THREADS=14 signoff`` of commit 7bd0856 in a fresh clone with an empty
build folder. The partition's sign-off failed on its outline, and the run
was stopped in the top's placement, since the top's outline follows the
partition's::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 10702 (at most 10630)
    SIGNOFF FAIL plb_sweep (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's floorplan sized its core from the netlist at 56% starting
utilization. The mended RTL synthesized 3,621.0 um2 of cells against the
frozen netlist's 3,594.4 um2, so the core grew to 85.54 x 119.88 um. The
flow now keeps the frozen core, 85.32 x 119.34 um (commit 13b2940), which
gives the mended netlist 56.3% starting utilization; the same script on
release 1.2's netlist gives 56.0%, as at RTL freeze.

Every other check of the partition passed on that outline, crossings,
equivalence, gatesim and mutants included. Its figures, on a core 0.7%
larger than the frozen one:

.. list-table::
   :header-rows: 1

   * - figure
     - top-13r (release 1.2)
     - top-14b
   * - setup, hold (sign-off, all modes)
     - +8.4 ps, +2.5 ps
     - +12.9 ps, +4.0 ps
   * - cell area
     - 3,820.7 um2
     - 3,848.7 um2
   * - power on the workload at TT
     - 28.82 mW
     - 28.88 mW
   * - synthesized cells
     - 25,062
     - 25,430
   * - ECO rounds (setup, hold at the round's reading)
     - not listed here
     - +11.5, +4.6; +19.9, +4.0; +12.9, +4.0 ps

Run top-14r
-----------

``make THREADS=14 signoff`` of commit 13b2940 in a fresh clone with an
empty build folder, started at the commit and not moved. The partition
signed off, and the run ended in the top's ECO stage, when the machine's
session ended. Its ECO, final database and top sign-off were then run on
from that folder at 4 threads, as a trial only; its sign-off was stopped
half way once run top-14r2 had read. The release run is top-14r2.

The top's stages so far (estimates before the ECO's extraction)::

    Warning: There are 2 input ports missing set_input_delay. (0 not waived)    (placement's constraint check)
    worst slack max -50.97                                                      (placement, ideal clocks)
    worst slack max 10.36, worst slack min 2.02                                 (global route)
    global route overflow markers: 0 at first, 0 after repair
    detailed route violations: 0

The partition on the frozen outline::

    cell area 3621.0 um2, macro area 2106.7 um2, core 85.32 x 119.34 um, starting utilization 56.3%
    global route overflow markers: 0 at first, 0 after repair
    detailed route violations: 0
    ECO round 1: setup slack 6.17 ps (target 5.0), hold slack 2.61 ps, 36 slew and load violations
    ECO round 2: setup slack 1.40 ps (target 5.0), hold slack 2.12 ps, 2 slew and load violations
    ECO round 3: setup slack 9.06 ps (target 5.0), hold slack 3.72 ps, 1 slew and load violations
    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top-13r (release 1.2)
     - top-14r
   * - plb_sweep sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, record included (every main figure within
       2% of release 1.2's)
   * - setup, hold (sign-off, all modes)
     - +8.4 ps, +2.5 ps
     - +5.9 ps (u_sched.state[3] to u_sched.range_start[7]), +4.1 ps
   * - die, core
     - 10,629 um2, 10,182 um2
     - 10,629 um2, 10,182 um2
   * - cell area
     - 3,820.7 um2
     - 3,845.9 um2
   * - synthesized cells
     - 25,062
     - 25,430
   * - power on the workload at TT
     - 28.82 mW
     - 28.88 mW
   * - static drop, VDD and VSS
     - 0.384%, 0.179%
     - 0.320%, 0.179%
   * - mutants, survivors
     - 29 of 30, 17 of 20; 1, 101, 103, 105
     - 29 of 30, 17 of 20; 1, 101, 103, 105

Run top-14r2
------------

``make THREADS=14 signoff`` of commit 9624972 in a fresh clone with an empty
build folder, uninterrupted, 3 h 21 min. 9624972 differs from 13b2940 only
in records, and every stage read the same inputs as top-14r's, so its
partition and the top up to detailed route repeat top-14r's figures
exactly. The partition bench (commits d4976a6 and bdb8b7a) came later and
is not read by ``make signoff``.

Verdicts::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 752, recorded as 736 (within 0.02)
    SIGNOFF FAIL plb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top failed only record, on the endpoints under its exceptions. The
mended register port adds ``u_rst_at_cfg_sync``, whose two flops are
reached from rst_n under the rst_n exceptions (a count of the endpoints
from rst_n on the placed netlist reads 7, against 5 on release 1.2's RTL
in trial top-14a); how sign-off's count of 16 more is split over modes and
exceptions was not read. ``signoff run --record`` on the same databases,
each level with its own ``--out``, read ``SIGNOFF PASS plb_top: 29
passed`` and ``SIGNOFF PASS plb_sweep: 29 passed`` and wrote
runs/signoff.csv.

The own checks passed except ``make clock-targets``::

    FLAT func SS setup WNS 5.9 ps TNS 0.0 ps PASS
    FLAT func FF hold WNS 1.0 ps TNS 0.0 ps PASS
    FLAT shift SS setup WNS 1144.1 ps TNS 0.0 ps PASS
    FLAT shift FF hold WNS 1.4 ps TNS 0.0 ps PASS
    plb_top register latency spread      66.0 ps at SS    73.7 ps (400.6 to 474.3 ps, mean 438.7 ps)   FAIL
    plb_top register mean latency        420.0 ps at SS   mean 438.7 ps                                FAIL
    plb_top SRAM clock pins              register range   412.1 to 452.5 ps                            PASS
    plb_top tap u_sweep0                 10.0 ps at SS    -4.1 ps (225.3 ps against 229.5 ps)          PASS
    plb_top tap u_sweep3                 10.0 ps at SS    +6.5 ps (236.0 ps against 229.5 ps)          PASS
    plb_top hold buffers                 3000             1457                                         PASS

Scan shift (14 and 84 chains), xcheck, ``make targets``, the hand-off,
``plb_top-check`` (1,372 of 1,372 partition-facing registers within
40 um), the floorplan check, ``test-check-constraints-plb_top`` and every
own check's bad inputs passed. ``list_ready`` reaches the result
registers' load enables with +47.5 ps at SS (``u_regs.pairs[16]_reg/D``,
sign-off's func SS table).

The mended design is therefore not signed off: sign-off passes at both
levels, and ``make clock-targets`` misses the register latency's mean and
spread. The causes, from the ECO log and the final extraction:

- Mean. Round 1 found the far taps late (u_sweep1 +51.9 ps, u_sweep3
  +40.9 ps) and put one delay buffer at the register tree's root, aimed at
  407.3 ps on its estimate (366.9 to 405.8 ps). Round 2's extraction read
  the registers' mean at 436.7 ps, 29 ps past the aim, and every tap 28 to
  35 ps early. The branch that sizes the root buffer again when every tap
  is early never runs: ``tune_partition_taps`` in flow/plb_top/eco.tcl
  starts its worst lateness at 0.0, so it is never negative. Rounds 2 and
  3 tuned the taps to the later mean instead. In top-13r the same buffer
  was aimed at 414.8 ps and the final mean read 419.6 ps.
- Spread. At the tree stage the gated and free registers' means were
  380.8 and 380.3 ps. On the final extraction they are 449.8 and 427.0 ps
  (spreads 55.1 and 55.0 ps each), so the gated registers arrive 23 ps
  later and set the maximum (474.3 ps, u_store and u_merge FIFO entries).
  The clock gates' own pins moved from 297.5 to 362.9 ps, against 380.3 to
  427.0 ps for the free registers, so the gates' tree lost about 19 ps more
  than the registers' tree between the estimate and the extraction. No
  ECO round balances the gated branches again. Sizing them again would
  not close it: a probe on the final database and its extraction (each of
  the 324 gates and its buffer given the pair from the tree stage's lists
  that brings its registers nearest the free registers' mean, within
  50 ps of slew; run by hand, not committed) moved the gated groups'
  mean offset only from +23.4 to +21.2 ps, since nearly every group
  already has the fastest pair. The gates' tree itself has to arrive
  earlier, for example by a root delay of its own, smaller than the
  registers' tree's.

Trial top-14t below corrects the first cause, and in it both rows pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top-13r (release 1.2)
     - top-14r2
   * - plb_top sign-off
     - 29 passed, record failed; SIGNOFF PASS with ``--record``
     - 29 passed, record failed; SIGNOFF PASS with ``--record``
   * - plb_top setup, hold (sign-off, all modes)
     - +21.97 ps, +1.33 ps
     - +24.94 ps (u_sort.u_scatter.read_pending to issue_data[33]),
       +0.99 ps (cfg_addr[15] to u_regs.addr_q[13] at FF)
   * - flat timing setup, hold
     - +8.4 ps, +1.3 ps
     - +5.9 ps, +1.0 ps
   * - register mean latency and spread at SS
     - 419.6 ps, 54.0 ps
     - 438.7 ps, 73.7 ps (missed)
   * - partition taps at SS
     - -5.1 to +7.8 ps
     - -4.1 to +6.5 ps
   * - hold buffers at the top
     - 1,529
     - 1,457
   * - clock slew at TT, worst
     - 48.54 ps
     - 57.12 ps (u_merge.out_eop_reg/CLK, at most 60)
   * - port skew at SS
     - 19.1 ps
     - 31.0 ps (at most 46.9)
   * - the top's cells, cell area
     - 35,678 synthesized, 6,291 um2
     - 35,467 synthesized, 6,266.7 um2
   * - power on the workload at TT, block
     - 211.69 mW
     - 211.80 mW
   * - static drop at the top, VDD and VSS
     - 1.47%, 1.39%
     - 1.47%, 1.39%
   * - partition plus top drop, VDD and VSS
     - 1.86%, 1.57%
     - 1.79%, 1.57%
   * - SLVT share, plb_sweep and top
     - 9.9%, 5.5%
     - 9.6%, 5.9%
   * - mutants at the top, survivors
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20; 6, 15, 103, 108

Pictures of the final database: runs/plb_top_final_small_top14r2.png
(``scripts/clock_image.tcl``, resolution 0.35) and
runs/plb_top_clock_tree_top14r2.png (resolution 0.2).

Trial top-14t
-------------

Top-14r2's build copied, with ``tune_partition_taps`` starting its
lateness below every reading (commit beb907f's flow/plb_top/eco.tcl), and
the top run on from its detailed route, 8 threads: ECO, final database
and ``make clock-targets``. The ECO's rounds::

    ECO round 1: setup slack -23.52 ps (target 5.0), hold slack -8.14 ps, 261 slew and load violations, taps off: u_sweep0 -19.4 ps, u_sweep1 +51.9 ps, u_sweep2 -26.9 ps, u_sweep3 +40.9 ps
    register tree: delay buffer tree_delay_19933 BUFx2_ASAP7_75t_L last at the root, registers' mean 366.9 to 405.8 ps against 407.3 ps
    ECO round 2: setup slack -17.59 ps (target 5.0), hold slack -12.33 ps, 15 slew and load violations, taps off: u_sweep0 -33.8 ps, u_sweep1 -29.3 ps, u_sweep2 -34.9 ps, u_sweep3 -28.0 ps
    register tree: delay buffer tree_delay_19933 BUFx6f_ASAP7_75t_R last at the root, registers' mean 436.7 to 406.2 ps against 407.4 ps
    ECO round 3: setup slack 26.37 ps (target 5.0), hold slack -1.09 ps, 0 slew and load violations, taps off: u_sweep0 +10.8 ps, u_sweep1 +15.3 ps, u_sweep2 +9.7 ps, u_sweep3 +16.7 ps
    register tree: delay buffer tree_delay_19933 BUFx3_ASAP7_75t_R last at the root, registers' mean 391.7 to 409.9 ps against 406.9 ps
    ECO: the last reroute: setup 22.43 ps, hold 1.40 ps, 0 slew and load violations

Rounds 1 and 2 read as in top-14r2. From round 2 on, the root buffer is
sized again, and each resize moves the registers' mean by a different
amount at the next extraction than on its estimate (406.2 ps estimated,
391.7 ps extracted). ``make clock-targets`` on the final database::

    plb_top register latency spread      66.0 ps at SS    61.7 ps (378.4 to 440.2 ps, mean 410.8 ps)   PASS
    plb_top register mean latency        420.0 ps at SS   mean 410.8 ps                                PASS
    plb_top SRAM clock pins              register range   390.9 to 430.8 ps                            PASS
    plb_top tap u_sweep0                 10.0 ps at SS    -7.9 ps (187.4 ps against 195.3 ps)          PASS
    plb_top tap u_sweep1                 10.0 ps at SS    -3.4 ps (194.7 ps against 198.1 ps)          PASS
    plb_top tap u_sweep2                 10.0 ps at SS    +0.6 ps (208.8 ps against 208.2 ps)          PASS
    plb_top tap u_sweep3                 10.0 ps at SS    -2.1 ps (195.6 ps against 197.7 ps)          PASS
    plb_top hold buffers                 3000             1454                                         PASS

The spread passes as well, although no step balances the gated branches:
how the smaller root buffer moved the gated registers against the free
ones was not read. The trial is not a release run: it starts from
top-14r2's detailed route at a different thread count for the ECO, and
its remaining checks are below.

The trial's top then went on at 14 threads from its final database: GDS,
``signoff run signoff/plb_top.toml --record`` (with ``--record`` at once,
since its figures were bound to move from top-14r2's; the record it wrote
was not kept, and runs/signoff.csv keeps top-14r2's figures), the
hand-off and the top's own checks, with top-14r2's partition sign-off
folder, whose databases are the same::

    SIGNOFF PASS plb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT func SS setup WNS 5.9 ps TNS 0.0 ps PASS
    FLAT func FF hold WNS 1.4 ps TNS 0.0 ps PASS
    FLAT shift SS setup WNS 1106.4 ps TNS 0.0 ps PASS
    FLAT shift FF hold WNS 1.8 ps TNS 0.0 ps PASS

Its top reads setup +22.43 ps, hold +1.38 ps at FF (cfg_addr[15] to
``u_regs.addr_q[13]``), clock slew 57.53 ps at TT, port skew 25.6 ps at
SS, 211.79 mW, drop 1.47% and 1.39%, mutants 28 of 30 and 18 of 20.
``make clock-targets`` (above), scan shift (84 of 84 chains), xcheck
(0 of 5 unknown), ``make targets`` and ``plb_top-check`` (1,372 of 1,372
partition-facing registers within 40 um) passed on the trial's top. The
partition's own checks were not run again, as its databases are
top-14r2's.
