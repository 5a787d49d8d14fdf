Top-17: the register port's request state, and the top's timing closed in the flow
==================================================================================

Commit ad3a522 makes the register port's request state take
``rst_at_cfg`` through one flop of its own, ``rst_req_q``, whose output
both the state bits and ``xreq`` take (doc/spec.rst, Register port and
crossing). Before it, the branch ``if (xack_s && !rst_at_cfg)`` loaded the
state register and ``xreq`` from the asynchronous ``rst_at_cfg``
directly. A clk reset falling inside the setup window of the edge that
saw the acknowledge could then leave ``xreq`` low with the state still in
request, and the port waited for an acknowledge that never came. Commit
889b725 adds two steps to the top's flow for the misses of run top-16r
(runs/top-16.rst). This is the third exception to the RTL freeze's
layout, laid out by one new run of both levels.

Bench run
---------

``test=reset_step`` (commit f852106) drops rst_n in 50 ps steps from half
a nanosecond before the edge before edge E to half a nanosecond past the
capture edge, where E is the cfg_clk edge on which the request state sees
the acknowledge. The bench finds E from a plain read's round trip before
each block of steps. PASS_BEATS writes and reads, with resets of 4, 11
and 20 clk cycles, make 1,320 stepped accesses. Each access must be
acknowledged by the ninth cfg_clk edge after the release (two edges for
``rst_at_cfg`` and a round trip of seven), a write is read back, and a
read returns the value before the reset if ``cfg_ack`` had risen when
rst_n fell, else the reset value. Sign-off takes at most twelve runs, so
the full sweep runs in ``make test-bench-cases``, and test=reset_clk
keeps a 500 ps sweep with 4- and 20-cycle resets (88 accesses).

RTL simulation gives every flop the same value at an edge, so the hazard
shows only with a stand-in. ``tests/cases/regs_request_split.patch``
gives the request state's state bits a sample of ``rst_at_cfg`` taken on
the falling edge of cfg_clk, while ``xreq`` keeps ``rst_req_q``. On it the
run reads BENCH FAIL with 466 errors, the first::

    ERROR cfg_ack did not rise within 16 cfg_clk edges of the release, in a write with a 4-cycle clk reset falling 4.978 ns before edge E

The other direction, ``xreq`` on the early sample, only asks for the access
again and passes. The request state before ad3a522, with ``xreq`` given
the falling-edge sample, failed the same way (300 errors); that stand-in
is not in the tree. The unpatched RTL before ad3a522 passes the run. On
the mended RTL ``make test-bench-cases`` reads BENCH PASS for
test=reset_step and every other run, and each of the five patches fails
with its own message. ``signoff run signoff/plb_top.toml --only
lock,design,bench,coverage,mutants -j 2`` on f852106 read PASS for all
five (bench 16 of 16, the runs 45 s against the 40 s allowance, survivors
6, 15, 103 and 108, release 1.2's).

Flow steps
----------

- The gates' tree. A buffer of the gates' tree whose loads are the tree's
  leaves, spread over more than 120 um (half-perimeter), gets a clone that
  drives half of them from their centre, before the gate sizing. This is
  the change that trial top-16c tried by hand.
- The pass counter of ``u_regs``. Top-16r's worst path ran from
  ``list_ready`` through the pass-end logic, pulled north with the pass
  count, to ``u_regs.passes[7]`` 150 um south. The counter now joins the
  pass count's placement pull, anchored at the count's median.

Run top-17r
-----------

``make THREADS=14 signoff`` of commit 889b725 in a fresh clone with an
empty build folder, uninterrupted, started 22:45 UTC. The partition's
inputs are top-16r's, and it repeated its figures::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's flow printed::

    placement pull list_ready to u_sort.u_pass.eop_pass* u_regs.passes*: 19 buffers removed, 65 cells moved to (178.8, 244.6), the farthest 187.1 um away
    split clknet_1_1__leaf_clk: 10 buffer loads over 32.7 by 114.4 um, 5 moved to clkbuf_1_1__f_clk_split
    long gate-tree nets split: 1

.. list-table:: The top's stages, top-16r against top-17r (flow's readings at SS)
   :header-rows: 1

   * - stage
     - top-16r
     - top-17r
   * - placement, setup
     - -141.51 ps
     - -222.41 ps (``u_regs.wload_max``)
   * - clock tree, setup and hold
     - +5.82, -0.11 ps
     - +8.67, +1.33 ps
   * - global route, setup and hold
     - +7.86, -0.19 ps
     - +10.50, +1.54 ps
   * - ECO rounds 1 to 3, setup
     - -19.49, -15.62, -15.04 ps
     - -18.68, -2.20, +4.31 ps
   * - ECO's last reroute, setup and hold
     - -18.57 ps
     - -2.12, +1.01 ps

At the tree stage the estimate put the registers at 358.5 to 403.2 ps
(spread 44.7 ps), the gated ones at a mean of 373.4 ps and the free ones
at 376.8 ps.

The top failed slack, clocks, electrical and record::

    FAIL  electrical   18 of 19 items passed, 361 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: list_ready
    FAIL  slack        61 of 63 items passed, 363 s
            fail setup/func/SS: -0.002221 ns (at least 0), list_ready to u_regs.cycles[16]_reg/D; 5 of 19079 endpoints miss, by 0.00718 ns in all
            fail setup/mbist/SS: -0.002221 ns (at least 0), list_ready to u_regs.cycles[16]_reg/D; 5 of 18979 endpoints miss, by 0.00718 ns in all
    FAIL  clocks       21 of 24 items passed, 754 s
            fail slew/func/TT: 60.216 ps (at most 60), u_merge.g_fifo[2].g_entry[10].last_reg/CLK; 1 of 8294 pins over
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 754, recorded as 752 (within 0.02)
            fail setup_slack_ns: -0.002221, recorded as 0.024943 (within 0.0187)
    SIGNOFF FAIL plb_top (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Hold passes at +1.01 ps, and power reads 211.76 mW. Bench (16 of 16),
coverage, mutants (survivors 6, 15, 103 and 108), gatesim, drc, lvs,
crossings and the rest pass.

.. list-table:: The top's sign-off, top-16r against top-17r
   :header-rows: 1

   * - figure
     - top-16r
     - top-17r
   * - worst setup at SS
     - -10.84 ps, ``u_regs.passes[7]``
     - -2.22 ps, ``u_regs.cycles[16]``
   * - failing endpoints, func
     - 4, -22.1 ps in all
     - 5, -7.18 ps in all
   * - worst clock slew at TT
     - 61.58 ps, 4 pins
     - 60.22 ps, 1 pin
   * - hold at FF
     - +1.04 ps
     - +1.01 ps
   * - cell area
     - 6,315.8 um2
     - 6,274.1 um2
   * - electrical
     - pass
     - list_ready without its input buffer

Setup. The worst path runs from ``list_ready`` through an inverter, an
OR3 and an OR4 of the pass-end condition, placed beside the merger by the
pull, and then through eight buffers (about 200 ps) down to the result
registers of ``u_regs`` 150 um south, which the same condition loads. The
capture clock reaches ``u_regs.cycles[16]`` at 354.4 ps, and the port's
input delay counts from a gated register of the merger at 416.6 ps. With
the pass counter pulled along, the counter no longer fails, and the other
100 result registers take its place at a smaller miss. Next step: keep
all of the pass-end loads of ``u_regs`` (overflow, passes, cycles, pairs,
wload_max) with the pass count, since they are read only through the
register port; not tried.

Electrical. The placement pull counted list_ready's input buffer
(``input95``, a BUFx2 from buffer_ports) among the cone's buffers and
removed it, so list_ready drives an inverter and an OR2 directly. Top-16r's
pull, of the pass count alone, removed 13 buffers and kept it. The pull
now leaves alone a buffer on any signal net with a port (after 889b725). A
first version that looked at every net removed every moved cell from the
pull, since supply nets have ports too: the placement of top-17r's pin
database printed "18 buffers removed, 0 cells moved". With signal nets
only it printed "18 buffers removed, 65 cells moved to (178.8, 244.6)",
and ``input95`` still drove list_ready. That placement was not carried
further.

Clock slew. The split of the gates' tree took one net, and the slew miss
fell to 60.216 ps on one pin, a gated register of the merger's FIFO
behind its gate's leaf buffer. At the tree stage 17 of the FIFO's clone
gates stayed over the flow's 50 ps limit at SS at every gate and leaf
size tried, so the cause is at the gates' leaves and not in the gates'
tree.

Own checks, on the same databases, after sign-off::

    FLAT func SS setup WNS 2.7 ps TNS 0.0 ps PASS
    FLAT func FF hold WNS 1.0 ps TNS 0.0 ps PASS
    FLAT shift SS setup WNS 1155.3 ps TNS 0.0 ps PASS
    FLAT mbist SS setup WNS 2.7 ps TNS 0.0 ps PASS
    plb_top register latency spread      66.0 ps at SS    54.7 ps (382.4 to 437.0 ps, mean 413.1 ps)   PASS
    plb_top register mean latency        420.0 ps at SS   mean 413.1 ps                                PASS
    plb_top SRAM clock pins              register range   384.9 to 424.8 ps                            PASS
    plb_top hold buffers                 3000             1204                                         PASS

The register spread is back within 66 ps (top-16r 97.6 ps), so the split
of the gates' tree closes that miss in a full run. The taps read -5.5 to
+9.5 ps. Flat timing, which times both levels' netlists, passes setup at
+2.7 ps on the paths on which the top's sign-off, with the partition's
timing views, reads -2.22 ps; the difference was not followed. Scan shift
(14 and 84 chains), xcheck at both levels, ``make targets`` (SLVT 9.6% and
5.8%), the hand-off, ``plb_top-check`` (1,372 of 1,372 registers within 40
um) and the bad-input tests read so far pass. The last bad-input tests
and make's end were not read before this record was written.

Picture of the final database, with the clock nets drawn:
runs/plb_top_final_small_top17r.png (``scripts/clock_image.tcl``,
resolution 0.35).
