Scan, partition clock tree and global route
===========================================

Commit 2b9f2f9 added scan insertion at both levels, and a clock tree and
global route for plb_sweep (``make plb_sweep-grt plb_top-place``, 6 threads).
The figures below were repeated from a clean checkout of that commit.

Scan
----

Every flop but the reset synchronizers' becomes an SDFHx flop inside the
floorplan stage, before the outline is sized. Swapping after sizing gave a
starting utilization of 58.8%, over the specification's 56%. Chains are cut
from one back-and-forth walk over the placed flops in 5.4 um bands.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - note
   * - plb_sweep
     - 14
     - 282 to 283
     -
   * - plb_top
     - 27
     - 289 to 290
     - 86 cfg_clk flops end chain 26 behind the DLLx1 latch scan_lockup_26

No chain ends on a synchronizer's first stage, and every scan enable traces
to ``scan_en``; the floorplan check traces both in the database. No shift
simulation has been run yet.

Partition clock tree and global route
-------------------------------------

The first tree run showed the scan enable unbuffered::

    u_lenc.write_ptr[5]_reg/SE    320.00  59499.69  VIOLATED

``repair_design`` skips a net held by case analysis, so the tree stage now
frees ``scan_en`` for it; 118 buffers were added. The tree stage inserted 848
hold buffers, most on scan inputs, which func mode times too::

    [INFO RSZ-0032] Inserted 848 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold (ps)
     - utilization
     - overflow
   * - place
     - +17.4
     - +8.7
     - 56%
     -
   * - clock tree
     - +25.1
     - +9.1
     - 58%
     -
   * - global route
     - +11.1
     - +10.0 (FF)
     - 59%
     - 0 (M3 46%, M2 32%)

Skew at the flops is 162 ps, because the tree builder keeps the 27 clock
gates on a tree of their own. The specification's limit on port-register
skew has not been checked yet.

Top
---

With scan the partitions grew, and the spine was narrowed from 121 um to
108.6 um (63% starting utilization; at 100 um the merger did not fit). The
die is 291.6 x 251.1 um core. Setup at placement went from -35.8 ps to
-231.4 ps (TNS -20,234 ps)::

    worst slack max -231.44
    worst slack min 12.01

The worst path is the one that led before: the merger's FIFO read through
the beat select into ``u_merge.list_data``, about 14 gate levels, with its
cells spread over 56 um of the narrower spine between the store's bank rows
and the list pins. A first try at 100 um put the spine's overflow cells in
the column gaps (-248 ps); a keep-out in the gaps cleared those, and the
congestion estimate fell from 25% to 1.4% of tiles, but the path stayed.
The fix is in the merger's RTL: a registered next-beat stage so the output
register loads from one local register.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - WNS (ps)
     - TNS (ps)
   * - trial-2, no scan
     - 120.7
     - -35.8
     - -1,341
   * - spine 100.6, scan
     - 100.6
     - -248.1
     - -8,149
   * - spine 108.6, gap keep-out, scan
     - 108.6
     - -231.4
     - -20,234

Merger output stage
-------------------

Commit c37600d loads the merger's ``list_data`` register from a local
next-beat register, with a skid register behind it, so ``list_ready``
reaches five loads. The top was placed again from a clean checkout::

    worst slack max -121.25
    worst slack min 12.29
    u_merge.next_data[71]_reg/D (SDFHx1_ASAP7_75t_L)  880.46 1001.71 -121.25 (VIOLATED)
    scan_out[13] (output)                 534.50  647.26 -112.76 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - 2b9f2f9, spine 108.6 um
     - -231.4
     - -20,234
   * - c37600d, next-beat register
     - -121.3
     - -2,191

Two causes are left. The FIFO beat selection into the next-beat register is
still about 15 cells deep across the spine; registering one-hot row selects
would shorten it. The scan outputs are timed in func mode against the 375 ps
output budget, and chains stitched by placement order end far from the
south-edge pins; the chain order should end each chain near its pin.
