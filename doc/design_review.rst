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

Closure review
--------------

The top's floorplan and clock structure were changed for closure after
top-5d (spine width, port bands, SRAM positions, unit regions, the clock's
register tree and partition trunks). Each change was read against the
requirements and the plan by a reviewer with no part in it, who had only
those and a description of the change. The reviews came after the first
trial placement of the new floorplan and before the first clock-tree run.
The rows R-1 to R-9 are the closure items; F- and C- rows are the two
reviews' findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R-1
     - SRAMs stood 4 um from the partitions' pin edges and covered 75 to 90%
       of them, so the partitions' M4 pins had to climb over an SRAM or run
       along a 2 um halo.
     - high
     - A 12 um port band along each partition edge holds no SRAM; the
       top's register at each partition pin is placed beside the pin.
     - make plb_top-check on top-6 (no SRAM in a port band; 1,372
       partition-facing registers, 84 of them further than 40 um, see F-1)
   * - R-2
     - The merger had an 8 to 20 um band and the crossbar 10 um, and the
       router's markers gathered there.
     - high
     - Each unit's region is sized from its cells at the floorplan, times
       1.3, and the floorplan stops above 60%. The spine width is derived
       from the bank row and the port bands (138.9 um) and the floorplan
       check holds it. Region constraints in placement diverged (GPL-0305)
       or did not legalize (DPL-0017), so the regions are measured, not
       enforced: store 93.1%, merger 91.1%, sort 68.7% of cells inside.
     - top-6 floorplan and placement logs (runs/top-closure.rst)
   * - R-3
     - The top's clock tree was the builder's own: register clocks 255 to
       620 ps after the clk pin, clock gates on the macro tree, 4,662 hold
       buffers, and a 20-buffer chain for cfg_clk.
     - high
     - flow/plb_top/clock.tcl: gates moved to their registers, one
       balanced register tree, an own buffer for each SRAM beside its
       nearest free leaf, a trunk for each partition tuned to lead the
       registers by the partition's insertion delay. Targets in the
       specification (Top clock structure). From top-7 the builder leaves
       its branch points over the SRAMs and repairs long wires before it
       balances, since its obstruction-aware moves had put level-5 buffers
       100 to 135 um from their leaves in top-6b. The tap error is not met
       (see runs/top-closure.rst). For release 1.1 each gate is cloned to
       at most 15 registers, the gates' tree is clustered like the
       registers', the scan chains take each gate's registers together,
       the tree's leaves are BUFx6f, and the hold margin is 2 ps
       (runs/hold-buffers.rst, runs/top-11.rst). From top-13 the
       insertion delay is the partition's registers' mean arrival past
       the pin, with the derates, at the pin's slew, and a tap that its
       trunk cannot bring on target delays the register tree's root
       instead (runs/top-13.rst).
     - scripts/clock_latency.tcl on top-7's final database: register
       spread 117.0 ps at SS (top-6b 174.3 ps), SRAM pins inside the
       register range, partitions 18 to 38 ps early at SS; 4,405 hold
       buffers (top-6b 6,898). On top-8's (clean make signoff, 10
       threads): spread 112.3 ps, SRAM pins inside the range, partitions
       29 to 57 ps early, 4,428 hold buffers (runs/top-8.rst). On
       top-9's: spread 112.5 ps, SRAM pins inside the range, partitions 29
       to 57 ps early, 5,328 hold buffers (runs/top-9.rst); top-10's
       (clean make signoff) the same (runs/top-10.rst). Trial top-11f at
       global route: spread 65.1 ps, 1,355 hold buffers (runs/top-11.rst).
       Release-1.1 (clean make signoff): spread 60.3 ps, mean 403.5 ps
       against 400 ps, SRAM pins inside the range, taps +1.0 to +6.1 ps,
       1,531 hold buffers (runs/release-1.1.rst)
   * - R-4
     - cfg_clk's delay chain stood in for causes that shift mode times
       without need.
     - medium
     - Every cfg_clk and clk path of shift mode listed with its cause in
       runs/shift-clock-paths.rst. Scan flops' D checks are disabled in
       shift mode (no D input is captured while scan_en is high), and a
       second lockup latch on cfg_clk ends the last chain. The chain is
       gone.
     - runs/shift-clock-paths.rst (top-5d database); top-6b's sign-off
       meets shift setup and hold, and its scan shift passes 84 chains
       through the new latch
   * - R-5
     - The merger's output gate was delayed by nine buffers to meet its
       enable, which made list_data 179 ps late against the other ports.
     - medium
     - Gate skew is no longer used; every gate is placed with its
       registers and balanced by the tree. The output gate's subtree still
       came out early (top-8's list_data registers 46.5 ps before the
       registers' mean), so from top-9 the ECO rounds put a clock buffer
       ahead of each leaf whose port registers arrive more than 40 ps
       early (flow/plb_top/eco.tcl).
     - top-7 sign-off: port skew 26.5 ps at SS (top-6b 79.3 ps, top-5d
       179.2 ps), under 46.9 ps; clocks passes. Top-8 sign-off: 46.5 ps,
       passes with 0.4 ps to spare (runs/top-8.rst). Top-9 sign-off, with
       16 leaf buffers: 22.8 ps (runs/top-9.rst); top-10 the same
       (runs/top-10.rst)
   * - R-6
     - Detailed routing started from 24,714 markers and stopped after three
       bounded iterations.
     - high
     - The route stage starts only from a global route with no
       overflowing edge (route_after_clean_grt), routes to the router's
       end, and the top has an ECO stage of its own (flow/plb_top/eco.tcl).
       Its rounds route every wire again, since rerouting only the changed
       nets broke untouched ones (top-6b). From top-9 the top's rounds
       repair slew with a 25% margin and setup after every design repair,
       and keep the routed database from before extraction when they stop
       at a clean reading; for release 1.1 the rounds of both levels keep
       it (flow/eco_rounds.tcl), and they stop only at +5 ps of setup.
     - top-6a and top-6b global routes: no overflow, M3 at 36% and 35%;
       top-6b's detailed route and both ECO rounds ended with no marker;
       top-9, top-10 and release-1.1 sign-off: routing, drc and lvs pass
       (runs/top-9.rst, runs/top-10.rst, runs/release-1.1.rst)
   * - R-7
     - The top read 2.60% and 2.53% at u_cell1.u_ram against 2.5%.
     - medium
     - The cell-table register files get M5 straps at 1.08 um and M6 at
       2.7 um of their own (top-6b). That did not cure it: half of the drop
       lay in the M8 and M9 straps, at the extraction rules' 0.4 ohm a
       square, so top-7 sets them at a 12.5 um pitch in place of 25 um.
     - top-7 sign-off: ir 1.48% VDD and 1.39% VSS (top-6b 3.42% and 3.26%);
       make targets 1.86% and 1.57% with the partition. Top-8's clean make
       signoff, top-9's and top-10's read the same figures
       (runs/top-8.rst, runs/top-9.rst, runs/top-10.rst)
   * - R-8
     - The clock and ECO steps lived only in common files.
     - low
     - flow/LEVEL/clock.tcl and flow/LEVEL/eco.tcl hold each level's own
       steps; the partition's are its earlier steps unchanged.
     - the partition's stages restamped unchanged; the top's stages
   * - R-9
     - The sorted store's walk index missed setup by 50.3 ps in top-5d.
     - medium
     - No RTL change: the placed top still missed it (-133.9 ps), but the
       tree's and the global route's repair met it, and top-6b's sign-off
       meets setup in every mode (+0.8 ps), so the freeze holds. A
       registered-grant version of the store, with the same cycles at the
       ports, was prepared and checked against the bench and is not used.
     - top-6b sign-off slack
   * - F-1
     - Registers that feed all four partitions cannot stand within 40 um
       of both columns.
     - high
     - One copy of the start pulse and the list radius for each
       partition, an RTL change recorded as the one exception to the
       RTL freeze in the specification (RTL freeze). The copies stand in
       the port band beside their partitions: all 1,372 partition-facing
       registers within 40 um on trial top-11a's placement (84 at 90 to
       93 um on top-7's and top-10's). The locked bench, coverage and
       mutants pass on the changed RTL.
     - make plb_top-check (passes on top-11a's placement and in
       release-1.1's make signoff)
   * - F-2
     - The sort channels beside the cell tables may be over 60% full.
     - high
     - Measured, not changed: the sort units spread into the store region
       (68.7% of their cells inside their own) and the scatter loop met
       setup after the tree's repair in top-6b.
     - top-6b placement and clock-tree logs
   * - F-4
     - The crossbar band was sized by area, not by wire count.
     - high
     - The global route is the measure: no overflow, M4 at 20% and M6 at
       13% over the die.
     - top-6a global route
   * - F-5
     - The merger's 48 FIFO entries repeat the partitions' list buffers.
     - medium
     - Kept: a change of the merger is a change of function after freeze.
       The size is corrected in the specification.
     - specification, Floorplan and budgets
   * - F-6
     - The die grew to 324.1 x 253.3 um.
     - medium
     - Written with its derivation in the specification.
     - floorplan check (die against partitions, spine and channels)
   * - F-7
     - Dense straps over every SRAM take the crossbar's tracks.
     - medium
     - Dense straps over the two cell-table register files only.
     - top-6b power grid
   * - F-9
     - The window-load legs cross the spine in one cycle each.
     - medium
     - No repeater stage was added; the bench round trip stays 5 cycles
       against 8.
     - FIGURE window_load_cycles; sign-off slack
   * - C-1
     - The north trunks may be later than their target with no buffer to
       take out.
     - high
     - Shown: top-6b's north trunks arrive 30 ps after the target with
       three buffers. On extracted wires the trunks are faster than the
       tree stage's estimate (top-10's arrived 29 to 57 ps early), and the
       ECO rounds now tune each tap there, adding buffers while it is
       early and choosing the last buffer's cell, which also speeds a late
       tap by a few picoseconds: trial top-11a's four taps ended within
       2.2 ps of their target after two rounds.
     - top-6b clock-tree log; runs/top-11.rst; release-1.1's taps +1.0 to
       +6.1 ps at SS (runs/release-1.1.rst)
   * - C-2
     - The tap is tuned at SS only, so the partitions run early at FF.
     - high
     - Open; the final database's latency report gives both corners.
     - scripts/clock_latency.tcl at SS and FF
   * - C-3
     - Without common-path pessimism removal, OCV costs every path.
     - high
     - The timer removes reconvergence pessimism by default
       (sta::crpr_enabled reads 1 in the flow's OpenROAD); the sign-off
       command's setting was not read.
     - the flow's timer setting
   * - C-4
     - SRAM clocks inherited from leaves need hold cells on every input.
     - high
     - Each SRAM now has its own buffer on a leaf's input net. Hold
       repair is still large: 5,928 hold buffers at the tree, 6,510 after
       global route and 6,898 in the final database, against 7,954 in
       top-5d's and the specification's 3,000. Open.
     - HB cells counted in each stage's database of top-6b
   * - C-10
     - In capture, cfg_clk ahead of clk makes the crossing flops race.
     - medium
     - Open: no sign-off mode times capture; ATPG must mask capture on
       the register port's crossing flops. Listed in the integration
       notes.
     - none
