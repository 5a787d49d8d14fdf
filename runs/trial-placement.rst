Trial placement
===============

Both levels were taken through global placement at full size on their
designed floorplans (``make plb_sweep-place plb_top-place``, 8 threads). The
partition's views for the top (abstract LEF and one Liberty view a corner)
came from its placed database with ideal clocks.

Partition
---------

plb_sweep placed at 55.8% with every port register within 10 um of its pin
and the floorplan check clean. The worst setup paths are the scheduler's
range registers::

    worst slack max 54.81
    worst slack min 7.91
    u_sched.range_start[0]_reg/D (DFFHQNx1_ASAP7_75t_L)  892.81  838.00   54.81 (MET)

Top
---

The first top placement missed setup by 189 ps (TNS -1,030 ps). The worst
path ran from the ``rst_n`` pin on the south edge through the port gate of
``list_valid`` to its pin on the north edge, about 240 um. The SDC gave
``rst_n`` the 420 ps input budget of a clk-timed input as well as its
``set_max_delay``, so the gate was left 937.5 - 420 - 375 = 142 ps.

``rst_n`` is asynchronous: it may fall at any time, and the gate only has to
lower ``list_valid`` and ``pos_ready`` before the next clk edge, less the
receiver's 375 ps output budget. The resets now carry no input delay and are
bounded by their ``set_max_delay`` alone (562.5 ps to the port gates), with
the reason in the SDC (commit b8ef1a2). Sign-off's early run accepts them as
asynchronous inputs timed by set_max_delay.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - trial-1
     - -189
     - -1,030
     - rst_n to list_valid gate
   * - trial-2
     - -35.8
     - -1,341
     - list_ready to u_merge.list_data

The paths left start at ``list_ready``::

    u_merge.list_data[127]_reg/D (DFFHQNx1_ASAP7_75t_L)  892.94  928.72  -35.77 (VIOLATED)
    u_sort.u_pass.pass_cycles[30]_reg/D (DFFHQNx1_ASAP7_75t_L)  901.69  930.67  -28.98 (VIOLATED)

``list_ready`` fans out to the merger's 128-bit output register enable and,
through the end-of-pass handshake, to the pass cycle counter. Both are within
5% of the period. The fixes are in the RTL: register the end-of-pass
handshake into ``plb_pass``, and load the output register through a clock
gate whose enable is the only load of ``list_ready``.

The die came out 295 x 246 um against the plan's estimate of 265 x 235 um,
because the partitions' cells take 3,306 um2 against about 2,650 estimated and
the spine is 121 um wide.

Not run here: clock trees, global and detailed routing, hold at the fast
corner, and the placement of scan chains.
