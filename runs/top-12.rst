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
