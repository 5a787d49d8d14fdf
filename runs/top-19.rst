Top-19: the parasitics estimator in the top's ECO rounds
========================================================

Run top-18r (runs/top-18.rst) stopped the top's ECO stage in round 2, at
the start of the design repair, with::

    [ERROR EST-0104] inconsistent parasitics state

and a build of abd3234 with the stages of ``make signoff`` at 8 threads
stopped it in round 1, in the full global route after the repair, with
``[ERROR GRT-0116] Global routing finished with congestion``.

Cause of EST-0104
-----------------

A full ``estimate_parasitics`` leaves OpenROAD's estimator watching the
database until the next resizer command ends. Every net that changes
meanwhile outside a resizer command (legalization, fill, routing, a
``replace_cell`` from Tcl) is marked for a new estimate, and the next
resizer command (``repair_design``, ``repair_timing`` or
``insert_buffer``) stops with EST-0104 while a net is marked. Each
resizer command stops the watching when it ends. In ca19a4c's rounds the
scan-input hold repair ends with ``estimate_parasitics -placement``, and
commit b27dbf5 took that estimate for what set the estimator watching
before round 2. Run top-19r below showed that something else in the
rounds does so too.

This was reproduced on a small routed design of the kit, not this
project's, with the installed OpenROAD: after ``read_spef``, the sequence
``replace_cell``, ``insert_buffer``, ``replace_cell``, ``replace_cell``,
``insert_buffer``, legalization, ``insert_buffer``, ``repair_design`` ran
to its end; with ``estimate_parasitics -placement`` first, the first
``insert_buffer`` after the first ``replace_cell`` stopped with EST-0104.
The scripts of that reproduction are not kept in the tree.

Mend
----

Commit b27dbf5:

- ``repair_scan_input_hold`` (flow/common.tcl) takes an empty estimate
  argument for no full estimate: ``insert_buffer`` estimates the nets of
  each hold buffer that it adds, and every other net keeps its extracted
  wires. The top's rounds without the incremental route pass it; the
  tree and global-route stages and the partition's rounds are as before.
- The full global route after a round's repair keeps its overflow for
  the detailed router (``-allow_congestion``), as the global-route stage
  does, and writes ``build/plb_top/reports/eco_congestion_roundN.rpt``.
  Top-19r and trial top-19e below ran that route after round 1's repair
  and top-19e after round 2's too; neither met the overflow that stopped
  the earlier build, so this part is not yet tested on an overflow.

Run top-19r
-----------

``make THREADS=14 signoff`` of commit b27dbf5 in a fresh clone with an
empty build folder, started 16:19 UTC. The partition read::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.95 ps at SS and hold +4.07 ps at FF, and its ECO rounds
read +6.17, +1.40 and +9.06 ps setup with 0 detailed-route violations.
The top's flow printed::

    placement pull list_ready to u_sort.u_pass.eop_pass* u_regs.passes* u_regs.overflow* u_regs.cycles* u_regs.pairs* u_regs.wload_max*: 21 buffers removed, 365 cells moved to (178.8, 244.6), the farthest 191.6 um away
    long gate-tree nets split: 1
    gates over 50 ps at SS before the leaf splits: 16
    leaf split round 1: 16 gates split, 0 still over 50 ps at SS

Global route read setup -18.41 ps and hold +2.02 ps at the end of its
repair, with no overflow marker. The ECO stage's first round read::

    ECO round 1: setup slack -76.72 ps (target 5.0), hold slack -10.35 ps, 243 slew and load violations, taps off: u_sweep0 -22.3 ps, u_sweep1 +41.1 ps, u_sweep2 -30.0 ps, u_sweep3 +30.4 ps

put one delay buffer at the register tree's root, tuned the taps, and
repaired: 221 buffers and 36 resizes in the design repair, setup left at
-64.0 ps at ``u_sweep3/scan_in[10]``, 82 hold buffers, and no scan input
under the hold margin, so the stage made no full parasitics estimate.
Round 2 read::

    ECO round 2: setup slack -169.64 ps (target 5.0), hold slack -9.03 ps, 59 slew and load violations, taps off: u_sweep0 -26.6 ps, u_sweep1 -33.1 ps, u_sweep2 -34.7 ps, u_sweep3 -29.6 ps

sized the register tree's delay buffer (registers' mean 436.0 to 401.9
ps at SS against 402.8 ps), and stopped at the tap tuning's first
insert_buffer::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 27 EST-0104

With no final database, the top's sign-off failed every layout check
(SIGNOFF FAIL plb_top, 7 passed). make's hand-off target started the ECO
stage again; it was stopped by hand at 21:33 UTC, so the project's own
checks did not run. The worst setup reading of round 2 (-169.6 ps, at
the C pins of a group of u_sort cells with 320 ps required) was not
followed, since the stage stopped before its repair.

So the estimator was watching the database at the start of round 2 with
no full estimate made in the stage. What set it watching was not found:
on the small design, legalization, fill and global_connect, a full global
route, a detailed route and a new extraction after a resizer command each
left it idle.

Second mend
-----------

Commit 9a50531 starts the estimator afresh at each round's start, before
the round reads its SPEF (``eco_estimator_reset`` in flow/eco_rounds.tcl,
rounds without the incremental route only): a full placement estimate
clears the marks, and one resizer command ends the watching (a BUFx2 put
before a buffer's input by insert_buffer, then taken off by odb, so that
the netlist is as before). On the small design, an estimate, a
replace_cell and legalization followed by insert_buffer stopped with
EST-0104 without the reset, and ran through the later replace_cell,
insert_buffer, legalization and repair_design with it.

Trial top-19e
-------------

The ECO stage alone, with commit 9a50531's flow/eco_rounds.tcl, on run
top-19r's routed top database (the stage's command as make runs it,
started by hand at 21:37 UTC, 14 threads). Round 1 read as in top-19r
(the reset leaves the netlist as it was) and ran through; its reroute
ended with 0 detailed-route violations. Round 2 read::

    ECO round 2: setup slack -163.93 ps (target 5.0), hold slack -9.34 ps, 59 slew and load violations, taps off: u_sweep0 -27.1 ps, u_sweep1 -33.6 ps, u_sweep2 -35.1 ps, u_sweep3 -30.0 ps

and this time ran its edits and repairs to their end::

    register tree: delay buffer tree_delay_110497 BUFx8_ASAP7_75t_L last at the root, registers' mean 436.4 to 402.3 ps against 402.8 ps
    [INFO RSZ-0051] Resized 21 instances: 9 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 48 hold buffers.
    ECO round 2: 13 of 76 endpoints under zero after the reroute take one more hold buffer

The design repair's setup repair ended at +6.5 ps and the round's at
+8.7 ps on their estimates (worst endpoint
``u_sort.u_pass.eop_pass[7]_reg/D``), once the register tree's delay
buffer was sized down; the round's -163.9 ps reading came with the
registers' mean clock arrival at 436.4 ps, 34 ps over its aim. The full
global route after the repair printed 590 EST-0026 warnings ("Missing
route to pin", among them the new scan hold buffers' pins and the scan
enable's pins in u_merge); round 1's did not. Their cause was not read.
The trial was stopped by hand at 22:37 UTC in round 2's detailed route,
so no round-2 extraction, no final database and no sign-off reading
exist. EST-0104 did not recur in the part that ran.
