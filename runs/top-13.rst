Top-13: the partitions' registers meet the top's
================================================

Run top-12r passed every clock target but failed flat timing by 10.4 ps
at SS, on pos_valid's paths into the partition copies of the pass
settings, which the top's own sign-off read at +9.45 ps. The paths lie
inside the top. Only their reference differs: at_mean_arrival picks the
register nearest the mean clock arrival, which in flat timing includes
the partitions' 15,840 registers. Top-13 reads why those registers arrive
late and makes them arrive with the top's.

Reading
-------

All figures at SS, late arrivals, with the sign-off derates, on top-12r's
final databases and their extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - top's registers, mean clock arrival in flat timing
     - 381.4 ps
     - flat probe (runs/top-12.rst)
   * - each partition's registers, mean
     - 409.3, 415.6, 410.9, 412.1 ps
     - same
   * - partition clock pins (taps): arrival and slew
     - 198.9 to 203.1 ps, slew 46.5 to 63.7 ps
     - the top's final database
   * - tap target of top-12r's flow
     - the top's mean less 186.5 ps, the mean of the view's earliest and
       latest clock-tree arcs (170.7 and 202.7 ps)
     - flow/common.tcl at 50899b9
   * - partition's registers past its clk pin, no derate, no slew
     - mean 186.8 ps
     - the partition's final database alone
   * - same with the derates, by slew at the pin
     - 196.2 ps at 0 ps, 202.6 at 20, 208.1 at 40, 212.5 at 60
     - same

The view's clock-tree arcs are written at no slew and without the
derates. The 5% late derate adds 9.4 ps and the taps' 46 to 64 ps of slew
another 12 to 16 ps, so the partitions' registers arrived 209 to 213 ps
after their pins, not 186.5 ps; with the taps 0.9 to 5.0 ps above their
targets, that gives the 25 to 31 ps by which they trailed the top's.

The taps cannot simply come earlier. On the extraction, u_sweep1's trunk
reaches its pin at 202.8 ps with its last buffer at its fastest cell
(BUFx12f_SL): 51.4 ps on the clk port's net (five loads, 20.6 fF, slew
92 ps), then the trunk's root and two buffers with 100 um wires between.
With the registers 212 ps behind that, the top's registers cannot meet
the partitions' before about 415 ps, against the 400 ps target that the
specification had derived from the view's 186.5 ps.

Paths between the levels move with the taps. On top-12r's final
database, top-to-partition setup was +51.7 ps at worst (a scan input in
func), and 241 of the 560 partition-to-top endpoints had less than 30 ps
of hold at FF.

Changes
-------

- The partition's view session also writes a table of its registers' mean
  late arrival against the slew at its clk pin, 0 to 150 ps, with the
  sign-off derates (flow/views.tcl, ``plb_sweep_CORNER.latency``). The
  view itself is unchanged, byte for byte.
- Every tap target is the top's mean register latency less that delay at
  the pin's present slew: the tree stage, the ECO rounds,
  scripts/clock_latency.tcl, scripts/clock_targets.tcl and
  scripts/hold_buffers.tcl.
- When a tap is later than its target by more than 4 ps with its last
  buffer at its fastest cell, an ECO round puts delay buffers at the root
  of the register tree, behind the clk port's repeater and after the
  taps' branch, which bring the registers' mean later by that much; a
  later round that finds every tap early by more than 4 ps sizes the last
  one again (flow/plb_top/eco.tcl, REGISTER TREE DELAY).
- The specification's register latency target becomes 420 ps (from the
  far trunk's 203 ps plus 212 ps), stated with its derivation in
  doc/spec.rst (Top clock structure).
- The tree stage keeps a gated register's clock slew within 50 ps at SS on
  the placement estimate, not 60 ps: top-12r's 60 ps read 55.45 ps at TT
  on its final database, against sign-off's 60 ps.

Trials
------

Each on a copy of top-12r's placement and partition views (the same
content that a fresh run gives), 5 threads, beside the release run.

Probe on top-12r's final database (the ECO's procedures alone, on its
extraction): the taps' targets moved from 198.1 ps to 171.4 to 175.2 ps,
u_sweep1 was 30.9 ps late at its fastest cell, and three root delay
buffers brought the registers' mean from 384.7 to 415.8 ps with every
tap's arrival unchanged. Sizing the last of them stepped the mean to
410.2 and 413.2 ps without new buffers.

Top-13a (commit 6f8c0e4): the root delay buffer went on the taps' own
net, ahead of the clk port's repeater (wire8300). The ECO timed that
changed net on its estimate, and round 1 read the registers' mean 18 ps
earlier (379.4 to 361.5 ps) and every tap 18 to 47 ps earlier than the
extraction: it tuned the taps to a reading that was not there. Stopped in
round 1. Commit bcf98d3 puts the delay behind the repeater.

Top-13b (commit bcf98d3, from top-13a's detailed route): round 1 put one
buffer at the root, aimed at +36.0 ps on its estimate; round 2's
extraction read +41.3 ps (mean 420.7 ps) with the latest tap 5.6 ps
early. Commit 9d27c01 lets a later round size that buffer down. On
top-13b's final database:

.. list-table::
   :header-rows: 1

   * - figure
     - top-12r
     - top-13b
   * - register mean latency at SS (``clock_targets.tcl``)
     - 384.7 ps
     - 419.8 ps
   * - register spread
     - 56.6 ps
     - 58.5 ps (388.9 to 447.4 ps)
   * - SRAM clock pins
     - 371.6 to 407.4 ps
     - 404.5 to 434.7 ps
   * - taps against their targets
     - +0.9 to +5.0 ps (against the top's mean less 186.5 ps)
     - -5.6 to +3.7 ps (against the top's mean less the delay at the
       pin's slew)
   * - hold buffers
     - 1,418
     - 1,539
   * - ECO's last reading, setup and hold
     - +16.7 ps, +0.93 ps (round 3)
     - +11.38 ps, +1.70 ps (the last reroute)
   * - flat timing, func, setup at SS and hold at FF
     - -10.4 ps, +0.9 ps
     - +8.4 ps, +1.7 ps

Top-13b's flat figures come from scripts/flat_timing.tcl run by hand on
the flow's final netlist, with its fillers taken out, and the flow's own
extraction of the top (6_final.spef), with top-12r's sign-off netlist and
extraction of the partition (the same partition). They are not sign-off's
extraction and not ``make flat-timing``.

Run top-13r
-----------

``make THREADS=10 signoff`` in a fresh clone with an empty build folder,
10 threads, 3 h 33 min of wall time in two parts:

- It started at commit 6f8c0e4. While the partition's sign-off ran, the
  clone was moved to bcf98d3, before any stage of the top ran.
- During the top's ECO it was stopped and started again at 9d27c01 in the
  same clone and build folder.
- The three commits differ in the top's ECO script, the Makefile's
  dependencies of the top's tree and ECO stages, and documents. make's
  content stamps found the partition's stages and the top's stages up to
  detailed routing current and did not run them again. It ran the
  partition's sign-off again, the top's ECO and everything after it.
- Every stage's inputs are therefore those of 9d27c01. A single
  uninterrupted ``make signoff`` of 9d27c01 has not been run.

Release 1.2 is commit 61ef0fe, which records this run's figures in
runs/signoff.csv.

Results:

.. list-table::
   :header-rows: 1

   * - figure
     - top-12r
     - top-13r
   * - plb_sweep sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks; the same figures (+8.4 ps, +2.5 ps,
       3,820.7 um2, 28.82 mW)
   * - plb_top sign-off
     - 29 passed, record failed (cell area)
     - 29 passed, record failed (cell area 6,291 against 6,489.3 um2
       recorded for release-1.1)
   * - ``signoff run --record``, own ``--out``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - top setup, hold (sign-off, all modes)
     - +9.45 ps, +0.93 ps
     - +21.97 ps (pos_valid to u_sort.u_pass.part_radius_sq[77]),
       +1.33 ps (a scan input in u_merge)
   * - flat timing, setup at SS, func and mbist
     - -10.4 ps
     - +8.4 ps
   * - flat timing, hold at FF
     - +0.9 ps
     - +1.3 ps
   * - register mean latency and spread at SS
     - 384.7 ps, 56.6 ps
     - 419.6 ps, 54.0 ps (388.7 to 442.7 ps)
   * - SRAM clock pins at SS
     - 371.6 to 407.4 ps
     - 403.9 to 433.4 ps
   * - registers' mean clock arrival in flat timing at SS (flat probe):
       the top's, each partition's
     - 381.4 ps; 409.3, 415.6, 410.9, 412.1 ps
     - 415.9 ps; 420.3, 414.4, 425.7, 418.2 ps
   * - taps against their targets at SS
     - +0.9 to +5.0 ps (old target)
     - -5.1 to +7.8 ps
   * - root delay buffers of the register tree
     - none
     - one, tree_delay_110046, BUFx2_L
   * - hold buffers at the top
     - 1,418
     - 1,529
   * - the top's cells, cell area
     - 39,479, 6,275.1 um2
     - 39,613, 6,291 um2
   * - clock slew, worst at TT (sign-off)
     - 55.45 ps
     - 48.54 ps
   * - port register skew at SS, func, clk
     - 20.9 ps
     - 19.1 ps
   * - static drop, VDD and VSS
     - 1.47%, 1.39%
     - 1.47%, 1.39%
   * - power on the workload at TT
     - 211.72 mW
     - 211.69 mW
   * - the top's own instances, clock network
     - 56.42 mW, 5.32 mW
     - 56.39 mW, 5.32 mW (819 buffers, 329 clock load inverters, 331
       clock gates)

Every own check passed: scan shift through every chain of both levels,
the four-state runs, ``make targets``, ``make flat-timing`` (all six
sessions), the hand-off, both floorplan checks, ``make clock-targets``,
and each check's bad inputs. ``make signoff`` ended with status 2 only
because the top's sign-off failed record.

The ECO's rounds on this run, on their extraction: round 1 read the taps
-22.7, +48.7, -33.1 and +31.3 ps off their targets and put one root
delay buffer at the register tree (379.1 to 409.7 ps on its estimate,
aimed at 414.8 ps); round 2 read setup +25.09 ps and hold -4.66 ps with
u_sweep2 and u_sweep3 early; round 3 read +23.55 ps and -1.32 ps with
u_sweep3 13.4 ps late and tuned it; the last reroute read setup +10.13
ps and hold +1.33 ps, and two cells in a slower threshold voltage took
setup to +15.20 ps. No round found every tap early, so the root buffer
was not sized again.

The flat probe is scripts/flat_timing.tcl with its slack section
replaced by a count of the registers' late clock arrivals by level, run
by hand on the run's sign-off netlists and extraction (func, SS); it is
not committed. Its mean over the top's registers includes cfg_clk's.

Pictures of the final database: runs/plb_top_final_small_top13r.png
(``scripts/clock_image.tcl``, resolution 0.35) and
runs/plb_top_clock_tree_top13r.png (resolution 0.2).
