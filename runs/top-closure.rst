Top closure: spine floorplan and clock structure (top-6)
=======================================================

Top-5d's layout and records showed causes that repair could not reach:
SRAMs standing 4 um in front of the partitions' pin edges, a merger and a
crossbar in bands smaller than their logic, a clock tree that was not
designed (register clocks 255 to 620 ps, 4,662 hold buffers, clock gates on
the macro tree, a 20-buffer chain to balance cfg_clk), and a detailed route
started with 24,714 markers. Top-6 changes the floorplan and the clock
structure at their cause and judges them at placement and global route.
All runs use 10 threads on the frozen RTL (commit 13516e1) and the routed
partition route-3.

Floorplan
---------

The spine is now derived from a bank row (four banks, two 20 um channels
between facing pin edges, halos: 114.9 um) and a 12 um port band along each
partition column, 138.9 um in all; the die grows from 295.5 x 253.3 um to
324.1 x 253.3 um. No SRAM stands in a port band. The top's register at each
partition pin is placed beside it at the pin stage and held through global
placement. The staging macros face each other across the sort logic, with
the cell table's two register files stacked in the middle of that channel,
and the height above the staging row goes to the crossbar (20.7 um) and the
merger (48.3 um) in proportion to their cells.

Each unit's region is sized from its cells at the floorplan. The first two
placements applied the regions as placement groups and failed::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...
    [ERROR DPL-0017] cannot place instance u_store.g_part\[0\].queue_wptr\[0\]_reg.

Global placement gave each region a bin grid whose fixed area counted the
whole core (a sort region utilization of -36%), and with the groups applied
only from legalization on, partition 0's store registers, which stand at its
pins south of the store region, had nowhere to go. The regions are now
measured after global placement, not enforced:

.. list-table:: Cells inside their unit's region after global placement (top-6b)
   :header-rows: 1

   * - unit
     - cells
     - inside
   * - merger
     - 10,988
     - 91.0%
   * - sorted store
     - 7,632
     - 93.1%
   * - sort units
     - 10,452
     - 68.7%

The sort units' cells outside their region sit in the store region, next
to the banks that the scatter writes.

The floorplan check (``make plb_top-check``) passes on the spine width,
the channels, the port bands and the die, and fails on one item: 84 of the
1,372 partition-facing registers stand 90 to 93 um from one partition. They
are registers that feed all four partitions (the list radius squared and
other pass settings), so one copy cannot be within 40 um of both columns.

Power grid
----------

The cell-table register files (8.36 um wide) were crossed by two core M5
straps, and top-5d's worst drop was at u_cell1's node. They now get M5
straps at 1.08 um and M6 straps at 2.7 um of their own (8 M5 and 13 M6
straps over u_cell1, against 2 and 6). A trial that gave every SRAM such
straps was dropped, since over the banks they take M5 and M6 tracks that
the crossbar needs.

Clock structure
---------------

``flow/plb_top/clock.tcl`` moves each clock gate to the middle of its
registers, detaches the SRAM and partition clock pins, builds the register
tree with balanced levels, gives each SRAM a buffer of its own beside its
nearest free leaf, and feeds each partition's clk pin from a trunk of its
own tuned to lead the top's mean register latency by the partition's
insertion delay (186.9 ps at SS). The 20-buffer cfg_clk chain is gone (see
the shift-mode record, ``runs/shift-clock-paths.rst``), and so is the gate
skew of top-5d, which made list_data late.

.. list-table:: Clock latency at SS, placement estimate, before repair
   :header-rows: 1

   * - group
     - top-6a
     - top-6b
   * - registers (min / mean / max)
     - 395.5 / 451.0 / 565.0 ps
     - 355.1 / 435.6 / 518.4 ps
   * - gated registers
     - 406.9 / 441.1 / 495.6 ps
     - 407.0 / 445.8 / 503.4 ps
   * - clock gates
     - 251.9 / 340.0 / 401.7 ps
     - 247.3 / 346.1 / 412.4 ps
   * - SRAM clock pins
     - 419.1 / 447.5 / 562.5 ps (10 pins)
     - 376.7 / 424.2 / 521.9 ps (14 pins)
   * - partition pins against their target
     - 269.8 to 287.3 ps against 259.2 ps
     - 228.0 to 277.5 ps against 246.3 ps

In top-6a the leaves that carried an SRAM pin were among the latest
registers, and the north trunks, with a buffer every 70 um, arrived 27 ps
after their target with no delay buffer; the south ones took three BUFx4
and ended 10 ps late. Top-6b gives each SRAM its own buffer (the register
maximum fell from 565.0 to 518.4 ps), spaces the trunk buffers 100 um
apart, and adds delay buffers only while the arrival is short by more than
half a step. The north trunks still arrive 30 ps late with three buffers,
which is the floor of a trunk of that length (the review's C-1), and the
south ones 17 ps early, since one BUFx2 step is 39 ps. Neither the 10 ps
tap target nor the 120 ps register spread (163.3 ps) of the specification
is met. The top-6a report counted 10 SRAM pins because the register files'
clock pins are wclk and rclk; top-6b counts all 14.

The tree's hold repair took 5,560 endpoints from -118.1 ps to -10.7 ps (one
SRAM address pin left) with 5,928 hold buffers; its summary line reports
only the last pass's 57. Top-5d's tree had taken 4,662. The spread of the
register latencies, not the SRAM clocks, drives it.
Global route (top-6a)
---------------------

The first global route had no overflow at any layer:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 24.5%
   * - M3
     - 36.3%
   * - M4
     - 20.4%
   * - M5
     - 22.1%
   * - M6
     - 12.8%
   * - M7
     - 2.5%

Setup repair on the global route ended at +7.5 ps (one gate enable left
at its margin), but hold repair left -68.9 ps, and the incremental route
after the repairs stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (291, 149) usage=65535 limit=3400

A usage of 65535 is an edge count gone below zero. The clock tree's nets
carried the builder's double-spacing rule; top-6b builds the tree without
it.

Top-6b
------

.. list-table:: Slack by stage at SS (setup) and FF (hold, from the tree on)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - other
   * - placement (ideal clocks)
     - -114.2 ps
     - -3,555 ps
     - +11.9 ps
     - unit regions 91.0%, 93.1%, 68.7% inside
   * - clock tree, after repair
     - -20.5 ps
     - -20.5 ps
     - -10.0 ps
     - 5,928 hold buffers in the database
   * - global route, after repair
     - -5.1 ps
     - -9.0 ps
     - -4.3 ps
     - no overflow; 6,510 hold buffers
   * - detailed route
     - 
     - 
     - 
     - 0 markers after 5 iterations (13,010, 2,751, 2,203, 104, 13, 0)

The global route had no overflow on any layer (M3 at 34.5%, the busiest),
so the detailed router started. It ended with no marker in 25 minutes at
12 threads, against top-5d's 5,541 after three bounded iterations.

The first ECO kept the wires of the nets it had not touched. On the
extracted route it read setup -14.8 ps, hold -17.6 ps and 108 slew and
load violations, repaired them (43 buffers for slew, 133 hold buffers) and
routed 1,024 nets again, but the router found 2,020,889 violations in its
first iteration and crashed::

    Error: checkConnectivity break, net cfg_addr[14]
    Segmentation fault

The partition's ECO had failed the same way, so the top now uses its
rounds, which route every wire again (flow/eco_rounds.tcl).

The rounds then ran. Round 1 read setup -7.4 ps, hold -17.6 ps and 108 slew
and load violations on the extracted route, repaired them and routed every
wire again to no marker; round 2 read -10.0 ps, -21.5 ps and 79, and did the
same. A first pass of the rounds was lost to the flow's own check on the
timer's warnings: nets that the clock stage had named like their buffers
(the SRAM clock and trunk nets) made the timer read their SPEF nodes as pins
of those buffers::

    [WARNING STA-1652] build/plb_top/5_3_eco_round1.spef line 188713, pin sram_clock_13:12 not found.

The ECO now renames such nets apart from the instances before it extracts
(18 nets).

Sign-off of top-6b
------------------

``signoff run signoff/plb_top.toml -j 8 --record`` on the final database
(commit 6f14831 with the net renaming of the next commit), about 31 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - top-5d
     - top-6b
   * - slack, every mode
     - setup -50.3 ps, hold -42.4 ps func and -133.2 ps shift
     - setup +0.8 ps, hold +2.8 ps: passes
   * - routing, drc, lvs
     - 4,870 markers, 739 shorts, LVS not traced
     - pass
   * - clocks: port skew at SS / clock slew at TT
     - 179.2 ps / 580 ps on 1,376 pins
     - 79.3 ps / 91 ps on 38 pins (limits 46.9 ps and 60 ps)
   * - electrical: slew pins at SS
     - 204, worst 0.64 ns
     - 78, worst 0.43 ns (limit 0.32 ns)
   * - ir: VDD / VSS
     - 2.60% / 2.53%
     - 3.42% at u_cell1.u_ram / 3.26% at u_cell0.u_ram (limit 2.5%)
   * - power, workload at TT, partitions counted
     - 214.7 mW
     - 214.0 mW (the first run, which could not read the partition's
       run, counted the top alone: 98.7 mW)
   * - gatesim, equiv, crossings, mutants, bench, coverage
     - pass
     - pass
   * - hold buffers in the database
     - 7,954
     - 6,898

The run failed levels only because the partition's own sign-off was running
beside it and had not yet judged the partition's GDS; the partition's run
ended in SIGNOFF PASS (28 checks, with this session's bench and limits).
The rows of routing, drc, lvs and slack left signoff/pending. A second full
run (``--out`` of its own, about 25 minutes) passed 26 checks, levels among
them, and read ir, clocks and electrical as open. It failed record only
because the first run had recorded the top's power without its partitions;
a run of levels, power and record with ``--record`` wrote 214.0 mW.

What is left, and its cause as far as it was read:

- Port skew: the 411 port registers hang on a register tree whose
  latencies spread over 174 ps at SS (325 to 499 ps); nothing balances a
  port group. The specification's 120 ps spread is missed too.
- Clock slew and slew: the worst pins are clock leaf inputs. Their nets
  also feed the SRAMs' own clock buffers, placed beside the leaf buffer but
  35 to 53 um from the staging and cell-table SRAMs.
- IR drop: worse than top-5d although the register files have dense straps;
  not analysed yet.
- Partition taps: on the final database the partitions' clk pins arrive
  186.3 to 206.3 ps at SS against a target of 224.4 ps (the registers' mean
  411.3 ps less 186.9 ps), and 100.6 to 126.3 ps at FF against 144.3 ps, so
  the partitions run about 30 ps early at both corners (scripts/clock_latency.tcl).

Own checks on top-6b
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make flat-timing (both netlists, each partition's SPEF)
     - pass: setup +0.8 ps func and mbist, +1,143.6 ps shift at SS; hold
       +2.8 ps func and mbist, +5.4 ps shift at FF
   * - make scan-sim-plb_top, scan-sim-plb_sweep
     - 84 of 84 and 14 of 14 chains shift
   * - make xcheck-plb_top, xcheck-plb_sweep
     - no unknown among 5 and 9 control outputs after reset
   * - make targets
     - every target passes but the drop of partition plus top: 0.384% +
       3.42% = 3.81% VDD and 0.179% + 3.26% = 3.43% VSS against 3%
   * - scripts/clock_latency.tcl, SS and FF
     - register latency 325.0 / 411.3 / 499.3 ps at SS and 201.9 / 258.3 /
       354.9 ps at FF; partition clk pins 186.3 to 206.3 ps at SS and 100.6
       to 126.3 ps at FF; 6,898 hold buffers
   * - make plb_top-check
     - fails on 84 of 1,372 partition-facing registers, 90 to 93 um away

The scan shift simulation first failed to compile: a change of the bench's
SRAM fault package (fault names matched once per change of the list) used an
associative array of queues, which Icarus does not take. That change was
taken back; the bench's output is the same either way.

Top-7: the grid's top layers and the register tree
--------------------------------------------------

Top-6b's sign-off left ir, clocks and electrical open. Each was read back to
its cause on top-6b's databases before top-7 changed anything.

IR drop. Signoff's drop map of top-6b (ir/VDD.voltage.csv) has its worst
nodes at the two cell-table register files, 3.4%, with the rest of the
spine at 0.5 to 1.6%. A trial outside the flow (not kept in the
repository) rebuilt the top's grid on top-6b's placement and solved it with
sign-off's per-instance power, bump points and sheet resistances
(0.4 ohm a square on M7 to M9). It read 3.34% with the flow's grid, 1.47%
VDD and 1.39% VSS with the M8 and M9 straps at a 12.5 um pitch in place of
25 um, and 0.91% at 6.25 um. With the extraction rules' M8 and M9 values
that the flow gives the timer (8.4e-3 and 8.9e-3) the same grid read 1.60%,
which is how the top-layer share was found: at sign-off's values, about
half of the drop lies in M8 and M9. The top routes no signal above M7, so
top-7 takes the 12.5 um pitch, and the bump points follow the straps
(``make bumps``: 54 bumps and 864 feed points a rail, against 432).

Clock tree. On top-6b's clock-tree database the register tree's level-5
buffers stood 100 to 135 um from their leaves (clkbuf_5_15_0 at x = 104.5
um drove 17 leaves at x = 219.6 um), so the leaves' input nets slewed
0.38 ns at TT and the free registers' latencies spread over 163 ps. The
builder's obstruction-aware mode, the default of this version, had moved
the branch points off the SRAMs to the bank rows' edges. Three trials of
the tree step on top-6b's placement (clock tree only, no repair, SS,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - free registers
     - gated registers
     - SRAM pins
     - register clock pins over 60 ps (SS)
   * - top-6b (obstruction-aware, -balance_levels, which this version
       ignores)
     - 355.1 to 518.4 ps (163.3 ps)
     - 407.0 to 503.4 ps
     - 145.2 ps spread
     - 222
   * - -repair_clock_nets
     - 358.3 to 486.9 ps (128.6 ps)
     - 386.2 to 482.6 ps
     - 100.6 ps spread
     - not measured
   * - -no_obstruction_aware
     - 396.6 to 442.4 ps (45.8 ps)
     - 378.4 to 481.6 ps
     - 25.7 ps spread
     - 1
   * - both (top-7)
     - 367.3 to 413.1 ps (45.8 ps)
     - 356.1 to 459.3 ps
     - 25.7 ps spread
     - 1, at 65.2 ps

The registers that a port reaches through buffers alone (258 of them)
spread over 81.3 ps with top-6b's tree and 20.8 ps with top-7's. The gated
registers still spread over 103 ps, since the gates' own arrivals spread
over 110 ps.

Slew. 28 of top-6b's 78 slew pins at SS were the scan outputs' gates on
test_mode, one buffer driving 36 gates over 147 x 138 um. The functional
constraints hold test_mode by case analysis, so no repair had seen the net.
The top's clock step and its ECO now repair it with the port free (timing
repair keeps it held). The other 46 were clock leaf and SRAM buffer inputs
on the level-5 nets above.

Top-7 ran from the power grid on, at 5 threads beside the release run, on
top-6b's placement inputs. Placement came out as top-6b's (setup -114.2
ps, the unit regions 93.1%, 91.0% and 68.7% inside), since M8 and M9 carry
no signal.

.. list-table:: Top-7 by stage, setup at SS and hold at FF
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - clock tree, after repair
     - +10.8 ps
     - +8.0 ps
     - 3,755 hold buffers (top-6b 5,928)
   * - global route, after repair
     - +11.8 ps
     - +9.8 ps
     - no overflow, M3 at 34.0%; 377 hold buffers more
   * - detailed route
     -
     -
     - 0 markers
   * - ECO round 1, extracted
     - -3.7 ps
     - -17.2 ps
     - 34 slew and load violations (top-6b 108), none on a clock net;
       rerouted to 0 markers
   * - ECO round 2, extracted
     - +5.7 ps
     - -1.6 ps
     - 2 slew and load violations; rerouted to 0 markers

From the power grid to GDS took two hours at 5 threads.

Sign-off of top-7
-----------------

``signoff run signoff/plb_top.toml -j 5 --record`` on top-7's final
database (commit b0b6ab4), about 41 minutes beside the release run:

.. list-table::
   :header-rows: 1

   * - check
     - top-6b
     - top-7
   * - slack, every mode
     - setup +0.8 ps, hold +2.8 ps
     - setup +0.5 ps (func and mbist, SS), hold +9.3 ps (FF): passes
   * - routing, drc, lvs
     - pass
     - pass
   * - ir: VDD / VSS
     - 3.42% / 3.26%
     - 1.48% at u_cell1.u_ram / 1.39% at u_cell0.u_ram: passes (limit
       2.5%)
   * - clocks: port skew at SS / clock slew at TT
     - 79.3 ps / 91 ps on 38 pins
     - 26.5 ps, 0 of 411 port registers over / 42.7 ps, 0 of 8,260 pins
       over: passes
   * - electrical: slew pins at SS
     - 78, worst 0.43 ns
     - 2: _49402_/Y 0.3241 ns and place5738/Y 0.3223 ns (limit 0.32 ns);
       none at TT or FF
   * - power, workload at TT, partitions counted
     - 214.0 mW
     - 212.6 mW
   * - gatesim, equiv, crossings, mutants, bench, coverage, levels, goals
     - pass
     - pass
   * - cells placed / cell area
     - 44,866 / 6,846 um2
     - 42,361 / 6,592 um2

The run read SIGNOFF FAIL only because the rows plb_top:ir and
plb_top:clocks still stood in signoff/pending with nothing failing under
them. With those rows removed, ``signoff run --only ir,clocks,electrical``
(an ``--out`` of its own) passed ir and clocks and read electrical as open
on its row.

Own checks on top-7
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make flat-timing (both netlists, each partition's SPEF)
     - pass: setup +3.6 ps func and mbist, +1,140.5 ps shift at SS; hold
       +7.8 ps in each mode at FF
   * - make scan-sim-plb_top
     - 84 of 84 chains shift
   * - make xcheck-plb_top
     - no unknown among 5 control outputs after reset
   * - make targets
     - every target passes: the drop of partition plus top is 0.384% +
       1.48% = 1.86% VDD and 0.179% + 1.39% = 1.57% VSS
   * - make test-targets
     - pass, the channel case included
   * - scripts/clock_latency.tcl, SS and FF
     - register latency 343.6 / 402.3 / 460.6 ps at SS (spread 117.0 ps)
       and 214.0 / 244.9 / 283.5 ps at FF; SRAM pins 381.7 to 405.3 ps at
       SS; partition clk pins 177.7 to 197.7 ps at SS against 215.4 ps and
       100.1 to 125.8 ps at FF against 130.9 ps; 4,405 hold buffers

The partition's route-3 and its sign-off are unchanged, so make
scan-sim-plb_sweep and xcheck-plb_sweep were not run again on top-7;
release 1.0's run of them passed on the same partition.

What is left:

- Slew: two signal pins at SS, 2 and 4 ps over. The second ECO round
  repaired the two it read and routed every wire again, and the new wires
  left these.
- Partition taps: 18 to 38 ps early at SS, 5 to 31 ps at FF. The trunk
  step tunes each tap on placement parasitics, and the extracted trunks are
  faster: at the tree step the north taps read 251 ps against 214 ps.
- Hold buffers: 4,405 against 3,000 (top-6b 6,898). The gated registers
  spread over 117 ps because the gates' own arrivals spread over 116 ps.
- The 84 broadcast registers of the floorplan check (F-1).

Top-7b: a third ECO round
-------------------------

Top-7b repeated top-7's ECO with three rounds in place of two (10 threads,
from top-7's routed database; the flow with ``eco_rounds 3`` was not
landed). Rounds 1 and 2 read as top-7's. Round 3 read setup +4.1 ps, hold
+9.3 ps and the same 2 slew pins, repaired 10 nets and routed every wire
again to no marker. Its full sign-off (``-j 12``, 18 minutes, with the
electrical row taken out of signoff/pending for the run) passed 28 checks
(setup +3.2 ps, hold +8.3 ps, ir, clocks, drc, lvs, mutants among them) and
failed electrical on the same two pins: place5738/Y 0.3257 ns and _49402_/Y
0.3227 ns at SS.

Both are broadcast nets from the spine's middle to partition pins:
place5738 (BUFx2) drives ``ctl_radius_sq[5]`` of u_sweep0 and u_sweep1 over
91 x 130 um, and _49402_ (INVx4) drives ``sweep_start`` of all four
partitions over 147 x 130 um. A round reads them on the extracted wires and
repairs them, but the repaired nets' new wires are timed on wire-load
models (EST-0027) until the next extraction, and the reroute leaves them
over again. They belong to the registers that feed all four partitions
(the review's F-1). Buffering these nets toward each partition column
before routing, or one copy of each register per partition, are the next
attempts.

Top-8: the ECO's source of parasitics
-------------------------------------

The rounds of top-7 and top-7b read the extracted wires, but named no
source of parasitics for what the repair changes. Every repair in their
logs printed ``EST-0027 no estimated parasitics. Using wire load models``:
a net the repair had buffered or resized was timed without its wire until
the next extraction, so the slew margin of 10% acted on an unloaded net.
A probe on top-7's final database (SS, one corner) timed the two open nets
both ways:

.. list-table::
   :header-rows: 1

   * - driver, net
     - extracted wire / slew
     - placement estimate wire / slew
   * - _49402_/Y (INVx4), sweep_start to four partitions
     - 75.2 fF / 324.1 ps
     - 70.4 fF / 305.0 ps
   * - place5738/Y (BUFx2), net5737 to two partitions
     - 46.3 fF / 322.3 ps
     - 38.3 fF / 265.4 ps

Three trials on top-7's routed database, with the partition of top-7:

- The global route as the source (``est::set_parasitics_src
  detailed_routing``): the repair stopped on its first net, on both levels
  (RSZ-0074, a global route that reaches one of a net's two pins).
- The placement estimate as the source (``est::set_parasitics_src
  placement``), 8 threads: no EST-0027. Round 1 read as top-7's and put in
  35 buffers on 30 nets and 20 hold buffers, where top-7's put in 250 hold
  buffers on wire-load models; round 2 read setup +4.90 ps, hold -1.52 ps
  and two slew pins (place5746/Y 348.7 ps, _49402_/Y 345.0 ps), put in 5
  buffers on 9 nets and 16 hold buffers, and routed to no marker.
- The same with ``-max_wire_length 100`` on the top's design repair, 4
  threads: round 1 found 790 long wires and put in 955 buffers, and its
  route began with 13,527 markers. It was stopped once the trial above had
  passed, so it gave no figure.

On the second trial's final database, ``signoff run --only
electrical,slack,clocks`` (6 cores, an ``--out`` of its own, with the
electrical row out of signoff/pending) passed all three: electrical 19 of
19 items, slack 63 of 63 (setup +1.5 ps, hold +1.7 ps), clocks 24 of 24.
The flow's own final report read setup +4.31 ps and hold +1.67 ps. Hold
slack is 7.6 ps below top-7's, since 230 fewer hold buffers went in.

The change is in the common rounds, so the partition's ECO changes too.
Its trial from route-3's routed database (4 threads) read round 1 as
before (46 violations, 53 buffers on 31 nets, 55 hold buffers against 57)
and round 2 at setup +1.16 ps, hold +2.21 ps and 3 slew and load
violations, where route-3 read +8.27 ps, +8.77 ps and 7. Both rounds
routed to no marker. ``signoff run --only electrical,slack,clocks`` on its
final database (4 cores) passed all three: electrical 19 of 19, slack 54 of
54 (setup +2.6 ps, hold +1.8 ps, against route-3's +6.5 ps and +9.7 ps),
clocks 15 of 15. Its worst hold path is a register into the list SRAM's
write data (``u_lenc.word[17]_reg`` to ``u_list.u_ram/wd_in[17]``, the SRAM's
50 ps hold time). Round 2's hold repair ended at +10.0 ps on its estimate,
and the reroute of every wire took 8 ps of it.

Flat timing of the two trials together (``make -f mk/checks.mk
flat-timing-{func,shift,mbist}-FF flat-timing-func-SS`` with
``CHECKS_RUNS`` on the two ``--out`` folders) passed: hold +1.7 ps in each
mode at FF, setup +2.6 ps in func at SS. The top trial was built on the
partition of top-7, not on this trial's, so this is an estimate of the
release run's flat timing, not a result of it.

The change was landed as commit 7e1a4c2, and ``make signoff`` from a clean
checkout of that commit is the run that counts (runs/top-8.rst).

Top-8t: partition taps retuned on the extracted wires (trial)
-------------------------------------------------------------

The partition taps arrive early at the final database because the tree
step tunes them on placement parasitics. Top-8t tried to tune them again
at the start of the ECO, on the routed database's extraction, and then let
the rounds route the new nets (4 threads, from top-7's routed database,
with commit 7e1a4c2's rounds; not landed). The target was the tree step's:
the registers' mean latency at SS (400.3 ps extracted) less the partition
view's insertion delay (186.9 ps), 213.4 ps.

- A delay buffer (BUFx2) at the partition pin itself moved u_sweep1's
  arrival by 47 ps: the weak buffer slowed the pin's slew.
- Ahead of the trunk's last buffer, the arrival read at the pin also moved
  by 48 ps, because inserting the buffer made the timer estimate the trunk
  segment before it again (wire 9.6 fF extracted, 14.6 fF estimated). The
  trial therefore counted each buffer's own delay (20 to 36 ps) and took a
  buffer out again where it would overshoot.
- Result at the ECO's start: u_sweep0 177.7 to 217.6 ps (2 buffers),
  u_sweep1 187.5 to 223.5 ps (1), u_sweep2 181.7 to 203.1 ps (1), u_sweep3
  197.3 ps (none: one buffer would have put it 20 ps late).

After both rounds and extraction (scripts/clock_latency.tcl), the
partition pins read 196.8 to 214.4 ps at SS against 214.8 ps (401.7 ps less
186.9 ps), 0.4 to 18 ps early, where top-7 read 18 to 38 ps; at FF 112.8 to
126.5 ps. Hold buffers: 4,377. The register spread stayed at 116.0 ps.

``signoff run --only electrical,slack`` on its final database failed both:
the same two slew pins (place5738/Y 0.3277 ns, _49402_/Y 0.3230 ns at SS),
and hold -1.2 ps at FF on a scan path inside the top
(``u_store.flight_held[1]_reg`` to ``u_store.g_part[1].g_entry[0].value[7]_reg/SI``).
Round 2 read the two pins at the start, repaired them on their placement
estimate, and the reroute left them over again, as in top-7b. So the
placement estimate is not enough for these two nets in every draw: top-8
passed them, top-8t did not, from the same routed database. The retune
itself brought the taps within 18 ps, not within 10 ps: one buffer of the
delay cell is 20 to 36 ps, coarser than the tolerance.

Top-8m: a 25% slew margin on the top's rounds (trial)
-----------------------------------------------------

Top-8m repeats top-8's top ECO from top-8's own routed database (the clean
run's ``5_2_route.odb``), with the top's design repair given a slew margin
of 25% in place of 10% (``flow/plb_top/eco.tcl``, not landed), at 4
threads.

.. list-table::
   :header-rows: 1

   * - reading
     - top-8 (margin 10%)
     - top-8m (margin 25%)
   * - round 1: setup, hold, violations read
     - +8.95 ps, -8.70 ps, 64
     - the same database and reading
   * - round 1 repair
     - 27 slew violations; 24 buffers on 25 nets; 22 hold buffers
     - 97 slew violations; 38 cells resized, 103 buffers on 67 nets; 21
       hold buffers
   * - round 2: setup, hold, violations read
     - +3.19 ps, +1.87 ps, 30
     - -5.70 ps, +2.97 ps, 1
   * - round 2 repair
     - 12 slew violations; 4 buffers on 12 nets; 20 hold buffers
     - 30 slew violations under the margin; 3 resized, 18 buffers on 27
       nets; setup repair found no violation on its estimate; 32 hold
       buffers

The wider margin left 1 violation after the first reroute where top-8 left
30, and cost 14 ps of setup at the second round's start, which the setup
repair did not see once the repaired nets were timed on their estimate.

``signoff run --only electrical,slack`` on its final database (12 cores, an
``--out`` of its own, the electrical row out of signoff/pending for the
run): electrical passed, 19 of 19 items, with no slew pin at any corner.
Slack failed: setup -52.9 ps at SS in func and mbist on 7 endpoints
(``u_sort.u_celltab.queue_used[3][0]_reg`` to
``u_sort.u_celltab.serve_row[3]_reg/D``), and hold -0.6 ps at FF
(``u_store.g_part[3].walk_index[10]_reg`` to a merger FIFO's scan input).
So the margin cures slew at the cost of setup that the round's setup repair
does not see on the estimate. A margin on the last round only, with the
setup repair judged after the reroute, is the next step.

Top-9a: wider margin, raised estimate and setup repair in every round (trial)
-----------------------------------------------------------------------------

Top-9a repeats the top's ECO from top-8's routed database again (5
threads, not landed as such), with the top's rounds changed in
``flow/plb_top/eco.tcl``:

- slew and load margin 25%;
- the placement estimate's wire resistance and capacitance raised by 15%
  for the rounds, so that a repaired net reads no faster than the
  extraction of the long nets that top-7 and top-8 left open;
- ``repair_timing -setup`` with a 10 ps margin after every design repair,
  not only when the round's extraction misses setup;
- hold margin 15 ps in place of 10 ps;
- up to three rounds.

.. list-table::
   :header-rows: 1

   * - round
     - setup, hold, violations read
     - repair
   * - 1
     - +8.95 ps, -8.70 ps, 64 (top-8's database)
     - 97 slew violations under the margin: 39 resized, 120 buffers on 80
       nets; setup repair found none; 98 hold buffers
   * - 2
     - -5.37 ps, +7.79 ps, 0
     - 25 under the margin: 3 resized, 17 buffers on 22 nets; setup: 2
       endpoints, 13 resized (WNS +12.6 ps on the estimate); 32 hold
       buffers
   * - 3
     - -6.73 ps, +9.63 ps, 0
     - 19 under the margin: 1 resized, 12 buffers on 18 nets; setup: 4
       endpoints (``u_sort.u_celltab.serve_row[2]_reg/D`` worst), 5
       resized (WNS +10.6 ps on the estimate); 7 hold cells resized

Each reroute left no slew or load violation, against 30 after top-8's
first. Setup came back 5 to 7 ps short after each reroute, on
u_sort.u_celltab's row service path (``queue_used`` to ``serve_row``),
which passes the 85-load select net that the design repair buffers again
in each round.

``signoff run --only electrical,slack,clocks`` on its final database (5
cores, an ``--out`` of its own, the electrical row out of signoff/pending
for the run): electrical passed (19 of 19 items), slack passed (63 of 63;
setup +1.0 ps at SS, hold +7.6 ps). Clocks failed on port skew at SS in
func and mbist: ``u_merge.list_data[74]_reg/CLK`` at 353.7 ps against the
registers' mean of 400.8 ps, 47.1 ps off against 46.9 ps; 3 of 411 port
registers over (top-8: 46.5 ps, inside by 0.4 ps). The check counts an
arrival as the mean of its early and late values; read so on top-9a's
final database, all 128 list_data registers, behind u_merge's output
clock gate, sat 41 to 47 ps before the mean, in 16 leaves.

Two changes followed into the committed rounds (9af60b5): a clock buffer
ahead of each leaf whose port registers read more than 40 ps early on the
late arrival at SS (which sits about 7% further from its mean than the
check's measure), at the start of each round's repair; and a setup margin
of 20 ps for the rounds' setup repair, since the reroute took 5 to 10 ps
from the paths that round 3 had repaired.

Top-9 ran these rounds in ``make signoff`` and signed the top off; its
record is runs/top-9.rst.
