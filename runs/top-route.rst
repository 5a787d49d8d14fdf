Top placement, clock tree and global route
==========================================

Run top-1 took plb_top from the frozen RTL (commit 13516e1) through global
route against the routed partition's views (run route-1), with
``make plb_top-route`` at 10 threads.

Placement
---------

The merger's one-hot next-beat selection took the placed top from -121.3 ps
(trial-4) to -71.7 ps, TNS -845 ps. The worst paths now end at the sorted
store's walk registers of partition 3, after the bank grants of all eight
banks. The scan outputs no longer appear, since every top ``scan_out`` bit
is ANDed with ``test_mode`` and so is constant in func and mbist mode.

The first power grid stopped with PDN-0179 (a channel of 0.03 um between
the core edge and u_sweep0, too narrow for the M6 straps). The partitions
had been moved right to put their pins on the M5 tracks too. Only their
height is now put on the tracks, since the top reaches their pins along M4.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register clock arrival, SS
     - 269 to 664 ps
   * - partitions' clk pins
     - 286 ps, plus 166 to 208 ps inside (their views)
   * - cfg_clk arrival
     - 48 to 101 ps
   * - hold buffers inserted
     - 4,848
   * - slack after repair, SS / FF
     - -18.9 ps / -5.6 ps

The register tree is far deeper than the partition's (209 ps). The tree
builder balanced the registers behind the store's and the merger's entry
clock gates against the partitions' insertion delay, and the spread that
is left cost 4,848 hold buffers. A tree of our own for the spine, with the
gated branches listed and the partitions on an early tap, is the next
change.

Global route
------------

The first global route had no overflow (M3 at 44%, the most used layer).
After its repair (50 buffers for slew, 115 resizes for setup, 581 hold
buffers) the incremental route ended with overflow at the SRAM pin edges::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
    [ERROR GRT-0116] Global routing finished with congestion.

The stage now lets the incremental route end with overflow and leaves it to
the detailed router. Slack at global route is -28.4 ps (TNS -177 ps) for
setup and -18.3 ps (TNS -292 ps) for hold. The setup misses are a store
entry's clock-gate enable and the partitions' scan inputs, which func mode
times from the south pins through the partitions' views. The detailed
route started from this database; its first three iterations left 25,834,
6,563 and 5,473 markers.

SRAM clocks on gated leaves
---------------------------

A partial sign-off of the globally routed top
(``--only structure,equiv,macros,grid,placement -D stage=5_1_grt``) failed
equivalence on five SRAM clock pins::

    fail macros: 5 of 2322 macro inputs differ from the synthesised netlist:
    u_bank7.u_ram/clk, u_bank3.u_ram/clk, u_bank2.u_ram/clk, ...

The clock stage hangs each SRAM's clock pin on the nearest leaf of the
register tree, and five banks had landed on leaves behind the store's entry
clock gates, so their clocks would stop with those registers' enables. The
partition's three SRAMs had landed on free leaves, and its equivalence
passed. The stage now takes only leaves that reach the clk port through
buffers and an even number of inverters, and stops if an SRAM has none.
Run top-1's detailed route was stopped there, and top-2 repeats the clock
tree and global route with the fix.

The same run found the register port's two low address bits unread. The
interface ignores them, since the port addresses 32-bit registers by byte,
and they are now listed under ``[[allow]]``.

Run top-2
---------

Top-2 repeats the clock tree and global route with the fix. The tree is as
before (-18.9 ps setup and -5.6 ps hold after its repair), and equivalence,
structure, macros, grid and placement now pass on the globally routed
database. At global route setup misses by 57.4 ps (TNS -860 ps) and hold by
1.4 ps. The worst paths run from the south scan_in pins into u_sweep3's scan
inputs, which func mode times through the partition's view. With scan_en
held low no scan_in bit reaches a register, which the equivalence with the
RTL proves, so the func and mbist constraints now declare paths from
scan_in false. Timed that way in the same database, setup misses by 37.7 ps
(TNS -632 ps), at the merger's next-beat clock-gate enable and the pass
cycle counter. Top-2 ran before that constraint; the next run includes it.

Not run
-------

Detailed route, the ECO, GDS, the top's sign-off run and flat timing were
not run for top-2.

Run top-3
---------

Top-3 takes the top from its floorplan against the partition's route-2
views, with the scan_in paths false in func and mbist mode (flow at commit
0a4fb72, ``make plb_top-grt`` at 7 threads, then ``make plb_top-route`` at
11 threads).

Two stops came first. The func check found the partitions' 56 scan inputs
unconstrained at the floorplan, and the 28 top chains' first SI pins after
stitching, since only the false scan_in paths reach them; the top's
settings now waive those pins by name (``unconstrained_waived``). Then
legalization failed on one flop::

    [INFO DPL-0035]  u_sort.u_celltab.bound\[253\]_reg
    [ERROR DPL-0036] Detailed placement failed.

with the legalizer's default reach of 500 sites and 100 rows. The stage
now lists the cells that global placement leaves over a macro (487 in the
next run, all over the spine's SRAMs) and the top lets the legalizer move a
cell as far as it must (``legalize_displacement``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - notes
   * - placement
     - -32.1
     - -390
     - +12.0 (SS)
     - 82% with macros
   * - clock tree
     - -10.6
     - -10.8
     - -2.8 (FF)
     - 4,436 hold buffers; register clock 255 to 620 ps after the clk pin
   * - global route
     - -52.0
     - -663
     - -1.3 (FF)
     - 61,162 um2, 83% with macros

Every setup miss at global route ends at a clock-gate enable: the merger's
next-beat gate (-52.0 ps) and the sorted store's entry gates (-41.3 ps).
The tree builder puts the gates' clock pins on the macro tree with the
partitions, and they take the clock 424 to 632 ps after the pin (top-2's
tree), earlier than the registers that launch their enables. The worst
hold endpoint before repair at the clock tree was a merger FIFO bit's scan
input (-94.6 ps): the chains' serpentine walk links the bit-sliced FIFO
entries, which sit on different clock-gate branches, one flop after the
other.

The detailed route (11 threads) converged slowly and was stopped in its
fifth iteration, 2 h 32 min after it began, to free the machine for the
partition's route-3::

    [INFO DRT-0199]   Number of violations = 24610.
    [INFO DRT-0199]   Number of violations = 6790.
    [INFO DRT-0199]   Number of violations = 5644.
    [INFO DRT-0199]   Number of violations = 1834.
        Completing 80% with 1441 violations.

The first four iterations took 19, 33, 28 and 41 minutes, with 2 h 38 min,
3 h 57 min, 3 h 1 min and 2 h 23 min of processor time: the router kept
8.2 of its 11 threads busy at first and 3.5 in the fourth iteration, whose
batches waited 8 to 9 minutes each for a few slow regions. After the fourth
iteration the markers were mostly end-of-line keep-outs, shorts and spacing
on M2 to M4.
Finding those regions, and making the top's route fit in one working
session, comes before the next top run.

Branch-aware stitching (trial)
------------------------------

A trial in a separate build (``top4-trial``, 3 threads, placement and clock
tree only) walked each clock-gate branch's flops together and took the
branches in a serpentine walk over their centroids. It needed 1,233 hold
buffers at the clock tree instead of 4,436 (2,014 endpoints missed hold
before repair instead of 5,053), with setup at -13.9 ps and hold at +0.2 ps
after the tree's repair. Its first global route, however, used all 50
extra iterations without removing the overflow (top-3 needed 9), dropped a
FIFO entry's clock non-default rule to reduce congestion, and was stopped
in its next 10 extra iterations. A bit-sliced FIFO entry's 65 flops are
spread over the merger, so walking them together likely crosses its width
once for each of the 48 entries; the wire lengths were not measured. The
trial is not in the flow. Balancing the gated branches against the free
ones in the clock tree is the next thing to try.

The tree builder's ``-balance_levels`` option, tried on top-3's placed
database with the flow's clock stage otherwise unchanged, gave the same
tree: 5,053 endpoints missed hold before repair and 4,436 hold buffers went
in, as without it.

Gate-level simulation of the top
--------------------------------

A partial sign-off run on top-3's globally routed database
(``--only rtl,gatesim -D stage=5_1_grt``) passed rtl and failed gatesim on
every test:

- Synthesized and globally routed netlists, from random starts seed2 and
  seed3: an assertion in the partition's list encoder fails at time 0::

      [0] %Error: plb_lenc.sv:323: Assertion failed in plb_tb.dut.u_u_sweep2.u_lenc

  The top's gatesim runs the partitions as RTL, whose assertions are
  disabled only while their reset register is high. From a random start
  that register can be low at the first clock edge, before the reset has
  reached it. The partition's own gatesim runs its netlist, which has no
  assertions. Not yet mended: the assertions must also wait for the first
  reset, a change to the frozen RTL's checks.
- Globally routed netlist, test=mode, from every start: the window-load
  round trip of partition 2 exceeds its bound of 8 cycles::

      [5347000] %Error: plb_wload.sv:480: Assertion failed in plb_tb.dut.u_u_sweep2.u_wload.trip_bound

  The synthesized netlist passes the same test.

Diagnosis and change
~~~~~~~~~~~~~~~~~~~~

Both failures come from the partitions' RTL models receiving values that
mean nothing, not from the design. We rebuilt the sign-off run's
simulation of the globally routed netlist with a probe at each clock edge
of partition 2's ports and of its window loader (seed1 and the all-ones
start, Verilator at 2 threads).

- The top drives each partition's ``rst_n`` from a register without reset
  (``part_rst_n``), and the partition registers it again (``rst``). Its
  assertions are disabled only while ``rst`` is high, so from a random start
  they check the partition's random state at the first two clock edges.
- ``part_rst_n`` is a scan flop in the routed netlist. During the bench's
  scan shift it carries shift data, so the partition models leave reset
  while the top's response registers (``u_store.rsp_valid[2]``,
  ``rsp_first[2]``, ``rsp_held[2]``, ``rsp_waited[2]``) shift random values
  past them. At the seventh shift clock partition 2 took a response with
  no request outstanding, and its round-trip counter read an unwritten
  entry (77 cycles). The assertion fires during the shift, 1.9 us before
  ``test_mode`` falls. In the synthesized netlist ``part_rst_n`` has no
  scan input and loads 0 from the held reset, so the partitions stay in
  reset throughout the shift.

Two variants of the routed netlist's simulation passed test=mode from
seed1 and the all-ones start with the synthesized netlist's figures (pass
cycles 2,428, 2,643 and 8,427, largest round trip 5 cycles in every
partition): the bench with the design's assertions off during the shift,
and the netlist with ``part_rst_n``'s scan multiplexer removed. Nothing
shifted in survives into functional mode.

The bench now turns the design's assertions off from power-on and for a
scan shift, and on again once the reset has been held long enough to reach
the partitions (``$assertoff`` and ``$asserton`` on ``dut``). The RTL is
unchanged. Rebuilt with the new bench, top-3's simulations pass
test=workload from seed2 (synthesized netlist), and test=mode from seed1,
seed2 and the all-ones start, test=workload from seed3 and test=reset_both
from seed2 (globally routed netlist).

A change to the RTL's checks was tried first: a flag in each module that
holds its assertions off until the first reset. It left no logic, yet it
changed both synthesized netlists (plb_sweep 25,062 to 25,840 cells,
plb_top 35,757 to 35,487), since the optimizer takes a different course,
so it would have sent both levels through a new run. It is not in the
design.

Synthesis merged the four ``part_rst_n`` registers into one flop, which
drives all four partitions' ``rst_n`` pins, and the four
``part_bist_start`` registers likewise. The plan places one such register
at each partition's edge. Keeping the four copies needs an RTL or
synthesis change, which waits for the next RTL change.

Top-4: detailed route, GDS and the first full sign-off run
----------------------------------------------------------

Top-4 took plb_top from its floorplan against route-3's views
(``make plb_top-route`` at 12 threads, commit 019222e). Placement ended at
-38.6 ps, the clock tree inserted 4,662 hold buffers, and global route had
no overflow, with setup at -16.4 ps (``list_ready`` into the merger's
next-beat clock gate) and hold at -12.5 ps. The detailed route stops after
its fifth iteration (``route_end_iter``), and the final database comes
from it, without the ECO::

    [INFO DRT-0199]   Number of violations = 25202.
    [INFO DRT-0199]   Number of violations = 6677.
    [INFO DRT-0199]   Number of violations = 5393.
    [INFO DRT-0199]   Number of violations = 1628.
    detailed route violations: 1359

The full sign-off run (``signoff run signoff/plb_top.toml --record -j 12``)
took 21 minutes and reads SIGNOFF FAIL: 21 checks pass, among them gatesim
(24 of 24, with the bench change above), equiv, rtl, bench, coverage,
mutants, macros, grid, sdc, constrained and levels. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - routing, drc
     - 1,359 router markers; 146 deck markers (M4 to M6 spacing, V3 to V6)
     - the markers that the run names lie in the merger, near (163 to 190,
       172 to 188) um, among the FIFO entries' gated clock nets; the route
       stopped before it could clear them
   * - drc, lvs
     - ``plb_sweep is not drawn as in its library``; LVS not traced
     - the stream merged the partition's via cells into the top's cells of
       the same name; mended since (below), not yet run again
   * - crossings
     - 56 unlisted crossings, ``scan_in`` to ``u_sweep*.scan_in``
     - a missing entry; listed since, and the check passes
       (``--only crossings``)
   * - slack
     - setup -23.5 ps func and -590.5 ps mbist (BIST write data into
       ``u_cell1.u_ram``); hold -24.3 ps func at FF, -251.5 ps shift
       (``u_regs.wdata_q`` to ``u_regs.scratch``, cfg_clk to clk)
     - the flow repairs timing in func mode only, and no ECO ran
   * - clocks
     - port skew 57.5 ps (46.9 allowed); clock slew 183 ps at TT on 1,311
       of 8,253 pins (60 ps allowed)
     - the merger FIFO entries' gated branches
   * - electrical
     - slew over 0.32 ns on 112 pins at SS, worst 2.18 ns on one net of
       142 fF
     - no repair after the route
   * - ir
     - static drop 3.41% VDD at u_sweep2, 4.22% VSS at u_sweep0 (2.5%
       allowed)
     - the top's straps over the partitions; not yet looked into

The stream of the top read the partition's GDS after the kit's, and
KLayout adds a file's cells to those of the same name, so every kit cell
and the via cells that both levels' streams name alike were drawn twice,
and seven via cells of the partition took the top's geometry as well. The
top now streams the partition as an empty cell and merges its GDS in
afterwards (``flow/merge_block_gds.py``): the top's own cells take the
top's name first, the partition's kit cells are left empty, and every cell
under the partition is checked against the partition's GDS. It failed as it
must when given an already merged stream. The stream was rebuilt with it,
but drc and lvs have not been run on it again.

Top-4: flat timing, own targets, and the causes of its misses
-------------------------------------------------------------

``make flat-timing`` and ``make targets`` ran on top-4's databases and
both levels' sign-off runs (``build/signoff``). Flat timing (``sta``, both
final netlists, each partition's SPEF read with ``-path``, one session a
mode and corner, about two minutes each) agrees with the top's sign-off
run, which times the partitions by their views::

    FLAT func SS setup WNS -23.5 ps TNS -125.8 ps FAIL
    FLAT func FF hold WNS -24.3 ps TNS -431.7 ps FAIL
    FLAT shift SS setup WNS 4181.6 ps TNS 0.0 ps PASS
    FLAT shift FF hold WNS -168.0 ps TNS -13437.6 ps FAIL
    FLAT mbist SS setup WNS -590.5 ps TNS -13401.4 ps FAIL
    FLAT mbist FF hold WNS -24.3 ps TNS -401.7 ps FAIL

The targets (``scripts/target_layout.tcl`` on each level's floorplan and
final database, ``scripts/target_figures.tcl`` on the sign-off runs):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - plb_sweep (route-3)
     - plb_top (top-4)
   * - SLVT share
     - 32% at most
     - 10.0% (2,647 of 26,549 cells)
     - 5.2% (2,254 of 43,488 cells)
   * - starting utilization
     - 56% +-0.5 (partition)
     - 56.0%
     - 81.4% with the partitions (information)
   * - final utilization
     - none
     - 58.2%
     - 82.9% with the partitions
   * - scan chains
     - 350 flops, max/min 1.10
     - 14 chains, 282 to 283 flops
     - 28 chains, 294 to 295 flops
   * - channels
     - 10 um at most
     - none
     - 8.05 um between the partitions of a column, 2.16 um to the spine
   * - IR drop, partition plus top
     - 3%
     - 
     - VDD 0.384% + 3.41% = 3.8% FAIL; VSS 0.179% + 4.22% = 4.4% FAIL
   * - window-load round trip
     - 8 cycles
     - 5 cycles (workload run)
     - 

Reading the top's sign-off reports and databases gave these causes:

- mbist setup (-590.5 ps) and the 142 fF net: the flow reads the func
  constraints, which hold ``mbist_en`` at 0, so the BIST's paths into the
  SRAMs were never timed or repaired in any stage. The net of 142 fF is
  ``u_cell0.ram_wdata[12]``, a write-data net that is constant in func mode,
  which ``repair_design`` leaves alone for that reason.
- shift hold (-251.5 ps) and the output hold of ``scan_out[27]``: shift mode
  times ``clk`` and ``cfg_clk`` from one tester clock. cfg_clk's registers
  arrive at 77 ps, clk's at 494 ps (SS), so every cfg_clk-to-clk path and
  the chain that ends on cfg_clk flops miss hold by the difference.
- port buffers (56 ports, ``scan_out[28]`` to ``[83]``): the partitions'
  scan outputs leave through the RTL's AND gate with ``test_mode``, whose
  output the func constraints hold at 0, so ``buffer_ports`` skipped them.
- clock slew at the merger's FIFO entries (183 ps at TT): a leaf buffer of
  ``u_merge.g_fifo[0].g_entry[0]`` stands at (204, 182) um and its seven
  flops at (145 to 169, 117 to 131) um, 60 ps of wire away. The last
  legalization, with the 4,662 hold buffers in the crowded spine, moved the
  tree's buffers that far.
- IR drop: the worst points are the partitions' and the cell-table SRAMs'
  own nodes, where the analysis draws each macro's current; the top's own
  cells reach 2.27% (VDD) and 3.32% (VSS), the latter at the die's west
  edge, 50 um from the nearest VSS bump. With the bumps on a checkerboard of
  25 um (each rail still 50 um both ways, on two grids), the same top-4
  database read 2.60% and 2.54% (``signoff run --only ir`` on a copy of the
  configuration, outside the repository), with 1.69% and 1.88% at the own
  cells; the worst points are then ``u_cell1.u_ram`` and ``u_sweep0``. The
  bump script now draws that checkerboard.

Top-5: the flow's mode ports, cfg_clk's latency, and clock-gate skew
--------------------------------------------------------------------

Top-5 took the top from synthesis again with the fixes for top-4's misses
(commit 27f8d79): the BIST's paths timed in the flow, cfg_clk balanced to
clk, the missing port buffers, the four ``part_rst_n`` and
``part_bist_start`` flops kept, and the checkerboard of bumps. Its tries
before the detailed route, each from the stage that changed:

- Top-5a left both ``mbist_en`` and ``test_mode`` free in the flow. Freed,
  test_mode made the scan outputs functional paths at the clock's period,
  which no sign-off mode times: placement missed by 93.8 ps on
  ``scan_out[11]``. The clock tree (4,724 hold buffers) estimated +11.4 ps
  and +9.2 ps, but after global route the hold repair stopped with 2,456
  endpoints found and -16.4 ps left, and the incremental route ended at
  -218.3 ps setup. The detailed route was stopped 20 minutes in. Since then
  only ``mbist_en`` is free, and the outputs that ``buffer_ports`` skips get
  their buffers by script (56 scan outputs).
- Top-5b placed at -49.0 ps (top-4: -38.6 ps). Its clock tree (5c) read
  -126.5 ps at ``u_merge.u_next_gate.u_icg/ENA``: ``list_ready`` arrives
  420 ps after the registers' mean arrival (555.6 ps), and the gate's clock
  pin, on the macro tree, at 263.5 ps. Hold repair left one scan input,
  ``u_merge.skid_eop_reg/SI``, at -57.5 ps, and -101 ps after global route,
  where setup read -93.6 ps.
- Legalizing the tree's buffers ahead of the repairs (a trial for the
  clock slew of top-4) gave the same counts and slacks to the picosecond,
  with and without it, so it was dropped.
- Top-5d delays the clock of each gate whose enable misses (one clock
  buffer at a time before its CLK pin, 21 ps each, while the launch paths
  of its registers keep the margin), and gives scan inputs that hold repair
  leaves buffers of their own.

cfg_clk's chain took 20 buffers: its registers' mean arrival went from 89.0
ps to 532.9 ps against clk's 523.7 ps (SS, placement parasitics).

Top-5d's clock tree (``make plb_top-grt`` at 12 threads) delayed the
clocks of 34 gates with 208 buffers in all: the merger's next-beat gate by
ten and its output gate by nine, the sorted store's 32 entry gates by up to
nine.
After the repairs the tree read -3.7 ps setup and -25.3 ps hold (on
``u_merge.next_data``, behind the delayed gate), with 101 own hold buffers
on scan inputs. Global route had no overflow; after its repairs it read::

    [INFO RSZ-0046] Found 2148 endpoints with hold violations.
        final |       7 |       5 |            0 |    +0.3% | -69.664 | -877.451 | u_merge.g_fifo[0].g_entry[2].value[4]_reg/SI
    scan input hold buffers: 6
    worst slack max -40.20
    worst slack min -48.76

The setup miss is spread (``u_merge.pairs_high``, the sorted store's walk
index, a cell-table SRAM's write data); the hold misses are the merger's
FIFO entries' data inputs at FF, which hold repair left because their
drivers also start tight setup paths. The detailed route runs three
iterations (``route_end_iter`` 2), so that a sign-off run fits the session.

Top-5d: detailed route and full sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route (three iterations, 12 threads, about 68 minutes)::

    [INFO DRT-0199]   Number of violations = 24714.
    [INFO DRT-0199]   Number of violations = 6541.
    [INFO DRT-0199]   Number of violations = 5541.

Final, GDS (with the partition's GDS merged) and the bump file followed;
the bumps are those of the committed file (50 VDD and 49 VSS bumps). The
top's scan shift simulation (``make scan-sim-plb_top`` on top-5d's final
netlist) passed 84 of 84 chains. The four-state check (``make
xcheck-plb_top``) did not run: make found the flow's settings changed (a
comment in the top's settings) and began to rebuild the top from
synthesis; it was stopped at the clock tree, after it had rewritten the
top's synthesis netlist and its floorplan, grid, pins and placement
databases in the build folder (4 threads), and its clock-tree log, so
top-5d's count of hold buffers at the tree is lost. The routed databases
and the GDS that sign-off read are top-5d's.

The full sign-off run (``signoff run signoff/plb_top.toml --record -j 12``,
about 25 minutes) read SIGNOFF FAIL: 22 checks pass, crossings and the
port buffers among them, and routing, ir, drc, lvs, slack, clocks and
electrical fail. Against top-4:

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-5d
   * - setup, func (SS)
     - -23.5 ps
     - -50.3 ps, ``u_store.g_part[3].walk_index``, 131 endpoints
   * - setup, mbist (SS)
     - -590.5 ps
     - -50.3 ps, the same path as func
   * - hold, func (FF)
     - -24.3 ps
     - -42.4 ps, merger FIFO inputs, 197 endpoints
   * - hold, shift (SS)
     - -251.5 ps (cfg_clk to clk)
     - -133.2 ps, ``scan_in[13]`` into the sorted store's chain
   * - pulse width
     - met
     - -136 ps on ``u_merge.skid_eop_reg/CLK``
   * - port skew (SS)
     - 57.5 ps
     - 179.2 ps: ``list_data`` behind the delayed output gate
   * - clock slew (TT)
     - 183 ps, 1,311 pins
     - 580 ps, 1,376 pins, worst at ``u_merge.skid_eop_reg/CLK``
   * - slew at SS
     - 112 pins, 2.18 ns; 142 fF net; 56 ports without buffer
     - 204 pins, 0.64 ns; no capacitance miss; every port buffered
   * - static drop
     - 3.41% VDD, 4.22% VSS
     - 2.60% VDD, 2.53% VSS at ``u_cell1.u_ram``'s node
   * - router markers (sign-off's check), shorts
     - 1,359, 285
     - 4,870, 739 (three iterations, not five)
   * - power at TT
     - 213.2 mW
     - 214.7 mW

What this shows: the BIST's paths, the cfg_clk crossing and the port
buffers are mended in the flow. The gate skew costs the port skew: the
output gate's nine buffers make ``list_data`` late, so a top-6 should
bound a gate's delay by the port registers' skew as well as by its launch
slack, and delay the gates after repair rather than before (the loop took
about 35 minutes at the clock tree). The remaining hold misses are data
and scan inputs that hold repair leaves because their drivers start tight
setup paths; the unfinished route of the merger gives the slew and pulse
width misses. The misses stand in signoff/pending, and a second full run
reads them as open.
