Top-12: the clock gates drive their registers
=============================================

Release 1.1 missed one target of the specification (Top clock structure):
the top's registers had a mean clock latency of 403.5 ps at SS on the
final database, against 400 ps. Top-12 reads where that latency comes
from and takes out the part that does no work.

Reading
-------

Release-1.1's final database, SS extraction, a register near the mean
(u_merge.g_fifo[0].g_entry[8].value[13]_reg, 403.5 ps) and the free
register that launches into it:

.. list-table::
   :header-rows: 1

   * - branch
     - stages after the clk pin and its repair buffer (77 ps)
   * - free register
     - delaybuf_2_clk 48.9 ps, clkbuf_regs_0_clk 38.9 ps (it drives one
       buffer), then six tree levels to the leaf, 34.0 ps the last
   * - gated register
     - the gates' tree, three levels; the clock gate 37.9 ps (1.1 fF
       load); two BUFx12 below it, 26.6 and 26.9 ps, for 14 registers
       within 6 um

The tree builder gives every clock gate's output net an H-tree of its
own, a BUFx12 root and two below it, even for the 11 to 15 registers of a
cloned gate, and then delays the free registers' tree by three delay
buffers to match (CTS-0033, "inserted 3 delay buffers"). Its log reports
"Created 3 clock buffers" for 331 nets, one a gate's, and a dummy load on
each; on the tree's database 1,313 buffers and dummy loads stood below the
gates (top-12a's count as it took them out).

The latency has a lower bound that the tree does not set: a partition's
registers see its trunk's arrival plus its own insertion delay (186.5 ps
in its slow view), and the far partitions' trunks arrive in about 182 ps
on release-1.1's extraction before the ECO tunes them. The top's mean
cannot go much below 182 + 186.5 = 369 ps without the taps missing their
10 ps.

Runs
----

Each a copy of release-1.1's placement (3_1_place.odb) and partition
views, with the tree stage's steps up to the tree run alone, 4 threads
each, three side by side, the placement estimate at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - registers after the taps (min / mean / max, ps)
     - gated registers (spread)
     - clock buffers (tree-stage names and the gates' buffers)
   * - base
     - release-1.1's tree stage
     - 379.7 / 396.5 / 425.6 (before the SRAM step)
     - 31.2 ps
     - 1,470
   * - A
     - ``-clk_nets`` with the clk and cfg_clk nets, so that the builder
       builds no tree below a gate
     - 363.0 / 432.0 / 480.4 after a balancing step with BUFx2 at the
       roots, which overshot
     - 117.4 ps: ICGx1 drives 11 to 15 registers 146 ps late on average
     - 479
   * - B
     - base, then every buffer and dummy load below the gates and the
       builder's delay buffers taken out
     - 334.4 / 385.6 / 461.3 before balancing
     - 126.9 ps, as A
     - 474
   * - top-12a (C)
     - B, then each gate sized from ICGx1 to ICGx5 so that its registers'
       mean arrival is nearest the free registers' mean
     - 356.6 / 377.0 / 404.9 (spread 48.4)
     - 36.8 ps
     - 474
   * - D
     - B with one BUFx6f below each gate, placed at its registers' middle,
       and the gates sized as in C
     - 339.8 / 376.9 / 404.9 (spread 65.2); 317.8 / 352.2 / 369.8
       before the taps
     - 50.4 ps before the taps, its earliest 33 ps before the free
       registers' mean
     - C's 474 and one a gate, 805
   * - E
     - D with the gate and its buffer sized as a pair (ICGx1 to ICGx5,
       BUFx2 to BUFx6f), their registers' clock slew within 60 ps at SS
       on the placement estimate
     - 325.4 / 352.5 / 369.8 before the taps (spread 44.4)
     - 42.9 ps
     - C's 474 and one a gate, 805
   * - top-12e2 (E2)
     - E, and a BUFx2 ahead of the buffer of each gate whose registers
       stay more than 10 ps early at every pair (11 gates)
     - 339.3 / 352.8 / 369.8 before the taps (spread 30.5)
     - 23.3 ps
     - 805 and 11 delay buffers, 816

With every gate at one size, the gated registers' mean was 418.9 ps at
ICGx1, 369.4 at ICGx2, 357.0 at ICGx3, 352.7 at ICGx4 and 352.1 at ICGx5,
against 351.3 ps for the free registers; top-12a's choice was 195 ICGx5,
58 ICGx4, 13 ICGx3, 50 ICGx2 and 15 ICGx1 (the tree stage's log). The
sizes share one test-enable and enable pin capacitance (0.40 fF in the
slow tables), so the scan enable's nets see no new load.

Power with clock activity on every pin and the placement estimate (a quick
OpenSTA reading of the tree stage's database, not sign-off's): clock
network 19.5 mW in base, 18.5 mW in top-12a.

Top-12a then ran its committed tree stage (commit 9de2c1f) and global
route, 6 threads, and top-12e2 ran 50899b9's, 4 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - release-1.1
     - top-12a
     - top-12e2
   * - registers after the tree, SS (min / mean / max)
     - 379.7 / 397.9 / 425.6
     - 356.6 / 378.4 / 404.9
     - 359.1 / 378.9 / 404.9
   * - SRAM clock pins after the tree
     - 390.9 to 417.8
     - 366.2 to 392.4
     - 370.8 to 396.7
   * - registers at global route, SS (scripts/clock_latency.tcl)
     - 387.3 / 410.7 / 441.1 (spread 53.8)
     - 366.1 / 389.8 / 418.5 (spread 52.4)
     - 366.7 / 390.3 / 419.6 (spread 52.9)
   * - gated registers at global route (spread)
     - 32.6 ps
     - 38.4 ps
     - 27.3 ps
   * - worst gated clock pin at TT, global route
     - not read
     - 107.0 ps
     - 44.0 ps
   * - hold buffers after the tree, after global route
     - 1,006, 1,300
     - 929, 1,078
     - 995, 1,298
   * - cells and cell area at global route
     - 40,151, 6,425.9 um2
     - 38,606, 6,169.7 um2
     - 39,161, 6,231.1 um2
   * - setup and hold WNS at global route
     - +6.71, +2.02 ps
     - +13.65, +2.01 ps
     - -4.93 (rst_n to list_valid, a port-to-port path), +2.06 ps
   * - global route overflow
     - none
     - none (usage 20.8%)
     - none

Release-1.1's register mean fell by 7.2 ps from the global route's
estimate to the extraction; top-12e2's 390.3 ps would then be about 383 ps
on the final database.

The clock gates' test enables read up to 404 ps against the 320 ps slew
limit at SS on top-12a's global-route estimate (release-1.1: 344 ps; after
its detailed route 440 ps, which its first ECO round repaired). A design
repair at global route with test_mode and scan_en free was tried once on
top-12a's tree: it left one BUFx24 with 119 test enables at 562 ps, worse
than without it, and was dropped. The ECO rounds' repair, which frees both
ports on the routed wires, is left to mend them, as it did in
release-1.1.

Clock-pin slew of top-12a
-------------------------

Sign-off holds every clock pin to 60 ps at TT. On top-12a's tree the
gated registers' worst clock pin read (a quick OpenSTA reading of the tree
database, one corner a session):

.. list-table::
   :header-rows: 1

   * - estimate
     - SS
     - TT
   * - placement
     - 158.8 ps
     - 100.9 ps
   * - global route
     - 168.0 ps
     - 107.0 ps

By gate size on the global route's estimate at TT (top-12a's committed
tree stage): ICGx1 107.8 ps, ICGx2 108.3, ICGx3 69.9, ICGx4 69.2, ICGx5
57.8 ps. A clock gate's output stage is too weak for 11 to 15 registers
at any size, so the tree stage puts one buffer below each gate (runs D,
E and top-12e2 above). The ratio read here, about 0.64 from SS to TT and
1.06 from the placement estimate to the global route's, puts the tree
stage's limit of 60 ps at SS on the placement estimate near 41 ps at TT
on global route.

Run top-12r: make signoff of 50899b9
------------------------------------

Run top-12r is ``make THREADS=10 signoff`` of commit 50899b9 on a fresh
clone, with an empty build folder, from 2026-12-26T15:34Z to 18:47Z
(11,557 s). It rebuilt both levels from their RTL to GDS, ran ``signoff
run`` on each, gathered the hand-off views and ran the project's own
checks. Make ended with status 2: the top's record check (its figures
moved from release-1.1's in runs/signoff.csv) and ``make flat-timing``
failed. ``signoff run --record`` on the same databases, each level with
its own output folder (the partition on 4 cores during the top's flow,
the top on 5 cores beside the run's own top sign-off), read SIGNOFF PASS
for both; its runs/signoff.csv stayed in the run's clone and is not
committed, as top-12r is not a release.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - plb_sweep
     - SIGNOFF PASS: 29 passed (record too); with ``--record`` SIGNOFF
       PASS, 28 checks
     - release-1.1's own: setup +8.4 ps (SS), hold +2.5 ps (FF), drop VDD
       0.384%, 3,820.7 um2, 28.82 mW
   * - plb_top
     - 29 passed, record failed (cell area 6,275.1 against 6,489.3 um2);
       with ``--record`` SIGNOFF PASS, 29 checks
     - setup +9.45 ps (func and mbist, SS, pos_valid to
       u_sort.u_pass.part_radius_sq[37]), hold +0.93 ps (FF); drop VDD
       1.47%, VSS 1.39%; port skew 20.9 ps at SS; clock slew 55.45 ps at
       TT at u_merge.g_fifo[0].g_entry[8].value[47]_reg/CLK (60 ps;
       release-1.1 28.9 ps); 39,479 cells, 6,275.1 um2; 211.72 mW for the
       block

Own checks: ``make clock-targets`` passes every row, the first run to do
so: register mean latency 384.7 ps at SS (400 ps), spread 56.6 ps (357.3
to 413.9 ps; 66 ps), SRAM clock pins 371.6 to 407.4 ps, taps +0.9 to
+5.0 ps, 1,418 hold buffers. ``make targets``, scan-sim, xcheck,
check-floorplan, ``plb_sweep-check`` and ``plb_top-check`` (1,372 of 1,372
registers within 40 um) and ``make handoff`` pass, and each test-* case
fails its check as it must.

``make flat-timing`` fails on setup at SS in func and mbist: -10.4 ps (TNS
-47.3 and -41.9 ps) on the same input paths, pos_valid to the radius
copies and pos_ready_reg in u_sort.u_pass; hold +0.9 ps and shift pass.
The paths lie inside the top, and only their reference differs: each
input delay counts from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival, which in the top's sign-off is
u_sort.u_scatter.buffer[208]_reg at 381.0 ps and in flat timing, where
the partitions' 15,840 registers join the mean, a register at 400.8 ps.
Release-1.1 had the same gap at 14.2 ps (top +22.6 ps, flat +8.4 ps); here
the top's rounds stopped at +16.7 ps on their third reading, the final
reading (constraints read again on the extraction) gave +9.47 ps, and no
last reroute ran, so the 10 ps aim of the last reading did not apply.

A probe of the same flat session (scripts/flat_timing.tcl with a few lines
added at its end, run once at SS in func from the run's clone, not
committed) read the registers' late clock arrivals by level: the top's
8,321 (cfg_clk's included) 381.4 ps on average, the partitions' 3,960 each
409.3, 415.6, 410.9 and 412.1 ps, and the mean clock arrival that
``mean_clock_arrival`` gives 375.1 ps (sign-off at the top: 356.2 ps). The
taps deliver each partition's clk pin at the top's mean less 186.5 ps, the
mean of its slow view's shortest and longest clock-tree paths; in flat
timing the partitions' registers then arrive 25 to 31 ps after the top's
instead of with them. The view's clock-tree paths carry neither the 5%
late derate nor the trunk's slew at the pin, which is one likely share of
that; the rest has not been split up.

The top's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - reading
   * - tree
     - 1,313 subtree buffers and dummy loads and 3 delay buffers out; 11
       gates with a delay buffer; registers 359.1 / 378.9 / 404.9 ps at
       SS on the placement estimate (spread 45.9 ps), SRAM clock pins
       370.8 to 396.7 ps with 10 of 14 SRAM buffers a level up; 995 hold
       buffers, 6,198.0 um2
   * - global route
     - no overflow; setup -4.93 ps (rst_n to list_valid), hold +2.04 ps;
       1,286 hold buffers, 6,229.9 um2
   * - ECO round 1
     - setup +12.9 ps, hold -20.2 ps, 179 slew and load violations; taps
       -9.9, +17.3, -22.7 ps, tuned (u_sweep1's last trunk buffer to
       BUFx12f in SLVT, 202.5 against 198.4 ps)
   * - ECO round 2
     - setup +13.9 ps, hold -4.7 ps, 23 slew and load violations
   * - ECO round 3
     - setup +16.7 ps, hold +0.93 ps, none: the rounds stop at this
       reading
   * - final database
     - setup +9.47 ps, hold +0.93 ps; 39,479 cells, 6,275.1 um2, 1,418
       hold buffers

Clock latency on the final database (scripts/clock_latency.tcl, SS
extraction):

::

   clock clk at SS, gates               331 pins, latency  267.0 min  300.8 mean  316.5 max ps, spread   49.5 ps
   clock clk at SS, registers          8231 pins, latency  357.3 min  384.7 mean  413.9 max ps, spread   56.6 ps
   clock clk at SS, free registers     4052 pins, latency  357.3 min  382.8 mean  413.9 max ps, spread   56.6 ps
   clock clk at SS, gated registers    4179 pins, latency  364.3 min  386.6 mean  406.7 max ps, spread   42.4 ps
   clock clk at SS, srams                14 pins, latency  371.6 min  384.8 mean  407.4 max ps, spread   35.8 ps
   clock clk at SS, blocks                4 pins, latency  198.9 min  201.2 mean  203.1 max ps, spread    4.1 ps

Sign-off's power table on the workload at TT (power/instances.tsv),
summed by kind: the top's own instances 56.42 mW (release-1.1 56.64 mW),
of which the clock network 5.32 mW (818 buffers, 329 of the builder's
load cells, 331 gates; release-1.1 5.53 mW with 1,476 buffers and 649 load
cells); the block 211.72 mW (211.94 mW).

The clock nets of the final database are drawn in
runs/plb_top_clock_tree_top12r.png and the layout with them in
runs/plb_top_final_small_top12r.png (scripts/clock_image.tcl, 0.2 and
0.35 um a pixel).

Weaknesses this run shows:

- Flat setup -10.4 ps at SS, above.
- The gated registers' clock slew reached 55.45 ps at TT against
  sign-off's 60 ps: the tree stage's limit of 60 ps at SS on the placement
  estimate read 44.0 ps at TT on global route in top-12e2, and the
  extraction after the ECO put it 11 ps higher.
- Hold at the top is +0.93 ps and flat +0.9 ps, with no margin.
