First mutant check
==================

``signoff run signoff/plb_top.toml --only lock,design,bench,mutants`` at commit
7741927 passed the bench on the RTL (16 of 16 items) but failed the mutant
check before any mutant was drawn::

    ERROR mutants      0 of 1 items passed, 225 s
      error run: with no mutant on, run test=workload of plb_tb does not pass
      on the RTL as Yosys reads it: BENCH FAIL (748 errors), after: 1305.469 ns
      ERROR pass 0 beat 1: slot-map beat 0 is d600011000001e4d018002be49c0018c,
      expected d6cd00803c8f8ad2b4188451c019618c

Only the slot-map beats differed; the pair set and the end-of-pass beat were
right. Every beat carried the right first slot and the same stale bits above
it, so the write of slots 1 to 10 was lost. Those slots were written in
``plb_scatter`` at a variable part-select, ``slots[11 * slot_count +: 11]``.
Verilator reads it as written; the netlist that Yosys built from it did not
write those bits.

The fix writes the slot through a loop of constant part-selects, one
``slot_count`` compare each, which is the same logic (commit 2687863). The
plb_sweep configuration also lacked the top's macro models, which its bench
builds.

.. list-table::
   :header-rows: 1

   * - run
     - top mutants
     - partition mutants
   * - before
     - error, no mutant drawn
     - error, bench did not build
   * - after the fix
     - pass, 6 survivors
     - pass, 6 survivors
   * - after new bench passes (5823f90)
     - pass, 28 of 30 and 18 of 20 control
     - pass, 29 of 30 and 17 of 20 control

The survivors left after the new passes change nothing at a port or
register: an idle SRAM address pin during the cell-table clear, an extra read
of the idle window half, a register that is reloaded only in cycles whose
value is never sampled, and a request cap that the loader's own spacing never
reaches. They are listed with their reasons in the README.

The trial synthesis of the top ran before this fix and its netlist was not
simulated, so whether the flow's netlist had the same fault was not checked.
Gate-level runs are part of the first full pass.
