Design review
=============

The plan was reviewed twice by engineers with no part in it, who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. Each row gives the failing case, the change now in
the specification, and the bench run or flow run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A histogram that picks its table macro by a cell bit sends every
       update of a beat to one macro when particles arrive in cell order;
       input then takes about 2,060 cycles and the pass misses 9,000.
     - high
     - Macro 0 counts particle 0 of every beat and macro 1 particle 1; the
       prefix sum adds the two. Input is 1,024 cycles in any order.
     - test=workload, test=ordered (FIGURE pass_cycles_ordered)
   * - DR-2
     - A held set of eight consecutive particles spans three cells when
       counts are uneven, and streams 24 cells instead of 19.
     - high
     - Held sets are whole consecutive cells. The cycle goal is measured at
       four per cell; a pass spread by one is reported as a figure.
     - test=workload, test=spread (FIGURE pass_cycles_spread)
   * - DR-3
     - Four partitions start together and their first window requests need
       a cell-table read; the fourth writes its window at edge 9.
     - high
     - Requests carry sorted-index ranges; row boundaries are read one row
       ahead, off the round trip.
     - FIGURE window_load_cycles in test=workload, and the round-trip
       assertion in plb_wload
   * - DR-4
     - The next pass's histogram adds to the starts and pointers left by the
       last, so every pass after the first is wrong.
     - medium
     - An epoch bit in every 16-bit field makes old fields read as zero.
     - test=random (back-to-back passes of different distributions)
   * - DR-5
     - The clk side can take cfg_req 0.1 ns after a cfg_clk edge while the
       address settles 2.25 ns after it, and a request made in cfg reset
       reached the clk side.
     - high
     - The port inputs are registered on cfg_clk and the registered request
       crosses.
     - test=regs (inputs changing at 2.25 ns), test=reset_cfg
   * - DR-6
     - Chains per clock domain leave the top's cfg_clk flops as one short
       chain, far outside the 10% balance.
     - high
     - The cfg_clk flops end one clk chain behind a DLLx1 lockup latch;
       chain counts are flops / 300.
     - Scan shift simulation through every chain (make scan-sim-plb_sweep,
       scan-sim-plb_top: 14 and 84 chains shift), the floorplan check's
       chain count and balance in CI
   * - DR-7
     - A reset that falls just after an edge leaves pos_ready high for one
       more edge, and a beat is counted by the source and dropped.
     - medium
     - pos_ready, list_valid and cfg_ack are gated at the port by their
       domain's reset.
     - test=reset_clk, test=reset_cfg, test=reset_both (beats counted at
       every port)
   * - DR-8
     - Leaving shift with only rst_n asserted leaves cfg-side flops holding
       shifted data, so the first request is answered at once.
     - medium
     - Mode pins change only while both resets are asserted.
     - test=mode
   * - DR-9
     - M6 and M8 are both horizontal, so without M7 straps the top mesh
       reaches the partitions' M6 pins only by chance.
     - medium
     - Vertical M7 straps over the partitions and the spine.
     - CI placement check (supply connection), signoff grid and ir at the
       top (first full pass)
   * - DR-10
     - The spine carries about 40 mW of SRAM power on 100 x 226 um, near 3%
       of drop with point feeds, over a 2% share.
     - medium
     - The limit is shared 0.5% partition, 2.5% top; bumps at 50 um or less
       per rail, as pad-shaped sources.
     - signoff ir at both levels: the partition reads 0.80% on VDD, open;
       the top's run is not made yet
   * - DR-11
     - Three 16.72 x 42 um macros do not fit in the spine-side half of the
       partition with the port band.
     - medium
     - The window halves stand as one column behind the port band; the list
       buffer sits in the outer half.
     - CI floorplan check, placed partition picture in runs/
   * - DR-12
     - Hold repair on about 2,300 fakeram inputs can add up to 11,000 cells,
       missing from the size table.
     - low
     - Hold cells are counted in placed cells and utilization.
     - signoff placement figures after hold repair: the partition places
       26,432 cells at 58.6% with its macros; the top's routed count is not
       made yet (5,429 hold buffers at its clock tree and global route)
   * - DR-13
     - The epoch bit cannot stand in for clearing after a reset: a pass
       after a reset can reuse the epoch of fields left by an earlier pass
       or by a reset in mid-histogram, and power-up fields match either
       epoch.
     - high
     - plb_celltab writes zero to all 128 words of both macros after every
       clk-domain reset; pos_ready stays low for those 128 cycles.
     - test=reset_clk (reset in mid-histogram, then an exact pass),
       gate-level runs from random memory contents
   * - DR-14
     - A clk reset after an acknowledged access, with cfg_req still high,
       lets the clk side see the request again and repeat the access, with
       changed address and data.
     - high
     - The cfg side withdraws the crossing request when the acknowledge
       arrives and holds cfg_ack until cfg_req and the synchronized
       acknowledge are both low.
     - test=regs (cfg_req held after ack), test=reset_clk
   * - DR-15
     - cfg_rst_n falling near the edge that registers a write can leave the
       request set with part of the address and data cleared, and the clk
       side writes a mixed value.
     - medium
     - Only the request register is reset; address, data and write enable
       load only while the request is low and have no reset term.
     - test=reset_cfg (reset in each cycle of a transfer); the mixed-bit
       case itself needs unequal reset arrival, which RTL simulation cannot
       show, so the structure is the cover
   * - DR-16
     - Two partitions meeting at one bank can get two words back in one
       cycle for one partition, and one is lost.
     - high
     - A partition's next read enters arbitration only after its current
       read was granted, so it has at most one read a cycle.
     - test=workload and test=random (pair sets exact under contention)
   * - DR-17
     - Scan flops ignore their synchronous reset while scan_en is high, so
       the mode rule let scanned-in values survive into func mode.
     - medium
     - The rule now requires scan_en low and both resets held for their
       minimum lengths after the last mode-pin change, with both clocks
       running.
     - test=mode (shift with random scan input, then func); the scanned
       netlists run the bench in signoff gatesim, the partition's from
       three random starts and all ones
