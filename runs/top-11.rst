Top-11: trials toward release 1.1
=================================

Trials of the top's clock distribution, hold repair, partition taps and
setup margin, and of the partition's ECO target, each on a copy of
top-10's build folder (runs/top-10.rst) with the working tree of the
commit that records it. A top trial reruns the top from the stage that
changed and uses top-10's partition views; the partition trial reruns the
partition's ECO only. Figures up to global route are on that stage's
estimate (scripts/clock_latency.tcl reads the placement estimate after the
tree and the global route's after global route); hold-buffer counts are
the instances in each stage's database.

The reading that these trials start from is runs/hold-buffers.rst: 4,165
of top-10's 5,328 hold buffers sit on scan hops, most of them on hops that
met hold without a buffer by less than the repair margins, and the worst
between the registers of two merger FIFO entries behind different clock
gates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - threads, stages
   * - top-11a
     - F-1's partition copies (d8b0bf9); each clock gate cloned to at
       most 15 registers; tree and global-route hold margin 5 ps
     - 8, synthesis to ECO
   * - top-11b
     - top-11a's placement; the gates' tree clustered 20 to a leaf within
       50 um
     - 4, tree and global route
   * - top-11c
     - top-11b with a 2 ps hold margin in every stage
     - 4, synthesis to global route
   * - top-11d
     - the partition copies' start condition written apart from the state
       decoder (plb_pass); the scan chains reordered by clock gate, over
       direct hops only
     - 4, synthesis to global route
   * - top-11e
     - the reorder over buffered hops too, removing the buffers left
       without a load
     - 6, tree
   * - top-11f
     - the design repair of the tree stage moved after the clones and the
       reorder; the ECO rounds' design repair frees scan_en
     - 6 to global route, 8 for the route
   * - top-11g
     - top-11f's placement; the tree stage takes out a builder's delay
       buffer whose registers are late by more than half its delay, on the
       placement estimate
     - 4, tree and global route
   * - top-11h
     - top-11f's tree; the same step at global route, on its estimate,
       instead of at the tree
     - 4 to global route, 6 for the route and ECO
   * - top-11i
     - top-11h's route; the ECO gives a scan input that a reroute moved
       under zero one more hold buffer
     - 6, ECO
   * - top-11j
     - top-11h's placement; BUFx6f leaves in the register tree; SRAM
       buffers on their leaf's net or the one above, nearest the registers'
       mean within their range; the ECO reads its last reroute and repairs
       hold under zero by slower threshold voltages
     - 5, tree to sign-off (beside the release run's 10)
   * - top-11k
     - top-11j's placement and tree settings; three ways to level the SRAM
       clock pins, each on the tree stage's database
     - 4, tree
   * - top-11l
     - top-11j's ECO database; the last reroute read again with the
       constraints read on its extraction, and setup repaired by faster
       threshold voltages too
     - 3, last reading, final stage, sign-off's slack check

Tree and global route
---------------------

Latencies in ps at SS, on the stage's estimate.

.. list-table::
   :header-rows: 1

   * - run
     - registers after the tree (mean, spread)
     - gates (spread)
     - hold buffers after the tree
     - after global route
     - setup WNS at global route
     - cell area at global route (um2)
   * - top-10
     - 433.3, 98.7
     - 141.9 (83 gates)
     - 3,473
     - 3,967
     - +6.6
     - 6,556.5
   * - top-11a
     - 403.4, 65.2
     - 58.5 (331 gates)
     - 1,912
     - 2,270
     - -25.2
     - 6,582.6
   * - top-11b
     - 385.3, 52.4
     - 46.6
     - 2,264
     - 2,450
     - -5.4
     - 6,579.3
   * - top-11c
     - 385.3, 52.4
     - 46.6
     - 1,813
     - 2,264
     - -5.3
     - 6,560.6
   * - top-11d
     - 388.2, 63.8
     - 59.5
     - 1,516
     - 1,850
     - +10.6
     - 6,514.1
   * - top-11e
     - 388.1, 63.8
     - 59.5
     - 1,022
     - not run
     - not run
     - 6,420.7 after the tree
   * - top-11f
     - 388.2, 63.7
     - 59.5
     - 1,025
     - 1,355
     - +11.5 (hold +0.9)
     - 6,459.3
   * - top-11g
     - 388.1, 63.7
     - 55.0
     - not counted
     - 1,341
     - +10.4 (hold +2.0)
     - 6,457.5
   * - top-11h
     - as top-11f
     - as top-11f
     - 1,025
     - 1,391
     - +11.5 (hold +2.0)
     - 6,462.3

Top-11a. The cloning gave 248 clones of the 83 gates, and the gated
registers' spread fell from 98.7 to 65.0 ps after the tree. The builder
clustered the 331 gates four to a leaf within 243 um (its default), and
their leaf wires averaged 289 um. Global route had no overflow, but setup
missed by 25.2 ps on list_ready to u_sort.u_pass: the path ran from the
north edge down to an OR4 at y = 104 um and back up to eop_pass[7] at
y = 246 um, 140 um each way, because the state decoder also fed the four
partition copies of the start pulse in the port bands. ``make
plb_top-check`` on its placement passes: all 1,372 partition-facing
registers within 40 um, and its scan checks (28 chains of 297 to 298
flops).

Top-11b and top-11c. Clustered like the registers, the gates' tree went
from 4 levels to 3, and the registers' mean latency fell by 18 ps.
With the 5 ps margin the tree stage gave 2,264 hold buffers, more than
top-11a: scripts/hold_buffers.tcl on its tree database found 1,777 of
them on scan hops whose slack without the buffer was 3 to 4 ps, under
the margin, on a gap of zero. With 2 ps, top-11c's tree stage gave 1,813.
Its global-route reading (scripts/hold_buffers.tcl on the global route's
estimate):

::

   ======================== ====== ===== ===== ===== ===== ======= ======== ====== ======= ========== =========
   class                    buffers  tree   grt   eco at SS  launch  capture    gap      um unbuffered  buffered
   ======================== ====== ===== ===== ===== ===== ======= ======== ====== ======= ========== =========
   inside the top              128    86    42     0     0   255.2    262.6    7.4    23.0       -1.6      40.4
   top to partition              3     3     0     0     0   243.1    264.4   21.3     8.3       23.3      44.6
   partition to top            262    85   177     0     0   210.9    260.5   49.6     9.2       -9.3      46.7
   scan shift (chain hop)     1637  1408   229     0     5   240.7    244.3    3.5     4.3       -4.3      48.1
   port                        234   231     3     0   178   207.4    264.9   57.5    11.8      -48.5      69.8
   total                      2264
   ======================== ====== ===== ===== ===== ===== ======= ======== ====== ======= ========== =========

The merger's hops kept 1,380 of the 1,637 scan-hop buffers: its FIFO is
placed bit by bit, so a hop joins two entries' registers on two gates.

Top-11d. With the copies' start condition apart from the decoder, setup
at global route is +10.6 ps (top-10: +6.6). The reorder found 94 runs of
directly joined hops: the tree stage's design repair had buffered some
hops, which ended the runs, and the hops on one gate's net rose from 307
to 1,232. Hold buffers: 1,516 after the tree and 1,850 after global route.

Top-11e. Reordering over buffered hops too (27 runs, one a chain), the
hops on one gate's net rose from 332 to 2,271, and 313 buffers left
without a load were removed; the tree stage ended with 1,022 hold
buffers.

Top-11f. Top-11a's ECO (below) found 85 clone test enables over the slew
limit in every round: the clones had joined the scan enable's nets after
the tree stage's design repair, and the rounds' design repair left
scan_en, held by case analysis, alone. The tree stage's design repair now
comes after the clones and the reorder, and the rounds free scan_en for
theirs. Global route: no overflow, setup +11.5 ps, hold +0.9 ps on the
estimate, 1,355 hold buffers (top-10: 3,967), cell area 6,459.3 um2
(top-10: 6,556.5).

Top-11g and top-11h. Top-11f's registers spread over 65.1 ps on the
global route's estimate, and its upper end was three of the builder's
delay buffers (45 ps each) in the gates' tree, which held 520 gated
registers 24 to 27 ps after the mean; on the extraction of top-11f's
route they read 32 ps after it. On the placement estimate the tree stage
of top-11g judged those three less than half a delay late and took out a
fourth, whose registers the extraction put only 5.8 ps late, so the step
moved to the global-route stage (flow/plb_top/grt.tcl), before its
repair. Removing the buffers by hand there left the estimator in an
inconsistent state (EST-0104); ``remove_buffers`` does not. In top-11h
the three were taken out, and on the global route's estimate:

::

   clock clk at SS, gates               331 pins, latency  285.5 min  299.6 mean  326.7 max ps, spread   41.2 ps
   clock clk at SS, registers          8231 pins, latency  373.1 min  394.6 mean  418.4 max ps, spread   45.3 ps
   clock clk at SS, free registers     4052 pins, latency  373.1 min  387.7 mean  410.6 max ps, spread   37.5 ps
   clock clk at SS, gated registers    4179 pins, latency  381.4 min  401.3 mean  418.4 max ps, spread   37.1 ps
   clock clk at SS, srams                14 pins, latency  391.2 min  404.7 mean  416.8 max ps, spread   25.6 ps
   clock clk at SS, blocks                4 pins, latency  198.5 min  218.0 mean  237.1 max ps, spread   38.6 ps

Top-11f's ECO
-------------

Top-11f's route had no violation. Its ECO (this commit's rounds without
the reroute step below, 8 threads) read:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - slew and load
     - taps (ps against target)
     - hold buffers added
   * - 1
     - -20.4
     - -11.9
     - 76 (the clones' enables, joined after the tree's repair)
     - -14.4, +18.9, -9.0, +3.8; tuned to within 3.2
     - 102
   * - 2
     - +9.4
     - -6.2
     - 0
     - +2.1, +1.6, +0.2, +2.6 (round 3's reading)
     - 37
   * - 3
     - +12.9
     - -4.0
     - 0
     - all four within 2.6
     - 17

Setup reached the +5 ps target in round 2 and the taps their target in
round 1. Hold did not settle: one scan input of the merger
(u_merge.g_fifo[2].g_entry[4].value[2]) read -6.2 ps after round 1's
reroute and -4.0 ps after round 2's, each time repaired to the 2 ps margin
on its estimate. Round 3's reroute is the last and no reading follows it,
so the run was stopped there. From this commit a scan input that a
reroute moves under zero takes one more hold buffer in the next round
(eco_reroute_hold, flow/eco_rounds.tcl), which top-11i tries.

Top-11h's and top-11i's ECO
---------------------------

Both start from top-11h's route (no violation). Top-11h ran this commit's
rounds without the reroute step, top-11i with it; their first two
readings are the same run.

.. list-table::
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - slew and load
     - taps (ps after target)
     - hold buffers added
   * - 1
     - -20.5
     - -13.0
     - 71
     - -14.3, +19.1, -8.9, +4.5; tuned
     - 136
   * - 2
     - +7.8
     - -5.0
     - 0
     - +3.7, +4.6, +2.5, +6.4
     - 22, and in top-11i 4 more on the scan inputs under zero
   * - 3, top-11h
     - +5.2
     - -4.2 (u_merge.g_fifo[2].g_entry[4].value[2] again)
     - 0
     - not read
     - 11; stopped in the reroute
   * - 3, top-11i
     - +9.0
     - -2.0 (u_merge.g_fifo[0].g_entry[11].value[7], a new one)
     - 0
     - +3.8, +4.1, +2.6, +5.4
     - 14, and 1 more on the scan input under zero

The extra buffer cured the scan inputs that the reroute had moved, but
each reroute moved one to four others, by 2 to 6 ps, under zero. Round 3
is the last, so its reroute is not read, and the database that it leaves
may miss hold. The rounds' 2 ps margin therefore does not reach a clean
reading within three rounds on this design: the flow needs either a
reading after the last reroute with a round that only adds buffers where
it is under zero and routes those nets alone, or a margin for the scan
inputs alone that covers the reroute's moves. Neither is in this commit.

Top-11i's final database, on its extraction at SS (``make
clock-targets``' script and scripts/clock_latency.tcl), against top-10's:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11i
     - target
   * - registers' mean latency
     - 429.8 ps
     - 386.6 ps
     - 400 ps at most
   * - registers' spread
     - 112.5 ps (371.3 to 483.8)
     - 64.2 ps (352.8 to 416.9)
     - 66 ps at most
   * - free and gated registers' spread
     - 45.0 and 112.5 ps
     - 52.8 and 54.1 ps
     -
   * - clock gates' spread
     - 141.9 ps (83 gates)
     - 36.9 ps (331 gates)
     -
   * - SRAM clock pins
     - 413.1 to 449.7 ps
     - 377.6 to 417.7 ps, 0.8 ps past the registers' latest
     - within the registers' range
   * - partition taps, arrival after target
     - -31.5, -57.7, -29.0, -40.4 ps
     - +2.5, +2.8, +1.4, +4.5 ps
     - 10 ps at most
   * - hold buffers
     - 5,328
     - 1,584
     - 3,000 at most
   * - cells, cell area
     - 43,388, 6,717.2 um2
     - 40,620, 6,516.3 um2
     - below top-10's

Its last reroute was not read, and top-10's partition views stand in for
the partition's. A full ``signoff run`` of the top on it (12 cores, its
own output folder, top-10's partition run beside it) read SIGNOFF FAIL
with 27 checks passed:

- slack: hold misses at FF in every mode by 4.2 ps and 0.5 ps, on two
  scan inputs of the merger (u_merge.eop_pairs[5] to
  u_merge.g_fifo[0].g_entry[0].value[2]), the unread last reroute's; setup
  +12.4 ps at SS in func and mbist (top-10: +0.18 ps);
- levels: the partition's run beside it predates the RTL change, as a
  trial's must;
- record: cell area, timed endpoints and wire length differ from
  runs/signoff.csv (top-10's), as a changed design's must.

equiv, rtl, gatesim, bench, mutants, clocks (port skew 24.2 ps, clock slew
26.4 ps), electrical, drc, lvs, routing and ir passed. Power on the
workload at TT is 213.14 mW against top-10's 212.66 mW: the clock network
takes 6.80 mW against 6.33 mW, so the 248 gate clones and the builder's
buffer below each of the 331 gates cost more than the hold buffers and
gated subtrees that they replaced.

Top-11a's ECO
-------------

Top-11a's route had no violation. Its ECO, with this commit's rounds, a
2 ps hold margin and the +5 ps setup target, read:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - slew and load
     - taps (ps against target)
     - hold buffers added
   * - 1
     - -32.2
     - -15.7
     - 229
     - -40.1, -18.9, -38.2, -20.9; tuned to within 0.8 on the estimate
     - 45
   * - 2
     - -26.1
     - -0.4
     - 84
     - u_sweep1 +11.4 and u_sweep3 +11.9; retuned by cell alone to
       within 0.3
     - 4
   * - 3
     - -31.6
     - +1.6
     - 85
     - all four within 2.2
     - 6

The taps reached their target on the extracted wires within two rounds.
The rounds could not repair the list_ready paths of top-11a's placement
(see top-11d) nor the clone test enables (see top-11f), and the run was
stopped in round 3's reroute.

Top-11j: BUFx6f leaves
----------------------

Sign-off's power table on top-11i put 4.1 of its 6.8 mW of clock network
power in the register tree's 364 leaf buffers, all BUFx12. A leaf drives
20 registers or fewer, about 10 to 45 fF, where a BUFx6f is as fast as a
BUFx12 (25.6 against 25.5 ps at 23 fF in the TT tables) for half its
internal energy (0.54 against 1.15 fJ). The tree builder takes it as its
sink clustering buffer (``-sink_clustering_buffer``), and the branches
stay BUFx12. On top-11h's placement, with clock activity on every pin and
the placement estimate, the leaves took 2.8 mW against 4.0 mW, and the
registers spread over 53.3 ps against 63.7 ps at SS after the tree (mean
396.8 against 388.2 ps).

The SRAM clock pins (25 fF each) then arrived up to 428.7 ps, past the
registers' 419.1 ps. This run's first SRAM step put each SRAM buffer on
its leaf's input net or the net above, whichever brought the pin nearer
the registers' mean within their range: five moved up, and the extra
branches on the upper nets took the registers' latest arrival from 419.1
to 426.7 ps (spread 60.9 ps after the tree).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree, SS estimate
     - registers 365.8 / 397.8 / 426.7 ps (spread 60.9), SRAMs 375.1 to
       427.7 ps, 1,095 hold buffers, 6,399.1 um2
   * - global route
     - no overflow, setup +9.5 ps, hold +1.65 ps, 1,431 hold buffers
   * - detailed route
     - no violation
   * - ECO round 1
     - setup +7.6 ps, hold -22.2 ps, 115 slew and load violations, taps
       -29.5, -26.3, -12.8 ps tuned
   * - ECO round 2
     - setup +16.8 ps, hold -7.7 ps, 0 violations, u_sweep3's tap +10.9 ps
       tuned
   * - ECO round 3
     - setup +13.6 ps, hold -2.0 ps
   * - last reroute
     - setup +19.5 ps, hold -1.0 ps at u_mbist.issue_last_reg/SI;
       scan_in_22_buffer from BUFx2 L to R gave +7.1 ps there and +1.4 ps
       overall
   * - final database, SS extraction
     - registers 367.8 / 403.4 / 438.3 ps (spread 70.5), SRAMs 369.1 to
       438.1 ps, taps +0.6 to +4.6 ps, 1,660 hold buffers, 40,685 cells,
       6,489.9 um2

Its full ``signoff run`` (6 jobs, top-10's partition run beside it) read
SIGNOFF FAIL with 27 checks passed: slack failed on setup, -13.5 ps at SS
in func and mbist from pos_valid to u_sort.u_pass.part_radius_sq[79]
(9 endpoints, all partition radius copies and eop_pass), where the ECO's
last reading had +19.5 ps; hold passed at +1.4 ps. levels and record failed
as a trial's must. Power on the workload at TT: 211.94 mW (top-10
212.66 mW, top-11i 213.14 mW); the top's own instances 56.65 mW against
57.85 mW in top-11i, of which the clock network 5.58 mW. Clocks (port
skew, clock slew), equiv, gatesim, drc, lvs, routing and ir passed.

The register mean (403.4 ps against 400 ps) and spread (70.5 against
66 ps) miss the specification's targets on this database; the SRAM step's
upper-net branches are one cause (the spread was 53.3 ps after the tree
without them).

Top-11k: levelling the SRAM clock pins
--------------------------------------

Three SRAM steps on the tree stage's database of top-11j's settings, SS,
placement estimate:

.. list-table::
   :header-rows: 1

   * - step
     - registers (min / mean / max, spread)
     - SRAM clock pins
     - time
   * - none (leaf net, BUFx12)
     - 365.8 / 396.8 / 419.1, 53.3
     - 406.8 to 428.7
     -
   * - the net (leaf's, or up to two above) and cell nearest the mean, all
       14
     - 365.8 / 400.4 / 435.4, 69.6
     - 393.3 to 414.5
     - 755 s
   * - another free leaf within 40 um, nearest the mean
     - unchanged
     - 408.5 to 428.0
     - 7 s
   * - only a buffer within 10 ps of the registers' latest: larger cells on
       its leaf's net, smaller ones a level up, kept only if no register
       gets later
     - 365.8 / 398.0 / 419.1, 53.3
     - 386.4 to 422.7
     - about 3 min

The last one is the commit's (flow/plb_top/clock.tcl, SRAM LEVEL). The
release run's tree with it read registers 379.7 to 425.6 ps and SRAM pins
390.9 to 417.8 ps.

Top-11l: the last reroute's setup
---------------------------------

Top-11j's ECO had read the constraints once, on the routed database before
any extraction, and at_mean_arrival (sign-off's sdc.tcl) chose each port
delay's reference register there. Read again on the last reroute's
extraction the same database gave -6.4 ps, against sign-off's -13.5 ps:
sign-off chooses the register at one corner, the ECO at SS and FF
together. The last reading now reads the constraints again, and repairs
setup below the target by faster threshold voltages (R to L to SL) as it
repairs hold by slower ones, on the same extraction and without new wires.

.. list-table::
   :header-rows: 1

   * - aim (ps)
     - cells swapped
     - the ECO's reading
     - sign-off's slack check
   * - +5 (the setup target)
     - 8
     - +6.0 ps setup, +1.4 ps hold
     - FAIL, -1.1 ps (5 endpoints)
   * - +15 (target and a 10 ps margin)
     - 21
     - +15.6 ps setup, +1.4 ps hold
     - PASS, setup +8.5 ps, hold +1.4 ps

The gap between the two readings was 7.1 ps before and after the repair,
so the top's last reading aims 10 ps above the setup target
(eco_last_margin, flow/plb_top/eco.tcl). The same step on top-11i's ECO
database repaired its two merger scan inputs (-4.17 to +6.68 ps and
-0.54 to +7.42 ps) by their launching flops from L to R, with setup
unchanged at +12.4 ps.

Partition ECO target (sweep-11a)
--------------------------------

Top-10's partition ECO stopped after round 2's repair at +2.6 ps, and
flat timing read the same path (u_sched.range_start) at +2.61 ps, so the
top's flat timing could not reach +5 ps whatever the top did. Sweep-11a
reran only the partition's ECO from top-10's route with this commit's
rounds (a +5 ps target, a 10 ps setup margin in the rounds' repair, three
rounds), at 4 threads, then its final database, GDS, views and a full
``signoff run``:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - slew and load
   * - 1
     - +12.4
     - +2.2
     - 46
   * - 2
     - +1.2
     - +2.2
     - 3
   * - 3
     - +8.4
     - +2.5
     - 0, the rounds stop and keep the routed database

Rounds 1 and 2 read as top-10's did. Sign-off: SIGNOFF PASS, 29 checks,
routing and drc among them on the database that the rounds kept from
before round 3's extraction. Against top-10's partition:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - sweep-11a
   * - setup, SS
     - +2.6 ps
     - +8.4 ps
   * - hold, FF
     - +1.8 ps
     - +2.5 ps
   * - cells, cell area
     - 26,541, 3,820.4 um2
     - 26,543, 3,820.7 um2
   * - power, workload at TT
     - 28.82 mW
     - 28.82 mW
   * - static drop
     - 0.385%
     - 0.384%
