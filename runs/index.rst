Runs
====

One row per run that reached a stage. Slack is at SS with 5% OCV and 28 ps of
setup uncertainty. Up to placement it comes from ``estimate_parasitics
-placement`` with ideal clocks and hold is at SS; from the clock tree on it
is propagated and hold is at FF, and a routed run gives the sign-off
command's figures on extracted parasitics. Overflow and DRC count are given
once a run reaches global and detailed routing; the DRC column counts the
router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - trial-1
     - plb_sweep
     - 44be2a0
     - global placement
     - +54.4
     - 0
     - +7.7
     - not run
     - not run
     - 3,306 (synthesis 3,280)
   * - trial-1
     - plb_top
     - 7741927 RTL, flow before 96f6536
     - global placement
     - -189
     - -1,030
     - +5.9
     - not run
     - not run
     - 4,881 of its own
   * - trial-2
     - plb_top
     - b8ef1a2, again at 44be2a0
     - global placement
     - -35.8
     - -1,341
     - +6.1
     - not run
     - not run
     - 4,921 of its own
   * - trial-3
     - plb_sweep
     - 2b9f2f9
     - global route
     - +11.1
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 3,855 (59% with macros)
   * - trial-3
     - plb_top
     - 2b9f2f9
     - global placement
     - -231.4
     - -20,234
     - +12.0
     - not run
     - not run
     - 7,507 of its own
   * - trial-4
     - plb_top
     - c37600d
     - global placement
     - -121.3
     - -2,191
     - +12.3
     - not run
     - not run
     - 7,609 of its own
   * - route-1
     - plb_sweep
     - 25d643e
     - GDS, views, full sign-off
     - +17.7
     - 0
     - +9.2 (FF)
     - 0
     - 1
     - 3,801 (58.6% with macros)
   * - top-1
     - plb_top
     - 13516e1 RTL, 25d643e flow
     - global route (detailed route stopped at iteration 3)
     - -28.4
     - -177
     - -18.3 (FF)
     - 0, then overflow after repair
     - not run
     - 6,889 of its own, with 5,429 hold buffers
   * - top-2
     - plb_top
     - 5339dfe
     - global route
     - -57.4 (-37.7 with scan_in false in func)
     - -860 (-632)
     - -1.4 (FF)
     - 0, then overflow after repair
     - not run
     - about 6,900 of its own

   * - route-2
     - plb_sweep
     - a066c38
     - GDS, views, full sign-off
     - +8.3
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,813 (59% with macros)
   * - top-3
     - plb_top
     - 0a4fb72, route-2 views
     - global route (detailed route stopped in its fifth iteration)
     - -52.0
     - -663
     - -1.3 (FF)
     - 0 after 9 extra iterations
     - 1,441 when stopped
     - 61,162 with macros (83%), 4,436 hold buffers
   * - route-3
     - plb_sweep
     - aa2aa73
     - GDS, views, full sign-off: PASS
     - +6.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 3,816 (59% with macros)
   * - top-4
     - plb_top
     - 019222e, route-3 views
     - GDS, full sign-off: FAIL (8 checks)
     - -590.5 (mbist), -23.5 (func)
     - not recorded
     - -251.5 (shift), -24.3 (func, FF)
     - 0
     - 1,359
     - 6,759 of its own (signoff), 4,662 hold buffers
   * - top-5a
     - plb_top
     - 27f8d79 with test_mode free, route-3 views
     - detailed route, stopped in its first iteration
     - -218.3 (global route)
     - not recorded
     - -31.4 (global route)
     - 0
     - not run
     - 4,724 hold buffers
   * - top-5d
     - plb_top
     - 27f8d79, route-3 views
     - GDS, full sign-off: FAIL (7 checks), then OPEN with them pending
     - -50.3 (func and mbist)
     - not recorded
     - -133.2 (shift), -42.4 (func, FF)
     - 0
     - 5,541 (4,870 in sign-off's check)
     - 101 own hold buffers on scan inputs at the tree, 6 at global route (the tree's log was overwritten, see top-route.rst)
   * - top-6a
     - plb_top
     - 051e664's flow before its last changes, route-3 views
     - global route, stopped by GRT-0229 in the incremental route
     - -167.3 (placement); +7.5 (global route)
     - not recorded
     - -68.9 (global route)
     - 0
     - not run
     - clock tree with SRAMs on leaves and the partitions' trunks
   * - top-6b
     - plb_top
     - 6f14831 and the ECO's net renaming, route-3 views
     - GDS, full sign-off: FAIL (routing, drc, lvs, slack and levels only on stale pending rows), then OPEN on ir, clocks, electrical
     - +0.8 (every mode)
     - 0
     - +2.8 (func, FF)
     - 0
     - 0 after 5 iterations; 0 after each ECO round
     - 6,846 (signoff), 6,898 hold buffers
   * - release-1.0
     - both
     - 52e0a3b, clean checkout, make signoff THREADS=10
     - both levels to GDS, full sign-off of each, hand-off, own checks (3 h 21 min): plb_sweep PASS, plb_top OPEN on ir, clocks, electrical; targets and test-targets fail
     - +0.8 (top), +6.5 (partition)
     - 0
     - +2.8 (top), +9.7 (partition)
     - 0
     - 0; the layouts of top-6b and route-3 again
     - 6,846 (top), 3,816 (partition)
   * - top-7
     - plb_top
     - b0b6ab4, route-3 views, 5 threads
     - GDS, full sign-off: FAIL only on two stale pending rows, then OPEN on electrical (2 pins)
     - +0.5 (every mode)
     - 0
     - +9.3 (func, FF)
     - 0
     - 0 after the route; 0 after each ECO round
     - 6,592 (signoff), 4,405 hold buffers
   * - top-7b
     - plb_top
     - b0b6ab4 with eco_rounds 3 (not landed), 10 threads
     - GDS, full sign-off: FAIL on electrical alone (the same 2 pins at SS)
     - +3.2 (every mode)
     - 0
     - +8.3 (func, FF)
     - 0
     - 0 after each of three ECO rounds
     - 6,593 (signoff), 4,414 hold buffers
   * - top-8 trial
     - plb_top
     - b0b6ab4's route with 7e1a4c2's ECO, 8 threads
     - ECO and final database, signoff --only electrical, slack, clocks: all three pass
     - +1.5 (every mode)
     - 0
     - +1.7 (func, FF)
     - 0
     - 0 after each ECO round
     - not measured
   * - top-8t
     - plb_top
     - as top-8 trial, taps retuned in the ECO (not landed), 4 threads
     - final database, signoff --only electrical, slack: both fail (2 slew pins at SS, hold -1.2 ps)
     - +2.4 (every mode)
     - 0
     - -1.2 (func, FF)
     - 0
     - 0 after each ECO round
     - 4,377 hold buffers
   * - top-8
     - both
     - 7e1a4c2, clean checkout, make signoff THREADS=10
     - both levels to GDS, full sign-off of each, hand-off, own checks (3 h 26 min): plb_sweep PASS, plb_top FAIL on electrical (4 pins); every own check passes
     - +4.4 (top), +2.6 (partition)
     - 0
     - +1.1 (top), +1.8 (partition)
     - 0
     - 0 after the route; 0 after each ECO round
     - 6,608 (top), 4,428 hold buffers
   * - top-8m
     - plb_top
     - top-8's route with a 25% slew margin in the ECO (not landed), 4 threads
     - final database, signoff --only electrical, slack: electrical passes, slack fails (setup -52.9 ps, 7 endpoints)
     - -52.9 (func and mbist, SS)
     - -229.9
     - -0.6 (func, FF)
     - 0
     - 0 after each ECO round
     - not measured
   * - top-9a
     - plb_top
     - top-8's route with 9af60b5's rounds less the port register step (not landed), 5 threads
     - final database, signoff --only electrical, slack, clocks: electrical and slack pass, clocks fail (port skew 47.1 ps against 46.9 ps)
     - +1.0 (func and mbist, SS)
     - 0
     - +7.6
     - 0
     - 0 after each ECO round
     - not measured
   * - top-9
     - both
     - 817cfb9 to route, then 9af60b5 and 61cde70, one fresh clone, make signoff THREADS=10
     - both levels to GDS, full sign-off of each, hand-off, own checks: at 9af60b5 plb_top FAIL on routing, drc and lvs (patches lost); at 61cde70 plb_sweep PASS and plb_top PASS, every own check passes
     - +0.18 (top), +2.6 (partition)
     - 0
     - +7.6 (top), +1.8 (partition)
     - 0
     - 0 after the route; 0 after the top's ECO round
     - 6,717 (top), 5,328 hold buffers
   * - top-10
     - both
     - 8376444 (flow of 61cde70), fresh clone, empty build folder, one make signoff THREADS=10
     - both levels to GDS, full sign-off of each, hand-off, own checks: plb_sweep PASS and plb_top PASS, every own check passes; databases as top-9's
     - +0.18 (top), +2.6 (partition)
     - 0
     - +7.6 (top), +1.8 (partition)
     - 0
     - 0 after the route; 0 after the top's ECO round
     - 6,717 (top), 5,328 hold buffers
   * - sweep-11a
     - plb_sweep
     - 24ced69's rounds on top-10's route
     - ECO, final, full sign-off: SIGNOFF PASS (29 checks)
     - +8.4
     - 0
     - +2.5
     - 0
     - 0 after each ECO round
     - 3,821
   * - top-11a
     - plb_top
     - d8b0bf9 and the working tree of the commit that adds runs/top-11.rst
     - ECO round 3 (stopped)
     - -31.6 (ECO round 3)
     - not read
     - +1.6 (ECO round 3)
     - 0
     - 0 after the route
     - 6,583 at global route, 2,270 hold buffers
   * - top-11c
     - plb_top
     - as top-11a
     - global route
     - -5.3
     - -7.0
     - +1.9
     - 0
     - not run
     - 6,561, 2,264 hold buffers
   * - top-11d
     - plb_top
     - as top-11a
     - global route
     - +10.6
     - 0
     - -1.5
     - 0
     - not run
     - 6,514, 1,850 hold buffers
   * - top-11f
     - plb_top
     - as top-11a
     - global route
     - +11.5
     - 0
     - +0.9
     - 0
     - not run
     - 6,459, 1,355 hold buffers
   * - top-11i
     - plb_top
     - 91ab94f's flow on top-11h's route
     - ECO, final, full sign-off: SIGNOFF FAIL (slack hold, levels, record)
     - +12.4
     - 0
     - -4.2 (2 endpoints)
     - 0
     - 0 after each ECO round
     - 6,516, 1,584 hold buffers
   * - top-11j
     - plb_top
     - 78cbd0c's tree with the first SRAM step, on top-11h's placement
     - tree to full sign-off: SIGNOFF FAIL (slack setup, levels, record)
     - -13.5 (9 endpoints)
     - -31.2
     - +1.4
     - 0
     - 0 after each ECO round
     - 6,490, 1,660 hold buffers
   * - top-11k
     - plb_top
     - SRAM steps on top-11j's tree settings
     - tree
     - see runs/top-11.rst
     -
     -
     -
     -
     - 6,399 after the tree
   * - top-11l
     - plb_top
     - 70a6699's last reading on top-11j's ECO database
     - last reading, final, sign-off slack only: PASS
     - +8.5
     - 0
     - +1.4
     - 0
     - not run
     - 6,490
   * - release-1.1
     - both
     - 78cbd0c, fresh clone, empty build, 10 threads
     - make signoff: plb_sweep SIGNOFF PASS; plb_top 29 passed, record
       failed (figures moved from top-10's), SIGNOFF PASS (29 checks; record not applicable, as it wrote the figures) with
       ``--record``
     - plb_sweep +8.4, plb_top +22.6, flat +8.4
     - 0
     - +2.5, +0.55, flat +0.5
     - 0
     - 0
     - plb_sweep 3,821, plb_top 6,489 (1,531 hold buffers)
   * - top-12a
     - plb_top
     - 9de2c1f's tree on release-1.1's placement
     - global route (runs/top-12.rst)
     - +13.65
     - 0
     - +2.01
     - 0
     - not run
     - 6,170, 1,078 hold buffers
   * - top-12e2
     - plb_top
     - 50899b9's tree on release-1.1's placement
     - global route (runs/top-12.rst)
     - -4.93 (1 endpoint)
     - -4.9
     - +2.06
     - 0
     - not run
     - 6,231, 1,298 hold buffers
   * - top-12r
     - both
     - 50899b9, fresh clone, empty build, 10 threads
     - make signoff: plb_sweep SIGNOFF PASS; plb_top 29 passed, record
       failed; SIGNOFF PASS at both levels with ``--record``; own checks
       pass but flat-timing (-10.4 ps at SS)
     - plb_sweep +8.4, plb_top +9.45, flat -10.4
     - flat -47.3
     - +2.5, +0.93, flat +0.9
     - 0
     - 0
     - plb_sweep 3,821, plb_top 6,275 (1,418 hold buffers)
   * - top-13a
     - plb_top
     - 6f8c0e4 on top-12r's placement and partition views, 5 threads
     - ECO round 1, stopped (runs/top-13.rst)
     - -10.91 (round 1's reading)
     - not read
     - -29.16 (round 1's reading)
     - 0
     - 0
     - not read
   * - top-13b
     - plb_top
     - bcf98d3's ECO on top-13a's detailed route, 5 threads
     - final database (runs/top-13.rst)
     - +11.38 (the ECO's last reading); flat +8.4 by hand
     - 0
     - +1.70; flat +1.7 by hand
     - 0
     - 0
     - not read (1,539 hold buffers)
   * - top-13r
     - both
     - 9d27c01 (started at 6f8c0e4, moved to bcf98d3 before the top's
       stages, restarted at 9d27c01 in its ECO), fresh clone, empty
       build, 10 threads
     - make signoff: plb_sweep SIGNOFF PASS; plb_top 29 passed, record
       failed; SIGNOFF PASS at both levels with ``--record``; every own
       check passes
     - plb_sweep +8.4, plb_top +21.97, flat +8.4
     - 0
     - +2.5, +1.33, flat +1.3
     - 0
     - 0
     - plb_sweep 3,821, plb_top 6,291 (1,529 hold buffers)
   * - top-14a
     - plb_top
     - release 1.2's RTL (fdbe760) with 325f6a0's waiver, 6 threads
     - global placement; the stages' constraint check and
       test-check-constraints-plb_top (runs/top-14.rst)
     - -223.8 (placement estimate, ideal clocks)
     - -1,725.6
     - +12.0 (SS)
     - not run
     - not run
     - 60,163 with the partitions (74%)
   * - top-14b
     - both
     - 7bd0856, fresh clone, empty build, 14 threads
     - make signoff, stopped in the top's placement: plb_sweep 28 passed,
       goals failed (die area 10,702 um2, the outline sized from the
       netlist)
     - plb_sweep +12.9
     - 0
     - plb_sweep +4.0
     - 0
     - 0
     - plb_sweep 3,849
   * - top-14r
     - both
     - 13b2940, fresh clone, empty build, 14 threads
     - make signoff, partition SIGNOFF PASS (29 checks); ended by the
       session in the top's ECO stage (runs/top-14.rst)
     - plb_sweep +5.9; plb_top +10.36 at global route
     - 0
     - plb_sweep +4.1; plb_top +2.02 at global route
     - 0
     - 0
     - plb_sweep 3,846
   * - top-14r2
     - both
     - 9624972, fresh clone, empty build, 14 threads, uninterrupted
     - make signoff: plb_sweep SIGNOFF PASS; plb_top 29 passed, record
       failed; SIGNOFF PASS at both levels with ``--record``; every own
       check passes but clock-targets (register mean 438.7 ps, spread
       73.7 ps)
     - plb_sweep +5.9, plb_top +24.94, flat +5.9
     - 0
     - +4.1, +0.99, flat +1.0
     - 0
     - 0
     - plb_sweep 3,846, plb_top 6,267 (1,457 hold buffers)
   * - top-14t
     - plb_top
     - top-14r2's build from its detailed route, beb907f's ECO, 8 threads
       (ECO), 14 threads (sign-off)
     - sign-off: SIGNOFF PASS with ``--record``; clock-targets, flat
       timing, scan shift, xcheck, targets and plb_top-check pass
       (runs/top-14.rst)
     - +22.43, flat +5.9
     - 0
     - +1.38, flat +1.4
     - 0
     - 0
     - 6,265 (1,454 hold buffers)
   * - top-15r
     - both
     - a086287, fresh clone, empty build, 14 threads, uninterrupted
     - make signoff: plb_sweep SIGNOFF PASS; plb_top SIGNOFF FAIL on slack
       (list_ready to the pass count) and record (runs/top-15.rst)
     - plb_sweep +5.9, plb_top -22.04 (7 endpoints)
     - -82.8 at the top
     - +4.1, +0.05
     - 0
     - 0
     - plb_sweep 3,846, plb_top 6,303
   * - top-16t
     - plb_top
     - top-15r's database after the pin stage, d3f7506's placement, 4
       threads, to detailed route
     - trial of the pass count's placement step (runs/top-16.rst); ECO
       round 1 read -16.76 ps on the extraction, then the trial was stopped
     - +10.88 at global route
     - 0
     - -0.25 at global route
     - 0
     - not read
     - not read
   * - top-16c
     - plb_top
     - top-16t's database after the tree, one clone on the gates' tree's
       longest net, 3 threads, to detailed route
     - trial of the gates' tree (runs/top-16.rst, Register latency
       spread): register spread 61.2 ps extracted, top-16t 93.9 ps
     - not read
     - 0
     - not read
     - 0
     - not read
     - not read
   * - top-16r
     - both
     - d3f7506, fresh clone, empty build, 14 threads, uninterrupted
     - make signoff: plb_sweep SIGNOFF PASS; plb_top SIGNOFF FAIL on slack
       (list_ready to u_regs.passes[7] and three plb_pass phase registers),
       clocks (slew 61.58 ps at TT) and record (runs/top-16.rst)
     - plb_sweep +5.9, plb_top -10.84 (4 endpoints), flat -13.4
     - -22.1 at the top
     - +4.1, +1.04, flat +0.1
     - 0
     - 0
     - plb_sweep 3,846, plb_top 6,316 (1,541 hold buffers)
   * - top-17r
     - both
     - 889b725, fresh clone, empty build, 14 threads, uninterrupted
     - make signoff: plb_sweep SIGNOFF PASS; plb_top SIGNOFF FAIL on slack
       (list_ready to the pass results of u_regs), clocks (slew 60.22 ps at
       TT), electrical (list_ready without its input buffer) and record
       (runs/top-17.rst)
     - plb_sweep +5.9, plb_top -2.22 (5 endpoints)
     - -7.18 at the top
     - +4.1, +1.01
     - 0
     - 0
     - plb_top 6,274
   * - top-18r
     - both
     - ca19a4c, fresh clone, empty build, 14 threads
     - make signoff: plb_sweep SIGNOFF PASS; the top's ECO stopped in round
       2 with EST-0104, so the top has no final database and its
       sign-off failed every layout check (runs/top-18.rst)
     - plb_sweep +5.9; plb_top ECO round 2 reading -37.53
     - not read
     - plb_sweep +4.1; plb_top ECO round 2 reading -12.13
     - not read
     - not read
     - not read
   * - top-19r
     - both
     - b27dbf5, fresh clone, empty build, 14 threads
     - make signoff: plb_sweep SIGNOFF PASS; the top's ECO stopped in round
       2 with EST-0104 at the tap tuning's insert_buffer, so the top has no
       final database (runs/top-19.rst)
     - plb_sweep +5.95; plb_top ECO round 2 reading -169.64
     - not read
     - plb_sweep +4.07; plb_top ECO round 2 reading -9.03
     - not read
     - not read
     - not read
   * - top-19e
     - plb_top
     - 9a50531's ECO stage alone on top-19r's routed database, 14 threads
     - ECO round 2's edits and repairs ran to their end; stopped by hand in
       round 2's detailed route (runs/top-19.rst)
     - round 1 reading -76.72, round 2 reading -163.93
     - not read
     - round 2 reading -9.34
     - not read
     - round 1 reroute 0
     - not read

Records:

- ``trial-synthesis.rst``: first synthesis of both levels, sizes and scan
  chain counts.
- ``trial-placement.rst``: first placement of both levels, and the reset
  constraint that held the top back.
- ``scan-cts-grt.rst``: scan insertion, the partition's clock tree and
  global route, and the narrower spine that cost the top 196 ps.
- ``mutants-first.rst``: the first mutant check, which failed with no mutant
  on.
- ``partition-route.rst``: the partition's detailed route, stalled by SRAM
  pins off the routing tracks, its ECO, its first full sign-off (route-1),
  route-2 with the denser M5 straps and the parted window halves, and
  route-3, whose two-round ECO signed the partition off.
- ``top-route.rst``: the top's placement, clock tree and global route, top-4's
  route and sign-off, flat timing and targets, and top-5's flow fixes
  after the merger's rework.
- ``top-closure.rst``: the top's new floorplan (port bands, unit regions,
  derived spine) and clock structure (gates with their registers, SRAM
  buffers, partition trunks), runs top-6a, top-6b and top-7 to sign-off,
  the project's own checks on them, and the trials top-7b, top-8, top-8t,
  top-8m and top-9a on the ECO.
- ``shift-clock-paths.rst``: every path between clk and cfg_clk that shift
  mode times, why each is live, and the mends that replaced the cfg_clk
  balance chain.
- ``release-1.0.rst``: the release's ``make signoff`` from a clean
  checkout of commit 52e0a3b, its verdicts and its own checks.
- ``top-8.rst``: ``make signoff`` from a clean checkout of commit 7e1a4c2,
  its verdicts, the ECO rounds' readings and its own checks.
- ``top-9.rst``: the three steps of ``make signoff`` that signed both
  levels off (commits 817cfb9, 9af60b5, 61cde70), the top's new ECO
  rounds, the verdicts and the own checks.
- ``top-10.rst``: one ``make signoff`` from a clean checkout of commit
  8376444, which repeats top-9's databases and verdicts, and the
  ``--record`` runs that wrote runs/signoff.csv.
- ``hold-buffers.rst``: top-10's hold buffers by the paths that they fix,
  and the hold-slack gaps between the estimates and the extraction.
- ``top-11.rst``: the trials toward release 1.1 on the top's clock gates,
  scan order, hold margin, partition taps and ECO target.
- ``release-1.1.rst``: release 1.1's ``make signoff`` and ``--record`` runs.
- ``top-14.rst``: four mends of function and their tests, the partition
  bench, the constraint check of the top's stages, the frozen partition
  outline, and runs top-14a, top-14b, top-14r, top-14r2 and top-14t.
- ``top-15.rst``: the register port's acknowledge from a register, its
  bench case, and run top-15r.
- ``top-16.rst``: the pass count kept beside the merger in placement,
  trials top-16t and top-16c, the cause of the register latency spread,
  and run top-16r.
- ``top-17.rst``: the register port's request state, its stepped bench
  run, the split of the gates' tree, and run top-17r.
- ``top-18.rst``: the top's ECO rounds without the incremental route,
  and run top-18r, whose ECO stopped in round 2.
- ``top-19.rst``: the cause of EST-0104 in the top's ECO rounds, run
  top-19r, whose ECO stopped in round 2 again, the estimator reset, and
  trial top-19e.
- ``top-13.rst``: why the partitions' registers trailed the top's in flat
  timing, the tap target from the partition's insertion delay at the
  pin's slew, the register tree's root delay, and run top-13r.
- ``top-12.rst``: the top's register latency, the builder's subtrees below
  the clock gates, and the trees that replace them.
- ``mutants-bench.rst``: the bench's list-order check, its bad inputs, the
  surviving mutants' reasons, and the random draws.
