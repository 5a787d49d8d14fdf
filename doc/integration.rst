Tavira-PLB integration notes
============================

The engine chip places eight copies of ``plb_top`` as a hard block, one per
force-pipeline cluster. Each copy holds its four ``plb_sweep`` partitions
and 24 SRAM macros, so the chip sees one cell with clocks, resets, two
streams, a register port, mode pins, 84 scan chains and two supply nets.
Everything below is given for one copy.

Every figure that depends on the layout is in the generated tables
(below, "Figures of the layout"), each marked with the run whose final
databases, views and sign-off runs made it. ``make integration-figures
INTEGRATION_RUN=NAME`` writes them from a build with
scripts/integration_figures.tcl, and doc/integration_figures.rst is that
file as written, not edited by hand. The tables name run top-14r2, the
``make signoff`` of the mended RTL (runs/top-14.rst). Release 1.2's tables,
from run top-13r, are in its commit.

What is signed off: the partition read SIGNOFF PASS in that run. The top
passed every check but record, whose figures had moved from release 1.2's
as the design changed (the table "Sign-off and own checks" gives the
run's verdicts); ``signoff run --record`` on the same databases read
SIGNOFF PASS at both levels and recorded the figures in
runs/signoff.csv. Every own check passed but the top's clock targets,
which miss the register clock latency's mean (438.7 ps at SS against
420 ps) and spread (73.7 ps against 66 ps), so this layout is not signed
off. Flat timing of the top with its partitions passes.

Hand-off files
--------------

``make handoff`` gathers each level in ``build/handoff/LEVEL`` from its final
database, with a manifest (the commit, the database's hash, what each file
is) and ``SHA256SUMS``. It fails when the views, the map or the budgets were
not written from the database that is handed off.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - LEVEL.gds
     - layout; the top's holds the partition's layout merged in
   * - LEVEL.lef
     - abstract with pins and obstructions on every layer that the level uses
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing models, each written in a session of its own corner
   * - LEVEL.v
     - final netlist, without supply pins
   * - LEVEL.spef
     - parasitics of the final layout
   * - LEVEL.func.sdc, LEVEL.shift.sdc, LEVEL.mbist.sdc
     - the constraints that the level was closed and signed off against
   * - bist_scan_map.txt
     - MBIST fail bits with their macros and positions, mode-pin values by
       mode, and every scan chain with its pins, length, clocks, lockup
       latch and flop order
   * - plb_sweep.budgets.MODE_CORNER.txt
     - the top's arrival and required times at each partition pin, in each
       mode at SS and FF, with the partition's own port budget

The kit has one extraction rule set, so one SPEF serves SS, TT and FF. It is
the same extraction that sign-off makes: the flow's SPEF and sign-off's
differ only in their date line (table "Sign-off and own checks").

The SDCs source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` counts every port delay from the clock's mean arrival at
the block's registers. A chip flow without it must set these delays against
the arrivals in the table "Insertion delay from the block's pins".

Outline and pins
----------------

The tables "Outline and pins" and "Pin placement" give the die, the core,
the partitions' positions, the pin layer and every pin's centre.

The south edge faces the particle store and the north edge the force
pipelines. No chip wire may cross the block, since its own grid fills M8
and M9. The block must be placed with its origin on the chip's M5 track
grid, so that its pins stay on tracks. Its views are independent of
orientation. R0 and MY keep the streams on their edges, and MX and R180
exchange them. Mirroring moves the supply straps, so the chip's bumps must
follow the LEF in the orientation placed.

The LEF gives clk and cfg_clk as signal pins. The chip's clock tree must
take them as clocks from the Liberty, which marks both.

Clocks
------

clk runs at 1.0667 GHz (0.9375 ns) in func and mbist and cfg_clk at 200 MHz,
asynchronous to clk. In shift both come from one 100 MHz tester clock.
Inside the block each clock has a tree of its own, and the two trees are not
balanced to each other.

The table "Insertion delay from the block's pins" gives, at each corner,
the mean clock arrival at the block's registers from sign-off's clocks
check, and the earliest and latest clock-tree arcs of each Liberty view.
The mean includes the BUFx4 that the constraints put at each input; the
Liberty arcs start at the pin, because a timing view is written without a
driving cell. "Clock latency by group" gives scripts/clock_latency.tcl's
figures on the final database for each group of clock pins, "Partition
clock taps" each partition's clk pin against its target, and "Clock
figures of sign-off's clocks check" the port register skew and clock slew
that sign-off reads. The port budgets count from sign-off's mean.

The chip's tree must treat each copy's clk pin as a sink whose registers
lie the mean insertion delay behind it, and balance to that the chip
registers that drive or capture the block's clk ports. The eight copies need
no balancing between them except where the chip shares a path among them.
cfg_clk needs no balancing against clk in func and mbist.

In shift the two clocks need not be balanced either. The shift constraints
turn off the scan flops' functional D checks, and chain 27 passes a lockup
latch at each end of its cfg_clk segment. The run record "Shift-mode paths
between clk and cfg_clk" found these two scan links to be the only paths
between the clocks (timed on top-5d's database). The table "Paths between
clk and cfg_clk in shift" gives their slack on the final database, and
"Shift-mode offset of cfg_clk against clk" how far cfg_clk may reach its
pin after or before clk.

Port budgets
------------

These are the specification's port budgets. Delays count from the clock's
mean arrival at the block's registers, each input is driven by a
BUFx4_ASAP7_75t_R and each output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input delay (ns)
     - output delay (ns)
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata; cfg_ack, cfg_rdata
     - func, mbist
     - cfg_clk, 5 ns
     - 0 to 2.25
     - 0 to 2.25
   * - every other port
     - func, mbist
     - clk, 0.9375 ns
     - 0 to 0.42
     - 0 to 0.375
   * - every port
     - shift
     - clk and cfg_clk, 10 ns
     - 0 to 4.0
     - 0 to 4.0

rst_n and cfg_rst_n have no input delay. Each is bounded at one period of its
clock (0.9375 ns and 5 ns) with no hold check, because each asserts
asynchronously and also gates outputs at the port: rst_n the stream outputs,
cfg_rst_n the acknowledge. test_mode,
scan_en and mbist_en are static in every mode.

The partition was closed against input and output delays of 562.5 ps (func
and mbist) and 6.0 ns (shift), minimum 0, counted from its own registers'
mean clock arrival. The budget files give what the top delivers at its
4 x 375 partition pins. The tables "Partition budgets and the clock at the
partitions" and "Worst partition pin" give the partition's mean arrival,
the clock at its pins and the worst pin of each mode.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS).
Its pins are vertical M9 straps over the full core height (table "Supply
straps and bumps").

The block's grid was analysed with bumps on a 25 um checkerboard, each rail
on two grids of 50 um pitch offset by half a pitch, as 16 um pads on the M9
straps, each feeding the two straps of its rail under it
(``signoff/plb_top.bumps.toml`` written by ``scripts/bump_sources.tcl``).
The chip must put its bumps at that pitch or closer over every copy.

The specification allows 3% static drop a rail from the bumps to any cell of
a copy, split as 2.5% in the top and 0.5% in a partition. Any drop above
the bumps, in the chip's grid and the package, is outside the block's share.
The table "Static drop and power" gives the drop of each level and the
power of a copy on the workload at TT.

Resets and mode changes
-----------------------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Each asserts
asynchronously and is released through a two-stage synchronizer of its own
domain, and both clocks must run during a reset (Tavira-PLB specification,
Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - rst_n
     - 4 clk cycles
     - the cell table is cleared for 128 cycles, with pos_ready low and
       STATUS.INIT high; a register access not acknowledged before rst_n
       fell is performed after the release, and cfg_ack rises no earlier
       than the second cfg_clk edge after it
   * - cfg_rst_n
     - 3 cfg_clk cycles (15 ns)
     - the register port is idle with cfg_ack low

test_mode, scan_en and mbist_en may change only while both resets are
asserted. A mode change is:

#. Assert rst_n and cfg_rst_n, with both clocks running.
#. Set the mode pins to the new mode's values.
#. Hold both resets for at least their minimum lengths after the last
   change, with scan_en low unless the new mode is shift, since scan flops
   ignore their synchronous reset while scan_en is high.
#. Release the resets.

.. list-table:: Mode pins, as the constraints set them
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mbist_en
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 0
   * - mbist
     - 0
     - 0
     - 1

Memory BIST
-----------

Five controllers, one in the top for its 12 macros and one in each partition
for its 3, run March C- at clk speed over all 24 macros together.

#. Enter mbist mode as above (mbist_en high, test_mode and scan_en low).
#. Release rst_n. The controllers start once the synchronized reset falls,
   the partitions' one register stage later. cfg_rst_n may be released too,
   since the register port is served during the BIST.
#. Wait for mbist_done. A run takes 2,573 clk cycles on the bench (about
   2.4 us).
#. Read mbist_fail, the OR of the 24 fail bits. The register MBIST_FAIL
   (0x001C) names each failing macro, and STATUS bits 2 and 3 copy
   mbist_done and mbist_fail.
#. mbist_done, mbist_fail and the fail bits hold until the next reset.
   Leave the mode with both resets asserted.

The bench plants a stuck bit in each macro and each 16-bit field, and the
BIST names every one (test=mbist_stuck).

The table "MBIST_FAIL map" gives each fail bit's macro instance, its
macro, position and orientation.

Scan
----

Every flop but the reset synchronizers' is a scan flop. The block has 84
chains on ``scan_in[83:0]`` and ``scan_out[83:0]``, each bit of one chain.
Every scan_out bit is ANDed with test_mode, so the pins stay low in func and
mbist. The table "Scan chains" gives each chain's bits, flops and clock;
chain 27 passes from clk to cfg_clk through the lockup latch
``scan_lockup_27`` (DLLx1) and ends on the lockup latch
``scan_lockup_27_out`` (DLLx1) ahead of the scan_out gate. The counts and
widths are fixed at RTL freeze. Every flop shifts out its inverted scan
input, so a chain of odd length delivers its pattern inverted. The flop
order, the clock of each flop and its position are in
``bist_scan_map.txt``.

In shift, test_mode and scan_en are high, mbist_en is low, and both clocks
run at 100 MHz from the tester clock. The table "Shift mode, worst slack of
sign-off" gives sign-off's worst setup and hold in shift with the scan
inputs at 0 ns. The top's Liberty at each corner holds setup and hold arcs
from every scan_in bit to clk, so the chip can time shift mode into the
block from it. The timing views keep these arcs by dropping the functional
constraints' false path on the scan inputs. ``make scan-sim-plb_top``
shifts a pattern through all 84 chains on the final netlist.

Estimates
---------

The fakeram macros have a typical view only, which both levels use at every
corner with a 10% derate in sign-off. These figures and views are therefore
estimates:

- SRAM timing in every Liberty of both levels, at SS and FF too, and every
  slack through an SRAM
- SRAM power, taken as the specification's 3 mW a 256x64 macro, 2 mW a
  128x64 register file and 6 mW a 256x256 macro, and the static drop that
  follows from it
- the GDS, in which the fakeram macros are empty cells, since the kit has
  no layout for them (the chip needs a real SRAM layout under each)

Figures of the layout
---------------------

.. include:: integration_figures.rst

Open items
----------

- The partition's registers arrive a mean insertion delay behind its clk
  pin that grows with the pin's slew (about 196 ps at no slew and 212 ps
  at 60 ps, at SS with the derates); the Liberty view's clock-tree arcs
  are written at no slew and without the derates and read about 10 to 25
  ps less. The chip's tree balances to the table "Insertion delay from the
  block's pins", which is measured at the block's own clk pin.
- Hold at FF is met with little margin: +0.99 ps at the top and +1.0 ps
  in flat timing of the top with its partitions (table "Sign-off and own
  checks").
- The top's register clock latency misses the specification's mean and
  spread (above), and the layout is not signed off.
- The fakeram macros make every SRAM figure an estimate (Estimates,
  above).
