Shift-mode paths between clk and cfg_clk
========================================

In shift mode both clocks come from one 100 MHz tester clock, so
``constraints/plb_top.shift.sdc`` times clk and cfg_clk as two 10 ns clocks
with no exception between them. The cfg_clk side of the top is the register
port in ``u_regs``: 88 scan flops and the two flops of its reset
synchronizer. The scan flops end chain 27 behind the lockup latch
``scan_lockup_27`` (Tavira-PLB specification, Scan), a DLL cell that is
transparent while its clock is low and sits on the clock leaf of the chain's
last clk flop. For top-5d the clock stage also
put a chain of BUFx12 cells (``cfg_clk_balance_*``) after the cfg_clk port
(``balanced_clocks {cfg_clk}``), so that cfg_clk's registers get clk's mean
latency. The top's run record gives 20 buffers from placement parasitics,
and top-5d's final database holds 19.

We list every path between the two clocks that shift mode times on top-5d,
with and without that chain, say why each one is timed while ``scan_en`` is
high, and give the mend at its cause.

Sessions
--------

All figures come from top-5d's final database and SPEF (flow at commit
27f8d79, route-3's partition views), on copies outside the build folder.
Each corner has an ``openroad`` session of its own, as in sign-off:
``read_libraries {SS}`` or ``{FF}`` from ``flow/common.tcl`` (LVT, RVT and
SLVT cells, the three fakeram views, the partition's view), ``read_db``,
``read_spef``, ``set clock_tree_built 1`` and ``read_sdc`` of the shift
constraints. Paths were listed with::

    find_timing_paths -from [get_clocks clk] -to [get_clocks cfg_clk] -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint

and the same for ``max`` and for the other direction. A session takes
about 2.5 minutes.

The kit's clock gates give the rising CLK to GCLK arc only as a default arc,
beside a falling arc conditioned on ``ENA + SE``. With ``scan_en`` held at
the port, OpenSTA keeps only the falling arc, so the 4,710 scan flops behind
the 83 gates get no rising edge. In that form our sessions timed 3,544 of the
8,254 scan inputs, and clk's mean arrival, which places every port budget,
read 473.7 ps at SS instead of 534.7 ps. Our sessions therefore hold the
case value on the SE pins of the scan flops instead of the port. They then
give sign-off's shift figures to the picosecond (hold -133.2 ps at SS and
-92.0 ps at FF, ``scan_out[27]`` hold +166.6 and +70.0 ps), and sign-off
itself times all 8,254 scan inputs. In this form ``scan_en`` starts paths
to the clock gates and the partitions, which the figures for the whole mode
leave out. Those then equal sign-off's as well (247 hold misses at FF,
-2,604.8 ps in all). ``scripts/flat_timing.tcl`` already reads edited copies
of the sequential Liberty for the same reason.

For the figures without the chain, ``remove_buffers`` took the 19 instances
by name from a copy of the database, each name an argument of its own. A
list in one argument is not found, and the command then removes every
buffer of the design. The chain stood at the clock root buffer, so the SPEF
copy connects the port net's last node to ``clkbuf_0_cfg_clk/A`` and drops
the chain's own nets.

.. list-table:: Clock arrivals, top-5d
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk, mean over its registers
     - 534.7 ps
     - 326.2 ps
   * - cfg_clk, mean, with the chain
     - 502.8 ps
     - 301.8 ps
   * - cfg_clk, mean, chain removed
     - 79.3 ps
     - 46.1 ps
   * - cfg_clk root buffer input (late), with and without the chain
     - 463.1 and 10.5 ps
     - 277.6 and 5.7 ps

Paths between the clocks
------------------------

Slacks are in ps, with the chain (top-5d as built) and with it removed.
Setup is at SS, and hold is given at SS and FF, since sign-off checks both.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst path
     - setup SS
     - hold SS
     - hold FF
   * - scan link into the cfg_clk flops, clk to cfg_clk
     - 1
     - ``scan_lockup_27/Q`` to ``u_regs.wdata_q[23]_reg/SI``
     - 4,343.3 / 3,943.8
     - 5,398.3 / 5,845.8
     - 5,234.4 / 5,504.3
   * - scan tail to ``scan_out[27]``, cfg_clk to clk (output delay on clk)
     - 1
     - ``u_regs.wdata_q[29]_reg/QN`` to ``scan_out[27]``
     - 5,774.4 / 6,221.9
     - 166.6 / -232.9
     - 70.0 / -171.4
   * - register data, cfg_clk to clk, D pins
     - 94 (``scratch``, ``hold``, ``radius_sq``, ``pass_beats``) from 47
       (``wdata_q``, ``addr_q``, ``we_q``)
     - ``u_regs.wdata_q[24]_reg`` to ``u_regs.scratch[24]_reg/D`` (hold),
       ``addr_q[7]`` to ``hold[10]`` (setup)
     - 9,166.0 / 9,613.5
     - 111.1 / -288.4
     - 55.1 / -186.3
   * - read data, clk to cfg_clk, D pins
     - 32 (``cfg_rdata``) from 32 (``hold``)
     - ``u_regs.hold[14]_reg`` to ``u_regs.cfg_rdata[14]_reg/D``
     - 9,712.8 / 9,313.4
     - -7.6 / 439.9
     - -28.9 / 241.0
   * - synchronizer input, cfg_clk to clk
     - 1
     - ``u_regs.xreq_reg`` to ``u_regs.u_xreq_sync.meta_reg/D``
     - 9,681.1 / 10,128.7
     - 112.2 / -287.3
     - 54.7 / -186.8
   * - synchronizer input, clk to cfg_clk
     - 1
     - ``u_regs.xack_reg`` to ``u_regs.u_xack_sync.meta_reg/D``
     - 9,807.9 / 9,408.5
     - -6.8 / 440.8
     - -24.9 / 245.0
   * - resets
     - none between the clocks
     - ``rst_n`` reaches 798 clk data pins and no cfg_clk one, ``cfg_rst_n``
       11 cfg_clk pins and no clk one
     -
     -
     -

The chain does not balance what it was meant to. It brings cfg_clk's mean
to clk's, but the clk registers of ``u_regs`` sit on early leaves (248 ps
at FF against cfg_clk's 320 ps), so with the chain the read data and the
acknowledge synchronizer miss hold (top-5d's sign-off, shift at FF)::

    Startpoint: u_regs.hold[14]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.cfg_rdata[14]_reg
              (rising edge-triggered flip-flop clocked by cfg_clk)
                                           -0.0289   slack (VIOLATED)

Without it, the register data, the request synchronizer and the scan tail
miss hold instead, by up to 288.4 ps at SS.

Why each group is timed with scan_en high
-----------------------------------------

**Scan link.** This is a real shift path. The lockup latch opens on the
falling edge of its clk leaf, so the cfg_clk flop takes a bit that was set
half a period earlier and holds for half a period after its own edge. Its
slack stays above 3.9 ns with or without the chain, and it needs no
change.

**Scan tail.** Also a real shift path. The last cfg_clk flop drives
``scan_out[27]`` through the test-mode AND gate, and the port's budget is
counted from clk's mean arrival (``-min 0``). A cfg_clk launch ahead of
clk's mean therefore misses output hold by the difference. The chain hid
this one.

**Register data, read data and synchronizer inputs.** These are functional
capture paths into the D pins of scan flops. With SE high the SDFH cell
loads SI (its next state is ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` on the
inverted output), so no D input is captured while shifting. The shift
constraints do hold ``scan_en`` at 1, and every one of the 8,254 SE pins
reads 1 in the timer. The kit's Liberty, however, gives each D check three
times: under ``!SE * SI``, under ``!SE * !SI``, and once without a
condition. OpenSTA turns off the two conditioned checks and keeps the third,
so every D path stays timed (8,246 D endpoints in shift mode). For one
flop::

    u_regs.cfg_rdata[14]_reg/CLK -> D  hold  cond {}         disabled_constant 0
    u_regs.cfg_rdata[14]_reg/CLK -> D  hold  cond {!SE*!SI}  disabled_constant 1
    u_regs.cfg_rdata[14]_reg/CLK -> D  hold  cond {!SE*SI}   disabled_constant 1

The two-stage synchronizers (``plb_sync``) have no test input. Their flops
are scan flops, stitched first stage then second, so while shifting they
only pass scan data, and their D inputs are functional paths like the rest.

**Resets.** With ``test_mode`` high each ``plb_reset_sync`` passes its port
straight through, so the clk-domain resets come from ``rst_n`` and the
cfg_clk ones from ``cfg_rst_n``. These paths are bounded by
``set_max_delay 10000`` with no hold check, and each port reaches only its
own domain. The synchronizer flops, which are not scan flops, stay within
their domain, and the case value blocks their outputs.

Mends
-----

(a) **Scan tail: a lockup latch on the tail's own clock.** A second DLL
latch, clocked from the last cfg_clk flop's clock net, goes between that
flop and the ``scan_out[27]`` gate. The bit then leaves on cfg_clk's falling
edge and is held through clk's next rising edge. The scan shift bench
samples ``scan_out`` a quarter period after the falling edge, while the
latch is transparent, so it sees the same bit as now. We timed this on a
copy of the database with the latch (``scan_lockup_27_out``, DLLx1) placed
at the scan output gate. Its two new nets carry pin loads only. Another way
is to start chain 27 with the cfg_clk flops behind ``scan_lockup_27`` on
cfg_clk. This keeps one latch, but we did not time it.

(b) **Functional D paths: turn off the default D check while shifting.**
In the shift constraints, after the mode's case values::

    # SCAN FLOP DATA INPUTS
    # While scan_en is high every scan flop loads SI, so no D input is captured.
    # The kit's scan flops check D under !SE conditions, which the case value
    # turns off, and once more without a condition, which the timer keeps.
    set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

This removes exactly the 8,246 D checks. Every scan input stays timed. The
timer's own switch for default arcs (``sta_cond_default_arcs_enabled 0``)
is not a substitute, because it removed every hold check of the design
(worst hold read as infinite).

(c) **Chain.** Neither mend needs cfg_clk to arrive with clk, so
``balanced_clocks {cfg_clk}`` and the balance step in the clock stage can
go. In functional mode the crossings are bounded with
``-ignore_clock_latency`` and have no hold check, and the register port's
budgets count from cfg_clk's own mean arrival, so the chain does nothing
there but draw power at 200 MHz and add 19 stages of variation.

We ran sign-off's timing checks (``signoff run signoff/plb_top.toml --only
sdc,constrained,exceptions,slack -j 2``, 18 minutes) on an export of commit
0ee2de1 with mend (b) in its shift constraints and top-5d's database, chain
included::

    PASS  constrained  26 of 26 items passed, 1108 s
    PASS  exceptions   3 of 3 items passed, 1109 s
            note: paths through the arcs disabled at constraints/plb_top.shift.sdc:23 are not timed
    PASS  sdc          30 of 30 items passed, 1109 s
    fail hold/shift/FF: -0.092041 ns (at least 0), scan_in[13] to
         u_store.g_part[0].g_entry[0].value[2]_reg/SI; 138 of 10596 endpoints miss, by 1.281 ns in all

Top-5d's own run reads 247 of 18,842 shift endpoints missing at FF, by
2.605 ns in all, and 23 at SS (11 with the mend). The exceptions check
found no blanket. Its recorded figures change (32 exceptions against 31,
736 excepted endpoints against 2,346), so the next recorded run moves them
in ``runs/signoff.csv``.

Result
------

Top-5d's database with the chain removed and both mends in, against top-5d
as built (slacks in ps):

.. list-table::
   :header-rows: 1

   * - figure
     - top-5d
     - chain removed, no mend
     - chain removed, mends (a) and (b)
   * - paths between the clocks
     - 130 endpoints
     - 130 endpoints
     - 2 (the two scan links)
   * - scan link, setup SS / hold SS / hold FF
     - 4,343.3 / 5,398.3 / 5,234.4
     - 3,943.8 / 5,845.8 / 5,504.3
     - 3,943.8 / 5,845.8 / 5,504.3
   * - ``scan_out[27]``, setup SS / hold SS / hold FF
     - 5,774.4 / 166.6 / 70.0
     - 6,221.9 / -232.9 / -171.4
     - 1,324.2 / 4,665.1 / 4,779.4 (setup FF 1,204.7)
   * - worst crossing hold, SS / FF
     - -7.6 / -28.9
     - -288.4 / -186.8
     - 4,665.1 / 4,779.4
   * - shift mode, worst setup SS
     - 4,343.3
     - 3,943.8
     - 1,324.2
   * - shift mode, worst hold SS / FF
     - -133.2 / -92.0
     - -288.4 / -186.8
     - -133.2 / -92.0
   * - shift mode, hold misses and TNS at SS
     - 23, -595.6
     - 108, -20,852.3
     - 11, -541.8
   * - shift mode, hold misses and TNS at FF
     - 247, -2,604.8
     - 311, -15,866.6
     - 138, -1,280.6

With the mends in, no path needs cfg_clk balanced to clk. The closest
crossing is the scan tail's setup through its latch, 1,204.7 ps at FF,
against at least 3.9 ns on the scan link and 4.6 ns of hold on both. The
misses left in shift mode are the scan inputs at ``scan_in`` (-133.2 ps
into the sorted store's chain), as before, with no clock crossing in them.

Not checked
-----------

- The latch of mend (a) is an edit of the routed database without wires,
  and neither the placement nor the clock tree has seen it. The structure
  and crossings checks of sign-off were not run with it. Its name must be
  added to the allowed latches of the top's sign-off configuration.
- The other order of chain 27 (cfg_clk flops first) was not timed.
- Functional and BIST timing without the chain was not run. The figures
  above reason from the constraints, which ignore clock latency on the
  crossings.
- Sign-off ran on top-5d as built, with the chain and mend (b) only.
- The partition's shift constraints time their D pins in the same way. That
  is not a crossing and was not looked at.
- Top-5d's routing is unfinished (three router iterations), so the wire
  parasitics of the final layout will differ.
