First synthesis
===============

Both levels were synthesized at full size with the project's flow
(``make plb_sweep-synth plb_top-synth``, Yosys with read_slang, ASAP7 LVT, RVT
and SLVT at the slow corner, the partition as a black box at the top).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - plan
     - scan chains (flops / 300)
   * - plb_sweep
     - 25,065
     - 3,960
     - 26,000
     - 14
   * - plb_top, own logic
     - 36,002
     - 7,810
     - 16,000
     - 27, plus 4 x 14 passed through

plb_sweep came within 4% of its estimate at eight lanes, so ``LANES`` stays 8.
The lanes take about 1,800 cells each with the project's mapping, under the
2,300 planned, and the scheduler and loader take about 8,500 together.

The top's own logic is 2.25 times its estimate, within the specification's
limit of 32,000 planned cells (48,000 at synthesis). A quick per-unit
synthesis gave the split below.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - plb_sort (binning, histogram, prefix, scatter, cell table, pass)
     - 9,732
     - 5,000
   * - plb_merge
     - 9,171
     - 2,000
   * - plb_store
     - 6,398
     - 4,000
   * - wrappers, plb_mbist, plb_regs
     - 5,255
     - 5,000

The merger holds a 12-word input buffer for each partition, because the
partition-edge rule lets up to 7 words arrive after its ready falls, so four
partitions need at least 4 x 8 x 64 bits of storage there. The plan's 2,000
cells had no room for it. Clock gates on the buffer rows took the merger from
16,723 to 9,171 cells and the store from 8,111 to 6,398. The scan buses of the
RTL were set from these flop counts: 14 bits at the partition, 83 at the top.

Not checked here: the flop counts after scan insertion and after hold repair.
