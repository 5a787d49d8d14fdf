Release 1.1: make signoff from a clean checkout
===============================================

Run release-1.1 is ``make THREADS=10 signoff`` of commit 78cbd0c on a fresh
clone, with an empty build folder, from 2026-12-26T09:11Z to 12:56Z (3 h
45 min, 13,512 s; trial top-11j ran beside it on 5 threads until 11:20).
It rebuilt both levels from their RTL to GDS, ECOs included, ran ``signoff
run`` on the partition and then on the top, gathered the hand-off views,
and ran the project's own checks on the final databases. Make ended with
status 2: the top's record check and one own check failed (below).

Release 1.1 is the commit that adds to 78cbd0c the figures that ``signoff
run --record`` wrote on this run's databases (runs/signoff.csv), these
records and the integration notes; its flow is 78cbd0c's. A clean ``make
signoff`` of that commit has not been run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - plb_sweep
     - SIGNOFF PASS: 29 passed; not applicable frozen, antenna, rebuilt,
       levels, faults
     - setup +8.4 ps (func, SS), hold +2.5 ps (FF); drop VDD 0.384%, VSS
       0.179%; 3,820.7 um2 of cells; 28.82 mW on the workload at TT
   * - plb_top
     - SIGNOFF FAIL: 29 passed, record failed; not applicable frozen,
       antenna, rebuilt, faults
     - setup +22.6 ps (func and mbist, SS), hold +0.55 ps (func, FF);
       drop VDD 1.47%, VSS 1.39%; port skew 20.1 ps at SS, clock slew
       28.9 ps at TT; 6,489.3 um2 of cells; 211.94 mW for the block
   * - plb_top with ``--record`` (5 cores, its own output folder, the same
       databases)
     - SIGNOFF PASS (29 checks; record not applicable, as it wrote the figures)
     - runs/signoff.csv written, the top's rows
   * - plb_sweep with ``--record`` (10 cores, its own output folder, the
       same databases)
     - SIGNOFF PASS (28 checks; record not applicable)
     - runs/signoff.csv written, the partition's rows

The record check compares a run's main figures with runs/signoff.csv,
which held top-10's. Four moved by more than 2%: cell area 6,489.3 against
6,717.2 um2, setup slack +22.6 against +0.18 ps, timed endpoints 49,678
against 48,619 (the partition copies of F-1) and wire length 581,330
against 558,670 um. The partition's figures stayed within 2% of top-10's,
and its record check passed.

Hand-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - handoff
     - pass, with SHA256SUMS
   * - scan-sim-plb_sweep, scan-sim-plb_top
     - pass: 14 of 14 and 84 of 84 chains shift
   * - xcheck-plb_sweep, xcheck-plb_top
     - pass: no unknown among 9 and 5 control outputs after reset
   * - targets
     - pass: drop of partition plus top VDD 1.86%, VSS 1.57%; window-load
       round trip 5 cycles; SLVT 9.9% and 5.5%; chains 282 to 283 and
       297 to 298 flops
   * - flat-timing
     - pass: setup +8.4 ps in func and mbist, +1,158.9 ps in shift (SS);
       hold +0.5 ps in func and shift, +0.8 ps in mbist (FF)
   * - plb_sweep-check, plb_top-check
     - pass: 1,372 of 1,372 partition-facing registers within 40 um
   * - clock-targets
     - **fail** on the register mean latency, 403.5 ps at SS against
       400 ps; spread 60.3 ps (66 ps), SRAM clock pins 385.6 to 426.3 ps
       (within 375.3 to 435.6 ps), taps +1.0 to +6.1 ps (10 ps), 1,531
       hold buffers (3,000) pass
   * - test-scan-sim, test-xcheck, test-targets, test-flat-timing,
       test-handoff, test-check-floorplan, test-clock-targets
     - pass: every bad input fails its check as it must

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - reading
   * - tree
     - 248 clones of the 83 clock gates; 27 chain runs reordered by gate
       (hops on one gate's net 343 to 2,329); registers 379.7 / 397.9 /
       425.6 ps at SS on the placement estimate (spread 45.9 ps), SRAM
       clock pins 390.9 to 417.8 ps with 10 of 14 SRAM buffers a level
       up; 1,006 hold buffers, 6,392.7 um2
   * - global route
     - no overflow; setup +6.7 ps, hold +2.0 ps on its estimate; 1,300
       hold buffers, 6,425.9 um2
   * - detailed route
     - no violation
   * - ECO round 1
     - setup -1.5 ps, hold -19.7 ps, 127 slew and load violations; taps
       -36.2, -8.2, -47.4, -26.4 ps, tuned
   * - ECO round 2
     - setup +12.1 ps, hold -2.8 ps, no violation; taps u_sweep1 +19.2 and
       u_sweep3 +21.8 ps, tuned; 11 of 17 scan inputs under zero took one
       more hold buffer
   * - ECO round 3
     - setup +32.7 ps, hold -1.8 ps; 8 of 9 scan inputs took one more
   * - last reroute
     - setup +22.6 ps, hold -0.82 ps at u_bank1.u_ram/wd_in[36];
       u_sort.u_scatter.store_wr_data[36]_reg from L to R gave +6.7 ps
       there and +0.55 ps overall, as sign-off read
   * - final database
     - 40,617 cells, 6,489.3 um2, 1,531 hold buffers

The clock nets of the final database are drawn in
runs/plb_top_clock_tree.png (scripts/clock_image.tcl) and the layout in
runs/plb_top_final_small.png (flow/image.tcl).

Clock latency on the final database (scripts/clock_latency.tcl, SS
extraction):

::

   clock clk at SS, gates               331 pins, latency  287.4 min  298.5 mean  311.7 max ps, spread   24.3 ps
   clock clk at SS, registers          8231 pins, latency  375.3 min  403.5 mean  435.6 max ps, spread   60.3 ps
   clock clk at SS, free registers     4052 pins, latency  375.3 min  402.4 mean  435.6 max ps, spread   60.3 ps
   clock clk at SS, gated registers    4179 pins, latency  381.5 min  404.6 mean  423.4 max ps, spread   41.9 ps
   clock clk at SS, srams                14 pins, latency  385.6 min  403.3 mean  426.3 max ps, spread   40.8 ps
   clock clk at SS, blocks                4 pins, latency  217.9 min  220.4 mean  223.0 max ps, spread    5.1 ps

Power
-----

Sign-off's power table on the workload at TT (power/instances.tsv),
summed by kind:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11i
     - release-1.1
   * - block, with four partitions at 28.82 mW
     - 212.66 mW
     - 213.14 mW
     - 211.94 mW
   * - the top's own instances
     - 57.36 mW
     - 57.85 mW
     - 56.64 mW
   * - the top's clock network: clock buffers, clock gates, the builder's
       load cells, partition trunks
     - 6.31 mW (1,102 buffers, 83 gates)
     - 6.80 mW
     - 5.53 mW (1,476 buffers, 331 gates)

Where it stays open
-------------------

- The register mean latency, 403.5 ps against the specification's 400 ps
  (signoff/pending, plb_top-targets).
- Hold at the top, +0.55 ps at FF, and flat, +0.5 ps: met, with no margin.
- The ECO read the constraints on the routed database before any
  extraction. Here its last reading equalled sign-off's (+22.6 ps, +0.55
  ps); on trial top-11j it was 33 ps optimistic on the input paths
  (runs/top-11.rst, top-11l).
