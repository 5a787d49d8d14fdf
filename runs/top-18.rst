Top-18: the top's ECO rounds without the incremental route
==========================================================

Commit ace2c10 splits the slowest leaf buffer of a clock gate whose
registers' clock slew stays over 50 ps at SS at every gate and leaf size,
and pulls every pass-end register of ``u_regs`` with the pass count in
placement. A build of ace2c10 stopped in the top's ECO stage, in round
1's first setup repair, with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The router raises GRT-0703 only where it joins the routes of the two nets
of a buffer that the resizer removes, and it does so only while the
incremental global route is open. Commit ca19a4c lets a level run its
ECO rounds with no global route kept (``eco_incremental_route``, set to 0
in flow/plb_top/eco.tcl): the repair runs on placement estimates as
before, the scan-input hold estimate is the placement one, and a full
global route makes every net's guides once the repaired cells are
legalized. The partition's rounds keep the incremental route.

Run top-18r
-----------

``make THREADS=14 signoff`` of commit ca19a4c in a fresh clone with an
empty build folder, started 19:45 UTC. The partition's inputs are
top-17r's except flow/eco_rounds.tcl, whose partition path is unchanged::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's flow printed::

    placement pull list_ready to u_sort.u_pass.eop_pass* u_regs.passes* u_regs.overflow* u_regs.cycles* u_regs.pairs* u_regs.wload_max*: 21 buffers removed, 365 cells moved to (178.8, 244.6), the farthest 191.6 um away
    long gate-tree nets split: 1
    gates over 50 ps at SS before the leaf splits: 16
    leaf split round 1: 16 gates split, 0 still over 50 ps at SS

Round 1 of the ECO read::

    ECO round 1: setup slack -44.66 ps (target 5.0), hold slack -11.08 ps, 225 slew and load violations, taps off: u_sweep0 -18.4 ps, u_sweep1 +37.1 ps, u_sweep2 -30.0 ps, u_sweep3 +30.5 ps

(this line is from the stage's log of the same database, run again by
make's hand-off target and stopped by hand; make's own log keeps only
the last 40 lines of the first run). Its first setup repair removed one
buffer and ran to its end, and the round's reroute finished. Round 2 read::

    ECO round 2: setup slack -37.53 ps (target 5.0), hold slack -12.13 ps, 63 slew and load violations, taps off: u_sweep0 -34.6 ps, u_sweep1 -38.5 ps, u_sweep2 -35.0 ps, u_sweep3 -30.1 ps

and stopped once the taps were tuned, at the start of the design
repair::

    tap u_sweep3: tuned to 182.8 ps against 182.0 ps, last buffer u_sweep3_tap_29177 BUFx6f_ASAP7_75t_SL
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 27 EST-0104

The resizer raises EST-0104 when a repair starts while the estimator
holds nets marked for a new estimate. The tap tuning and the port
register clocks edit the netlist from Tcl (insert_buffer, replace_cell)
just before the design repair; in round 1, and in every round of the
rounds with the incremental route, the same edits passed. Why round 2
without the incremental route holds such nets was not found in this
session, and no mend is in the tree.

With no final database the top's sign-off ran only the checks that need
none::

    SIGNOFF FAIL plb_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

make's hand-off target ran the ECO stage again and was stopped by hand
at 01:40 UTC in its round 1; the own checks after it did not run. The
top has no layout of main's flow; top-17r (runs/top-17.rst) is the last
finished one.
