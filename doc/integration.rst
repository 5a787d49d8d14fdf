Tavira-PLB integration notes
============================

The engine chip places eight copies of ``plb_top`` as a hard block, one per
force-pipeline cluster. Each copy holds its four ``plb_sweep`` partitions
and 24 SRAM macros, so the chip sees one cell with clocks, resets, two
streams, a register port, mode pins, 84 scan chains and two supply nets.
Everything below is given for one copy.

Figures that depend on the layout are marked with the run that made them.
Run top-5d (commit 27f8d79, against the partition's run route-3) is the
latest complete layout of the top; its sign-off is not passed (see Open
items), and each such figure will be taken again from the final layout.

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
the same extraction that sign-off makes: on top-5d the flow's SPEF and
sign-off's differ only in their date line.

The SDCs source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` counts every port delay from the clock's mean arrival at
the block's registers. A chip flow without it must set these delays against
the arrivals in the clock table below.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value (top-5d)
   * - die
     - 295.326 x 253.26 um, origin at its lower-left corner
   * - core
     - (1.08, 1.08) to (294.246, 252.18) um
   * - partitions
     - u_sweep0 and u_sweep1 R0 on the west, u_sweep2 and u_sweep3 MY on the
       east, each 87.48 x 121.50 um
   * - signal pins
     - M5, 0.024 um wide and 0.192 um deep, on the M5 tracks (0.048 um
       pitch, first track 0.012 um from the origin)
   * - supply pins
     - M9 straps, see Power
   * - routing inside
     - signals M1 to M7, supplies M8 and M9; the LEF obstructs M1 to M9 over
       the whole block

.. list-table:: Pin placement, x in um (top-5d)
   :header-rows: 1

   * - edge
     - pins, west to east
   * - south
     - scan_in 92.32 to 112.24, test_mode, scan_en, mbist_done, mbist_en,
       mbist_fail, rst_n 112.48 to 113.68, pos_data 113.92 to 144.40,
       pos_ready, pos_valid, clk 147.66, cfg_clk 152.51, cfg_rst_n,
       cfg_ack, cfg_addr, cfg_rdata, cfg_req, cfg_wdata, cfg_we 152.80 to
       176.70, scan_out 176.99 to 200.89
   * - north
     - list_data 91.93 to 201.66, list_ready 202.52, list_valid 203.39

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
Inside the block each clock has a tree of its own, and cfg_clk's registers
are balanced to clk's mean arrival.

.. list-table:: Insertion delay from the block's pins, ps (top-5d)
   :header-rows: 1

   * - clock
     - corner
     - mean at the registers
     - Liberty clock-tree arcs, earliest to latest
   * - clk
     - SS
     - 534.7
     - 230.7 to 719.0
   * - clk
     - TT
     - 400.3
     - 303.6 to 551.1
   * - clk
     - FF
     - 326.2
     - 246.4 to 476.9
   * - cfg_clk
     - SS
     - 502.8
     - 481.3 to 493.7
   * - cfg_clk
     - TT
     - 374.0
     - 360.1 to 369.5
   * - cfg_clk
     - FF
     - 301.8
     - 291.6 to 299.5

The mean comes from sign-off's clocks check, which on top-5d also reads a
skew of 327.1 ps among the block's own registers and 179.2 ps among its port
registers (46.9 ps allowed, open).

The chip's tree must treat each copy's clk pin as a sink whose registers
lie the mean insertion delay behind it, and balance to that the chip
registers that drive or capture the block's clk ports. The eight copies need
no balancing between them except where the chip shares a path among them.
cfg_clk needs no balancing against clk in func and mbist. In shift, both
clocks must reach the pins together from the tester clock. On top-5d at FF,
cfg_clk may lead clk by up to 54.7 ps, and with the two arriving together
the paths from clk to cfg_clk (the register port's read data,
``u_regs.hold`` to ``u_regs.cfg_rdata``) miss hold by 28.9 ps. That miss is
part of the open slack item.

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
asynchronously and also gates its domain's stream or acknowledge output at
the port. test_mode, scan_en and mbist_en are static in every mode.

The partition was closed against input and output delays of 562.5 ps (func
and mbist) and 6.0 ns (shift), minimum 0, counted from its own registers'
mean clock arrival (211.8 ps at SS, route-3). The budget files give what
the top delivers at its 4 x 375 partition pins. On top-5d the worst are
+268.2 ps setup at SS (``u_sweep3/win_rsp_data[3]``, func and mbist),
-19.9 ps hold at FF (``u_sweep1/win_bound[90]``, func and mbist) and
-84.5 ps hold at FF in shift (``u_sweep0/scan_in[0]``).

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS).
Its pins are vertical M9 straps, 1.6 um wide, over the full core height.
Each net has a strap every 25 um, VSS at x = 6.08 + 25k um and VDD 2 um east
of it at 8.08 + 25k um (centres, 12 of each, top-5d).

The block's grid was analysed with bumps on a 25 um checkerboard, each rail
on two grids of 50 um pitch offset by half a pitch, as 16 um pads on the M9
straps (50 VDD and 49 VSS bumps on top-5d, ``signoff/plb_top.bumps.toml``
written by ``scripts/bump_sources.tcl``). The chip must put its bumps at
that pitch or closer over every copy.

The specification allows 3% static drop a rail from the bumps to any cell of
a copy, shared as 2.5% in the top and 0.5% in a partition. Any drop above
the bumps, in the chip's grid and the package, is outside the block's share.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, top
     - VDD 2.60%, VSS 2.53% (open)
     - top-5d
   * - static drop, partition
     - VDD 0.38%, VSS 0.18%
     - route-3
   * - power, workload at TT
     - 214.7 mW a copy, 1.72 W for eight
     - top-5d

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
       STATUS.INIT high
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

.. list-table:: MBIST_FAIL map (positions top-5d: lower-left corner in the block, um)
   :header-rows: 1

   * - bit
     - macro instance
     - macro
     - x, y
     - orientation
   * - 0
     - u_stage0.u_ram
     - fakeram7_256x256
     - 92.582, 9.120
     - MY
   * - 1
     - u_stage1.u_ram
     - fakeram7_256x256
     - 169.488, 9.120
     - R0
   * - 2
     - u_cell0.u_ram
     - fakeregfile_128x64
     - 92.560, 97.152
     - MY
   * - 3
     - u_cell1.u_ram
     - fakeregfile_128x64
     - 194.400, 97.152
     - R0
   * - 4
     - u_bank0.u_ram
     - fakeram_256x64
     - 92.600, 134.784
     - MY
   * - 5
     - u_bank1.u_ram
     - fakeram_256x64
     - 128.928, 134.784
     - R0
   * - 6
     - u_bank2.u_ram
     - fakeram_256x64
     - 149.672, 134.784
     - MY
   * - 7
     - u_bank3.u_ram
     - fakeram_256x64
     - 186.000, 134.784
     - R0
   * - 8
     - u_bank4.u_ram
     - fakeram_256x64
     - 92.600, 186.816
     - MY
   * - 9
     - u_bank5.u_ram
     - fakeram_256x64
     - 128.928, 186.816
     - R0
   * - 10
     - u_bank6.u_ram
     - fakeram_256x64
     - 149.672, 186.816
     - MY
   * - 11
     - u_bank7.u_ram
     - fakeram_256x64
     - 186.000, 186.816
     - R0
   * - 12, 13, 14
     - u_sweep0/u_win0, u_win1, u_list (.u_ram)
     - fakeram_256x64
     - 58.728, 19.728; 58.728, 62.016; 2.192, 79.392
     - R0, R0, MY
   * - 15, 16, 17
     - u_sweep1/u_win0, u_win1, u_list
     - fakeram_256x64
     - 58.728, 149.280; 58.728, 191.568; 2.192, 208.944
     - R0, R0, MY
   * - 18, 19, 20
     - u_sweep2/u_win0, u_win1, u_list
     - fakeram_256x64
     - 219.878, 19.728; 219.878, 62.016; 276.414, 79.392
     - MY, MY, R0
   * - 21, 22, 23
     - u_sweep3/u_win0, u_win1, u_list
     - fakeram_256x64
     - 219.878, 149.280; 219.878, 191.568; 276.414, 208.944
     - MY, MY, R0

Scan
----

Every flop but the reset synchronizers' is a scan flop. The block has 84
chains on ``scan_in[83:0]`` and ``scan_out[83:0]``, each bit of one chain.
Every scan_out bit is ANDed with test_mode, so the pins stay low in func and
mbist.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - flops
     - clock
   * - 0 to 21
     - the top's own
     - 295
     - clk
   * - 22 to 26
     - the top's own
     - 294
     - clk
   * - 27
     - the top's own
     - 294: 206 on clk, the lockup latch ``scan_lockup_27`` (DLLx1), 88
       on cfg_clk
     - clk, then cfg_clk
   * - 28 + 14p to 41 + 14p
     - chains 0 to 13 of u_sweep<p>, passed straight through
     - 283 (chains 0 to 11), 282 (12 and 13)
     - clk

Chain lengths are those of top-5d and route-3; the counts and widths are
fixed at RTL freeze. Every flop shifts out its inverted scan input, so a
chain of odd length delivers its pattern inverted. Loading every chain takes
295 shift cycles. The flop order, the clock of each flop and its position
are in ``bist_scan_map.txt``.

In shift, test_mode and scan_en are high, mbist_en is low, and both clocks
run at 100 MHz from the tester clock. On top-5d, sign-off reads +4,343 ps of
setup slack at SS in shift, and -133.2 ps of hold at SS on ``scan_in[13]``
into the sorted store's chain, with the scan inputs at 0 ns (open). Until
that is mended, the chip must hold each scan_in bit at least that long
after the clock's mean arrival at the block's registers. The scan shift
simulation passed all 84 chains on top-5d's netlist.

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

Open items
----------

The block is not signed off. ``signoff/pending`` lists each miss of top-5d
with its figure:

- ``plb_top:routing``, ``plb_top:drc`` and ``plb_top:lvs``, because the
  detailed route stopped after three iterations with markers and shorts, so
  LVS is not traced
- ``plb_top:slack``, ``plb_top:clocks`` and ``plb_top:electrical`` for the
  setup, hold, pulse width, port skew, clock slew and slew misses
- ``plb_top:ir`` for the static drop above the top's 2.5%
- ``plb_top-targets`` and ``flat-timing`` for the drop of partition plus top
  over 3% and for flat timing, both run on top-4 only
- ``plb_top-spine-width``, since the spine is wider than planned and the die
  larger than the plan's

The hand-off itself has these open points:

- The top's Liberty of top-5d has no timing arcs on scan_in, because it is
  written under the functional constraints, which declare the scan_in paths
  false. The chip cannot time shift mode into the block from it.
- The four-state check after reset has not run on top-5d.
