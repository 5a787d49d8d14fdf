Top-10: one make signoff from a clean checkout
==============================================

Top-10 is one ``make signoff`` of commit 8376444 in a fresh clone of the
repository, with an empty build folder, at ``THREADS=10``, as a single
command. Its flow files are those of 61cde70, which signed both levels
off in top-9's third step (runs/top-9.rst); the commits after 61cde70
change only records.

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - time (UTC, 2026-12-25)
     - result
   * - 8376444
     - ``make THREADS=10 signoff``
     - 19:45:45 to 22:15:18 (2 h 29 min)
     - **plb_sweep SIGNOFF PASS (29 checks), plb_top SIGNOFF PASS (30
       checks)**; every own check passes; make status 0

Repeatability
-------------

Each database and view below has the same SHA-256 as top-9's
(sha256sum on both build folders):

- plb_sweep: 5_2_route.odb, 5_3_eco.odb, 6_final.odb, plb_sweep.lef,
  plb_sweep_SS.lib, plb_sweep_TT.lib, plb_sweep_FF.lib;
- plb_top: 5_1_grt.odb, 5_2_route.odb, 5_3_eco.odb, 6_final.odb.

The two GDS files differ from top-9's only in the dates of their BGNLIB
and BGNSTR records: a record-by-record comparison that left those dates
out found 4,084,062 records (plb_sweep) and 11,776,897 records (plb_top),
each equal to top-9's, in files of the same size. So every figure below is
top-9's, and the layout picture runs/plb_top_final_small_top9.png (drawn from
top-9's final database) shows this database too.

The top's ECO read the same rounds as top-9's step 3: round 1 at setup
+8.95 ps, hold -8.70 ps and 64 slew and load violations, routed to no
marker; round 2 at setup +0.18 ps, hold +7.55 ps and none, where the rounds
stop and the stage keeps round 1's routed database.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures (signoff's figures line)
   * - plb_sweep
     - SIGNOFF PASS: 29 passed; not applicable frozen, antenna, rebuilt,
       levels, faults
     - setup +2.6 ps, hold +1.8 ps; 25,062 cells synthesized; cell area
       3,820.4 um2; power 28.8 mW; die 10,629 um2
   * - plb_top
     - SIGNOFF PASS: 30 passed; not applicable frozen, antenna, rebuilt,
       faults
     - setup +0.18 ps, hold +7.55 ps; 35,518 cells synthesized; cell area
       6,717.2 um2; power 212.66 mW; die 82,070 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make handoff
     - PASS for both levels (18 and 12 files with their SHA256SUMS)
   * - make scan-sim-plb_sweep, scan-sim-plb_top
     - every chain shifts (14 of 14, 84 of 84)
   * - make xcheck-plb_sweep, xcheck-plb_top
     - no unknown control output after reset
   * - make targets
     - 0 failed: drop 0.385% + 1.48% = 1.86% VDD and 0.179% + 1.39% =
       1.57% VSS; SLVT share 9.9% and 5.3%; channels 8.05 um in a column
       and 2.16 to 2.86 um to the spine; scan chains of 282 to 283 and 294
       to 295 flops; window-load round trip 5 cycles
   * - make flat-timing
     - pass: setup +0.2 ps func and mbist, +1,159.0 ps shift at SS; hold
       +1.8 ps in each mode at FF
   * - test-scan-sim, test-xcheck, test-targets, test-flat-timing,
       test-handoff
     - each bad input failed as it must; the good figures passed
   * - scripts/clock_latency.tcl on the top's final database (run after
       make signoff, SS)
     - registers 371.3 / 429.8 / 483.8 ps (spread 112.5 ps); SRAM pins
       413.1 to 449.7 ps; partition clk pins 185.6 to 214.3 ps; 5,328 hold
       buffers; as top-9

Recorded figures
----------------

After make signoff, ``signoff run --record`` ran on the partition and then,
once it had ended, on the top, in the same clone and build folder, each at
``-j 10``, 22:18 to 23:03Z. Both read SIGNOFF PASS (28 and 29 checks;
record not applicable in a recording run), with the
figures of make signoff's runs. runs/signoff.csv is the file that those
two runs wrote, unedited; it replaces the figures of route-3 and top-7.

What is left
------------

As top-9 (signoff/pending, row plb_top-targets): partition taps 29 to 57
ps early at SS against 10 ps, 5,328 hold buffers against 3,000, and the 84
broadcast registers of the floorplan check (F-1). The thin margins stand
as well: the top's setup +0.18 ps and flat setup +0.2 ps, and the
partition's hold +1.8 ps.
