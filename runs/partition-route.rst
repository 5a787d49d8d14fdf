Partition detailed route and ECO
================================

Run route-1 took plb_sweep from its global route through detailed routing,
an ECO, the final database, GDS and views (``make plb_sweep-views``,
8 threads, commit 5e05def for the flow). The first attempt did not
converge, and the first ECO crashed. Both are described below with the
changes that followed.

Pins off the tracks
-------------------

The first detailed route stalled after its tenth iteration::

    [INFO DRT-0199]   Number of violations = 682.
    [INFO DRT-0199]   Number of violations = 678.
    [INFO DRT-0199]   Number of violations = 674.

A second run stopped after one iteration wrote its markers. Of 1,712, 796
lay at x = 15 to 20 um and 112 at x = 55 to 60 um, the pin edges of the list
buffer and of the two window halves. Most were ``Rect Only`` on M4, shorts
on M4, V4 and M5, and end-of-line spacing on M4. The fakeram pins are
24 nm squares on a 0.288 um pitch whose centres fall on the M4 tracks only
when the macro's origin is a multiple of 0.048 um. The floorplan had placed
the macros on the row and site grid, which put the pins a quarter to half a
track off in y and, for the mirrored list buffer, off the M5 tracks in x, so
every pin needed a jog.

The floorplan now places each macro so that its first signal pin lies on
an M4 track and on the M5 track above it (``place_on_tracks`` in
``flow/common.tcl``), and the floorplan check holds every macro to it. The
route then converged in 20 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - pins off the tracks
     - pins on the tracks
   * - 0
     - 7,727
     - 6,859
   * - 1
     - 1,711
     - 689
   * - last
     - 674 (stopped at the 10th)
     - 1

The marker left is where the two window halves abut. The upper half's
first pin sits 0.06 um above its lower edge, and the router cannot space
its wire from the lower half's edge. The next floorplan leaves one pin
pitch between the halves.

ECO
---

After extraction the routed partition had two hold misses at the list
buffer's write data (-5.5 ps at FF) and four slew misses on scan inputs
(up to 353 ps against 320). The ECO stage repairs them on the extracted
routed design and routes again.

Routing only the nets whose pins had changed failed. The router found
wires that no longer met their pins after it had moved neighbours, and
crashed::

    Error: checkConnectivity break, net scan_in[11]
    Segmentation fault

The stage now makes the guides again, repairs with the other cells locked,
and routes every signal net again on those guides (20 minutes). It inserted
36 hold buffers and 37 slew buffers on 19 nets, and ended with the same one
marker.

Result
------

From ``signoff run signoff/plb_sweep.toml`` on this database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +17.7 ps
   * - hold slack, func, FF
     - +9.2 ps
   * - port-register skew, SS
     - 11.4 ps (limit 46.9)
   * - clock latency, SS
     - 209 ps
   * - placed cells
     - 26,432, utilization 58.6% with macros
   * - router markers
     - 1
   * - static drop, VDD and VSS
     - 0.80% and 0.33% (limit 0.5%)
   * - power, workload at TT
     - 28.8 mW

The drop on VDD is worst at the clock buffers beside the window halves'
pin edge. The rows stop at the halo there, and the nearest M5 strap can be
5.4 um away. Halving the M5 strap pitch is the next change. The GDS of
this first sign-off run was older than the database, so its drc and lvs
results were discarded and the run was repeated with a fresh stream.

Run route-2
-----------

Route-2 repeats the partition from its floorplan with the two changes that
route-1 called for (commit a066c38, ``make plb_sweep-gds plb_sweep-views``
at 8 threads): the M5 straps stand 2.7 um apart instead of 5.4, and the
upper window half sits one pin pitch (0.288 um) above the lower. The
detailed route converged to no marker in 18 minutes::

    [INFO DRT-0199]   Number of violations = 7895.
    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 587.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

After extraction the routed design met setup by 12.4 ps and hold by
2.2 ps, with 46 slew and load misses. The ECO inserted 53 buffers on 31
nets for slew, resized 9 cells and inserted 57 hold buffers, then routed
every net again to no marker in 18 minutes.

A trial of the ECO that kept the unchanged nets' wires, with the unchanged
cells locked, ran on a copy of route-2's routed database. The router drew
new wires over the kept ones and ended its first iteration with 805,456
markers, so the ECO still routes every wire again.

From ``signoff run signoff/plb_sweep.toml -j 4 --record`` on this
database (SIGNOFF OPEN: 26 checks pass, electrical is open):

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup slack, SS
     - +17.7 ps
     - +8.3 ps
   * - hold slack, FF
     - +9.2 ps
     - +8.8 ps
   * - port-register skew, SS
     - 11.4 ps
     - 7.6 ps
   * - clock latency, SS
     - 209 ps
     - 212 ps
   * - router markers
     - 1
     - 0
   * - static drop, VDD and VSS
     - 0.80% and 0.33%
     - 0.39% and 0.18% (limit 0.5%)
   * - power, workload at TT
     - 28.8 mW
     - 28.8 mW
   * - slew over 0.32 ns at SS
     - 0 pins
     - 7 pins, worst 0.358 ns

The seven slew misses are at SS only (the same pins read 0.266 ns at TT).
The ECO repaired slew on the wires of the first detailed route and then
routed every net again, and these pins miss on the new wires. They stand in
signoff/pending; the planned fix is a second repair round after the ECO's
reroute. The first run of route-2's sign-off failed only because the two
rows that route-1 had left in signoff/pending no longer failed; they were
removed and the run repeated.

Run route-3: signed off
-----------------------

Route-3 repeats route-2's ECO with a second round (commit aa2aa73, ``make
plb_sweep-gds plb_sweep-views`` at 12 threads, from route-2's detailed
route). The first round repaired as route-2's did (53 buffers on 31 nets,
9 resized cells, 57 hold buffers) and routed every net again. The second
round's extraction then found what route-2 had left::

    ECO round 2: setup slack 8.27 ps, hold slack 8.77 ps, 7 slew and load violations

and inserted 10 buffers on 5 nets for slew and 20 hold buffers (hold was
under the 10 ps margin), then routed again to no marker.

A first sign-off run, of electrical alone, found no slew miss and failed
only on the three pending rows that route-2 had left; they were removed.
``signoff run signoff/plb_sweep.toml -j 12 --record`` then read
**SIGNOFF PASS** (27 checks pass, the rest not applicable):

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
   * - setup slack, SS
     - +6.5 ps
   * - hold slack, FF
     - +9.7 ps
   * - worst slew at SS
     - 0.284 ns (limit 0.32)
   * - port-register skew, SS
     - 7.8 ps (limit 46.9)
   * - clock latency, SS
     - 212 ps
   * - static drop, VDD and VSS
     - 0.38% and 0.18% (limit 0.5%)
   * - router markers, DRC markers
     - 0 and 0
   * - cell area
     - 3,816 um2
   * - power, workload at TT
     - 28.8 mW

The own scan check passes on route-3's netlist (14 of 14 chains). The top
has not yet been run against route-3's views.
