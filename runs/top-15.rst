Top-15: the register port's acknowledge from a register, laid out with the other mends
=======================================================================================

Commit a086287 makes ``cfg_ack`` the acknowledge register ``ack_q``
itself, loaded on the capture edge with the inverse of ``rst_at_cfg``
(doc/spec.rst, Register port and crossing). Before it, ``ack_q`` was gated
with ``rst_at_cfg`` in the offer state, so a clk reset in the last 2.25 ns
before a cfg_clk edge withdrew an acknowledge that a requester using the
port's whole output budget had already taken, and the port then asked for
the access again. The change is to the top's RTL only. With the four mends
of runs/top-14.rst it makes the second exception to the RTL freeze, laid
out by one new run of both levels.

Bench case
----------

``clk_reset_after_ack`` (commit c8fc787, six rounds in test=reset_clk)
raises a SCRATCH write, drops rst_n 1.63 ns or a random 0.05 to 2.14 ns
before the cfg_clk edge after ``cfg_ack`` rose, and holds it for 4, 18 or
20 clk cycles. The requester takes ``cfg_ack`` 2.25 ns before each edge and
leaves a RADIUS_SQ write of 0xABC on its idle inputs. In three rounds a
PASS_BEATS write of 0x100 follows as soon as it sees ``cfg_ack`` low. The
check that ``cfg_ack`` changes only on cfg_clk edges lost its exception
for a fall with rst_n, and the checks for a rise in a clk reset now judge
the edge on which ``cfg_ack`` rose.

On b7d4a1d test=reset_clk read BENCH FAIL with 33 errors, among them::

    ERROR cfg_ack was 1 2.25 ns before the cfg_clk edge at 113349.668 ns and 0 at the edge, in a 4-cycle clk reset 1.63 ns before the edge after cfg_ack rose for a SCRATCH write
    ERROR cfg_ack rose with cfg_req low, seen at the cfg_clk edge at 113379.687 ns, after a 4-cycle clk reset 1.63 ns before the edge after cfg_ack rose for a SCRATCH write
    ERROR RADIUS_SQ read 00000abc after a 20-cycle clk reset 1.63 ns before the edge after cfg_ack rose for a SCRATCH write, expected 00010000: no access is performed with the inputs of an idle port
    ERROR PASS_BEATS read 000003ff after a 4-cycle clk reset 1.63 ns before the edge after cfg_ack rose for a SCRATCH write and a PASS_BEATS write, expected 00000100: the write raised once cfg_ack was low was not performed

On a086287 the bench passes 16 of 16 items, and ``signoff run
signoff/plb_top.toml --only lock,design,bench,coverage,mutants -j 2`` read
PASS for all five (survivors 6, 15, 103 and 108, release 1.2's). The
twelve runs took 42 s in all against the 40 s allowance, which sign-off
notes and does not fail.

Run top-15r
-----------

``make THREADS=14 signoff`` of commit a086287 in a fresh clone with an
empty build folder, uninterrupted, started 00:33 UTC. The partition's
inputs are top-14r2's, and it repeated top-14r2's figures exactly::

    SIGNOFF PASS plb_sweep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top failed slack and record::

    FAIL  slack        61 of 63 items passed, 246 s
            fail setup/func/SS: -0.022039 ns (at least 0), list_ready to u_sort.u_pass.eop_pass[5]_reg/D; 7 of 19076 endpoints miss, by 0.08279 ns in all
            fail setup/mbist/SS: -0.022039 ns (at least 0), list_ready to u_sort.u_pass.eop_pass[5]_reg/D; 7 of 18976 endpoints miss, by 0.08279 ns in all
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 750, recorded as 752 (within 0.02)
            fail setup_slack_ns: -0.022039, recorded as 0.024943 (within 0.0187)
    SIGNOFF FAIL plb_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The two endpoints fewer under exceptions are ``cfg_ack`` in func and
mbist, which rst_n no longer reaches through logic now that ``cfg_ack`` is
a register. The setup miss is the cause to mend.

Cause of the setup miss. The seven failing endpoints are bits of the pass
count ``eop_pass`` in plb_pass, loaded on ``pass_end``, which is the
condition of the end-of-pass beat and so contains ``list_ready`` in the
same cycle. On top-14r2 every bit of ``eop_pass`` sat beside the merger's
output stage near the list port (x 178 to 181 um, y 244 to 246 um), and
the family of paths had +47.5 ps. Here bits 0 and 1 were placed 100 to
150 um south (y 92 and 133 um), next to ``u_regs.passes`` (y 70 to 81 um),
and the increment's carry gates went with them. The path from
``list_ready`` (its pin at y 253 um) now runs down to an OR2x6 at y 121
um and back up to bits 2 to 7 at y 229 um, with 32.8 and 44.3 ps in two
wires alone. The ECO's rounds read setup -32.54, -14.12 and -11.26 ps, and
its last reroute -21.95 ps, with this path worst each time, so sizing and
buffering on the routed database do not mend it. The counter's bits have
to stay together beside the merger, for example by placing the top's
pass-count registers in the port band with the other list-stream
registers, before the next run. This was read from the ECO's output
database (placement and one timing report at SS), not tried.

Margins that pass but are thinner than top-14r2's: hold +0.05 ps at FF
(``u_merge.g_fifo[3].g_entry[1].value[50]`` to the next entry's SI, in
func, shift and mbist; the ECO's last Vt swap brought it from -2.07 ps),
and the worst clock slew at TT 59.20 ps against 60 ps
(``u_merge.g_fifo[3].g_entry[10].value[16]_reg/CLK``).

The ECO's register-tree buffer now sizes itself again when every tap is
early (commit beb907f): round 2 read the registers' mean at 427.2 ps and
replaced the root buffer, after which the ECO's estimate read 402.4 ps
with the taps at -5.8 to +2.5 ps.

Own checks, on the same databases, after sign-off::

    FLAT func SS setup WNS -14.7 ps TNS -37.7 ps FAIL
    FLAT func FF hold WNS 0.0 ps TNS 0.0 ps PASS
    FLAT shift SS setup WNS 1137.0 ps TNS 0.0 ps PASS
    FLAT mbist SS setup WNS -14.7 ps TNS -37.7 ps FAIL
    plb_top register latency spread      66.0 ps at SS    99.8 ps (371.4 to 471.3 ps, mean 402.5 ps)   FAIL
    plb_top register mean latency        420.0 ps at SS   mean 402.5 ps                                PASS
    plb_top SRAM clock pins              register range   380.2 to 408.7 ps                            PASS
    plb_top tap u_sweep2                 10.0 ps at SS    -5.7 ps (181.4 ps against 187.1 ps)          PASS
    plb_top hold buffers                 3000             1467                                         PASS

Flat timing fails on the same setup paths. Flat hold reads 0.0 ps, the
margin that sign-off's +0.05 ps leaves. The register mean now passes
(402.5 ps, top-14r2 438.7 ps), so the root buffer's correction works in a
full run. The spread misses by 33.8 ps: the latest registers arrive at
471.3 ps, about as late as on top-14r2 (474.3 ps), while the mean moved
36 ps earlier. This fits the gated branches' lag that runs/top-14.rst
describes, since no step balances the gated registers against the free
ones. The gated and free means were not read for this run. Scan shift (14
and 84 chains), xcheck at both levels, ``make targets`` (SLVT 9.6% and
7.1%), the hand-off, ``plb_sweep-check``, ``plb_top-check`` (1,372 of
1,372 partition-facing registers within 40 um), and every own check's bad
inputs passed. ``make signoff`` ended with rc 2 at 05:03 UTC, 4 h 30 min
after it started.

Not done for this run: ``signoff run --record``, since the top fails
slack. The mend of the setup miss and of the spread was not tried.

Picture of the final database, with the clock nets drawn:
runs/plb_top_final_small_top15r.png (``scripts/clock_image.tcl``,
resolution 0.35).
