Top-8: make signoff from a clean checkout
=========================================

Top-8 is commit 7e1a4c2: top-7's flow, with the ECO rounds timing the nets
they repair on their placement estimate in place of wire-load models
(runs/top-closure.rst, section Top-8). Its ``make signoff THREADS=10`` ran
on a fresh clone of that commit, with an empty build folder, from
2026-12-25T09:40:56Z to 13:06:49Z (3 h 26 min, 12,353 s). It rebuilt both
levels from their RTL to GDS, ECOs included, ran ``signoff run`` on the
partition and then on the top, gathered the hand-off views, and ran the
project's own checks on the final databases. Make ended with status 2,
because the top's sign-off failed on electrical. Every own check passed.
The design is **not signed off** at top-8.

The top read SIGNOFF FAIL, not OPEN: the commit had taken the
plb_top:electrical row out of signoff/pending on the evidence of the top-8
trial, which had left no slew pin. The row stands again after this run,
with this run's pins.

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
     - setup +2.6 ps (func and mbist, SS), hold +1.8 ps (FF); drop VDD
       0.385%, VSS 0.179%; power 28.8 mW
   * - plb_top
     - SIGNOFF FAIL: 29 passed; failed electrical; not applicable frozen,
       antenna, rebuilt, faults
     - setup +4.4 ps, hold +1.1 ps; drop VDD 1.48% at u_cell1.u_ram, VSS
       1.39% at u_cell0.u_ram; port skew 46.5 ps at SS (limit 46.9 ps),
       clock slew 41.5 ps at TT (limit 60 ps); power 212.6 mW; cell area
       6,608 um2

The top's electrical check read four pins over 0.32 ns, in each mode:

- SS: ``part_bist_done[2]_reg/SI`` at 0.3237 ns. Its driver is a scan
  flop's QN (``u_store.g_part[2].g_entry[6].value[9]_reg``, SDFHx1) with a
  96 um wire (22.2 fF) down the spine to the BIST status register.
- FF: ``_49130_/A2`` 0.3213 ns, ``_34479_/A2`` 0.3212 ns and ``_34381_/A2``
  0.3206 ns, all loads of net4873: one BUFx24 (place4874) driving 85 pins
  (107.7 fF, 21.3 fF of it wire).

None of them is one of top-7's two pins: top-7 was built at 5 threads and
this run at 10, so placement, tree and routes are another draw. The ECO
rounds read:

.. list-table::
   :header-rows: 1

   * - level, round
     - setup, hold at the round's start
     - slew and load violations read
   * - plb_sweep, 1
     - +12.39 ps, +2.21 ps
     - 46
   * - plb_sweep, 2
     - +1.16 ps, +2.21 ps
     - 3
   * - plb_top, 1
     - +8.95 ps, -8.70 ps
     - 64
   * - plb_top, 2
     - +3.19 ps, +1.87 ps
     - 30

Each round routed to no marker. The partition's rounds read as the
4-thread trial's (runs/top-closure.rst): its ECO repeats across thread
counts here. The top's second round started from 30 violations (top-7's
from 2), repaired them on their placement estimate and routed every wire
again, and the new wires left four pins over by 0.6 to 3.7 ps.

The record check passed (20 of 20 figures within 2% of runs/signoff.csv,
which still holds top-7's figures; this run did not use ``--record``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make handoff
     - PASS for both levels (18 and 12 files with their SHA256SUMS)
   * - make scan-sim-plb_sweep, scan-sim-plb_top
     - 14 of 14 and 84 of 84 chains shift
   * - make xcheck-plb_sweep, xcheck-plb_top
     - no unknown among 9 and 5 control outputs after reset
   * - make targets
     - all pass: partition plus top drop 0.385% + 1.48% = 1.86% VDD and
       0.179% + 1.39% = 1.57% VSS; SLVT share 9.9% and 5.5%; channels 8.05
       um in a column and 2.16 to 2.86 um to the spine; window-load round
       trip 5 cycles
   * - make flat-timing
     - pass: setup +2.6 ps func and mbist, +1,158.4 ps shift at SS; hold
       +1.1 ps in each mode at FF
   * - test-scan-sim, test-xcheck, test-targets, test-flat-timing,
       test-handoff
     - each bad input failed as it must; the good figures passed
   * - scripts/clock_latency.tcl on the top's final database (run after
       make signoff, SS and FF)
     - registers 371.3 / 430.3 / 483.6 ps at SS (spread 112.3 ps) and
       226.1 / 263.3 / 292.5 ps at FF; SRAM pins 417.2 to 454.0 ps at SS;
       partition clk pins 186.5 to 214.4 ps at SS against 243.4 ps (430.3
       ps less the view's 186.9 ps), 29 to 57 ps early; 4,428 hold
       buffers

What is left
------------

- electrical: 4 pins, 0.6 to 3.7 ps over, on other nets than top-7's. The
  attempts so far: ECO rounds (top-6b), the test_mode net and the tree
  (top-7), a third round (top-7b), the placement estimate as the repaired
  nets' source (top-8). The last one removed the wire-load models, but the
  estimate still runs under the extraction on long nets (6% and 18% on the
  two nets probed on top-7), and a 10% margin does not cover that in every
  draw. A wider slew margin on the top's rounds is the next attempt: trial
  top-8m (runs/top-closure.rst), on this run's routed database, passed
  electrical with no slew pin but failed setup by 52.9 ps on 7 endpoints,
  which its rounds' setup repair did not see on the estimate.
- Partition taps: 29 to 57 ps early at SS on this draw (top-7: 18 to 38).
- Hold buffers: 4,428 against 3,000.
- Port skew passes with 0.4 ps to spare (46.5 ps against 46.9 ps); top-7
  read 26.5 ps.
- The 84 broadcast registers of the floorplan check (F-1).
