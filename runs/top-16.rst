Top-16: the pass count kept beside the merger
=============================================

Run top-15r missed the top's setup by 22.0 ps at SS on the pass count
``u_sort.u_pass.eop_pass``, because global placement split the counter:
bits 0 and 1, the increment's carry gates and the two gates that form the
end-of-pass condition went 100 to 150 um south, toward the 108 result
flops of ``u_regs`` that the same condition loads (runs/top-15.rst, Run
top-15r). The path from ``list_ready`` ran from the list port down to
y 121 um and back up to bits 2 to 7 at y 229 um.

Commit d3f7506 adds a level step between global placement and
legalization (flow/plb_top/place.tcl). It takes the eight registers of the
count, and the combinational cells that lie both in the fan-in of their
data pins and in the fan-out of ``list_ready`` or of the count's own
outputs. The registers and the cells, other than the buffers among them,
are moved to the registers' median location. The buffers among them
(placed by global placement for the old locations) are removed, and
``repair_design`` buffers the moved nets again. The result flops of
``u_regs`` stay where global placement put them, so the end-of-pass
condition now sits beside the count and the merger, and its long branch
runs south to ``u_regs`` through repair buffers.

Trial top-16t
-------------

Top-15r's database after the pin stage, with d3f7506's flow, 4 threads
for placement, tree and global route. Global placement repeated top-15r's
exactly (the same 47 cells in the cone and the same median). The step
printed::

    placement pull list_ready to u_sort.u_pass.eop_pass*: 13 buffers removed, 34 cells moved to (171.1, 229.0), the farthest 147.2 um away

and ``repair_design`` inserted 17 buffers in 7 nets. A first version moved
the buffers with the other cells. Its placement read -410.3 ps at
``u_regs.passes[0]``, since buffers that had driven the southern branch
now stood beside the count with their long nets unrepaired, and it was
dropped.

.. list-table:: Worst slack at SS on the stage's own estimate (ps)
   :header-rows: 1

   * - stage
     - top-14r2
     - top-15r
     - top-16t
   * - placement, setup
     - -50.97
     - -132.55
     - -141.51
   * - placement, TNS
     - -7,019.7
     - -3,913.3
     - -7,040.4
   * - tree and repair, setup
     - +11.30
     - -38.52
     - +5.82
   * - tree and repair, hold
     - +1.67
     - -0.13
     - -0.11
   * - global route, setup
     - +10.36
     - -16.83
     - +10.88
   * - global route, hold
     - +2.02
     - +2.01
     - -0.25

The placement's figure is read before the tree and before any timing
repair, and its worst path now ends at ``u_regs.passes[7]``, on the
unbuffered southern branch. After the tree's timing repair the worst path
is the same one (+5.82 ps), through two BUFx16f repeaters from the
end-of-pass gates beside the count. The global route has no overflow.

Register latency spread
-----------------------

Top-15r's ``make clock-targets`` missed the spread (99.8 ps against
66 ps). Its final database, read again with its extraction at SS, gives
the cause. The free registers arrive at 371.4 to 422.8 ps (mean 390.6),
the gated ones at 379.0 to 471.3 ps (mean 414.1), and the clock gates
themselves at 294.3 to 372.3 ps. On the tree's estimate the three were
balanced: gates 293.3 ps, gated registers 382.5 ps and free 381.6 ps. The
gates' tree has two levels above its 18 leaves. One of its two BUFx12
(``clkbuf_1_0__f_clk``) drives nine leaves over 154 um of pin span, with
232 um of routed wire on M4 to M6. At the far leaves' inputs the slew is
198.6 ps after extraction against 89.6 ps on the estimate, and the four
gates' leaves on that net are the latest (359 to 372 ps). The gate sizing
step balances the gated branches on the estimate, which does not see this
wire.

Trial top-16c took top-16t's database after the tree and gave that net a
second BUFx12: the nine loads halved along the wider side of their box,
the clone placed at its half's centre, fed from the same net, and the
original moved to the centre of the other half. After global and detailed
routing, extracted at SS:

.. list-table:: Clock arrival at SS after detailed routing, extracted (ps)
   :header-rows: 1

   * - sinks
     - top-16t
     - top-16c (one clone)
   * - clock gates, mean and latest
     - 300.1, 351.7
     - 290.8, 307.8
   * - free registers, range
     - 351.8 to 409.0
     - 359.4 to 412.3
   * - gated registers, range
     - 361.4 to 445.7
     - 351.1 to 410.3
   * - all registers, spread
     - 93.9
     - 61.2
   * - slew at the far gates' leaves' input
     - 187.3
     - 40.8

The clone was added after the gate sizing and before the ECO, so this is
a reading of the tree, not of a sign-off run. The change was not in the
flow when run top-16r reached its tree stage, so top-16r's tree is
top-16t's.

Run top-16r
-----------

``make THREADS=14 signoff`` of commit d3f7506 in a fresh clone with an
empty build folder, uninterrupted, started 06:10 UTC. The top's placement
step printed the same line as trial top-16t. The partition's inputs are
top-15r's, and it repeated top-15r's figures::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top failed slack, clocks and record::

    FAIL  slack        61 of 63 items passed, 240 s
            fail setup/func/SS: -0.010835 ns (at least 0), list_ready to u_regs.passes[7]_reg/D; 4 of 19076 endpoints miss, by 0.02211 ns in all
            fail setup/mbist/SS: -0.010835 ns (at least 0), list_ready to u_regs.passes[7]_reg/D; 3 of 18976 endpoints miss, by 0.01729 ns in all
    FAIL  clocks       21 of 24 items passed, 877 s
            fail slew/func/TT: 61.575 ps (at most 60), u_merge.g_fifo[3].g_entry[10].value[16]_reg/CLK; 4 of 8293 pins over
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 750, recorded as 752 (within 0.02)
            fail setup_slack_ns: -0.010835, recorded as 0.024943 (within 0.0187)
    SIGNOFF FAIL plb_top (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The clock slew fails in shift and mbist too, on the same pin. Hold passes
at +1.04 ps, and the top's power reads 211.81 mW.

.. list-table:: The top's sign-off, top-15r against top-16r
   :header-rows: 1

   * - figure
     - top-15r
     - top-16r
   * - worst setup at SS
     - -22.04 ps, ``eop_pass[5]``
     - -10.84 ps, ``u_regs.passes[7]``
   * - failing endpoints, func
     - 7, -82.8 ps in all
     - 4, -22.1 ps in all
   * - the pass count's bits
     - worst path
     - not among the failing
   * - worst clock slew at TT
     - 59.20 ps
     - 61.58 ps (limit 60)
   * - hold at FF
     - +0.05 ps
     - +1.04 ps
   * - cell area
     - 6,303.4 um2
     - 6,315.8 um2

The pass count's paths no longer fail. The four failing endpoints are
``u_regs.passes[7]`` and the plb_pass phase registers ``phase_prefix``,
``pos_ready`` and ``phase_scatter``, each reached from ``list_ready`` in
the same cycle. In sign-off's report the port's input delay counts from
the clock at ``u_sort.u_scatter.slots[92]`` (394.0 ps at SS), and the four
registers are clocked 68 to 69 ps earlier (325 ps). The setup miss is
therefore a share of the register tree's spread as much as of the path.
The ECO's rounds read -19.49, -15.62 and -15.04 ps and its last reroute
-18.57 ps on this path, with both corners loaded. A read of the ECO's
routed database and last extraction in a session of its own, with SS
alone and the flow's constraints, gave +12.69 ps on the same path, with
the launch at 370.5 ps. Why that read differs from the ECO's and from
sign-off's was not followed further.

The clock slew miss is on a gated register of the merger's FIFO, behind
the gates' tree whose longest net the section above describes (59.20 ps
on top-15r's same pin).

Own checks, on the same databases, after sign-off::

    FLAT func SS setup WNS -13.4 ps TNS -33.2 ps FAIL
    FLAT func FF hold WNS 0.1 ps PASS
    FLAT shift SS setup PASS
    FLAT mbist SS setup WNS -13.4 ps TNS -25.9 ps FAIL
    plb_top register latency spread      66.0 ps at SS    97.6 ps (366.8 to 464.4 ps, mean 397.3 ps)   FAIL
    plb_top register mean latency        420.0 ps at SS   mean 397.3 ps                                PASS
    plb_top SRAM clock pins              register range   375.0 to 404.1 ps                            PASS
    plb_top hold buffers                 3000             1541                                         PASS

The taps read +0.6 to +4.1 ps, and the hand-off passed at both levels.
The run's machine was replaced before the log's last own checks (scan
shift, xcheck, targets and ``plb_top-check``) and its end were read, and
its databases went with it, so this run has no picture and no further
reading. ``signoff run --record`` was not run, since the top fails.
