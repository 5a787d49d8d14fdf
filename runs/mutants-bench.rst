Bench list order and mutant survivors
=====================================

The bench took the list beats of a pass apart into pairs and compared them
with the scoreboard as a set. A merger that sent one partition's lists out of
order, or an encoder that sent a set's tokens out of stream order, passed it.
The bench now also checks the order that the interface document fixes (List
stream order) on every pass of every run:

- each list is given to the partition whose home rows hold its h0, and a
  partition's lists must come with h0 never falling;
- a set that goes on in a second list must have filled the first with
  32 words, with the same SET token;
- every HIT partner must lie in the set's stream, and its place in the
  stream (slot R0 to R4, cell counted from the slot's first cell modulo 8,
  sorted index) must rise over all lists of the set.

How whole lists of different partitions interleave is left free, as the
interface leaves it. The slot map first, the end-of-pass beat last and one
list to a beat were checked before.

Each pass now also prints a digest of its list beats and of the clk edges
that took them (``pass N: list digest X``), so that two designs can be
compared beat for beat on the same stimulus.

Bad inputs
----------

Three patches in tests/cases/ keep every pass's pairs and break one rule
each. We applied each to a copy of rtl/ and ran the twelve bench runs in
Verilator 5.046 builds of our own, with the bench before this change and with
the new one::

    ERROR pass 0 beat 277: partition 0: list of set h0=192 after one of set h0=248
    ERROR pass 0 beat 188: HIT j=286 out of stream order in set h0=0
    ERROR pass 4 beat 40: partition 0: set h0=8 continues after a list of 20 words

.. list-table::
   :header-rows: 1

   * - patch
     - rule broken
     - bench before
     - new bench
   * - order_rows_reversed.patch (home rows swept y = 7 to 0)
     - lists of one partition
     - 12 of 12 pass
     - 10 runs fail (all but mbist and mbist_stuck)
   * - order_slots_reversed.patch (rows streamed R4 to R0)
     - tokens of one set
     - 12 of 12 pass
     - 10 runs fail
   * - order_short_lists.patch (lists closed at 20 words)
     - lists of one set
     - 12 of 12 pass
     - test=random fails (57 errors), the others pass

Every error in these runs was an order error, and no run found a wrong or
missing pair. The patches are run by hand. Neither the Makefile nor the
sign-off configuration names them yet.

Merger before and after its one-hot rework
------------------------------------------

With the new bench, the merger of commit c37600d (before the registered
one-hot selects of 13516e1) in place of the current one passes all twelve
runs. All 84 passes print the same list digest, cycle count and pair count
with either merger, so their list streams are equal beat for beat and edge
for edge on the bench's stimulus. This is a comparison on these runs, not a
proof of equivalence.

Random draws
------------

Every draw that stood in an array index, an increment or a call's arguments
is now made first, into a variable, in the written order. In the Verilator
5.046 build no draw was evaluated twice: ``count[rng.below(CELLS)]++`` keeps
the index in a temporary. The order of several draws inside one call's
arguments was Verilator's, though. ``particle_in`` drew the type and index
before the three coordinates, so a seed did not give the stimulus that the
code reads as. The
random passes of the random, regs, reset_clk, reset_cfg, reset_both, mode and
review runs changed; for example pass 0 of test=random went from 12,697 to
12,660 pairs. The fixed cases come from files and their figures are unchanged
(pass_cycles 8,430, pass_cycles_ordered 8,433, pass_cycles_spread 9,489,
window_load_cycles 5, mbist_cycles 2,573).

Run time
--------

The SRAM models match every planted fault's name against their own on
every read, which makes test=mbist_stuck take 25 to 30 s of the bench's
40 s. A version of the fault package that found the matching faults once per
model after each change of its list took the twelve runs from 32.9 s to
8.5 s (-O1 builds, same output), but it used an associative array of
queues, which Icarus cannot compile, and the scan shift simulation compiles
the same SRAM models with Icarus. It was taken back; the sign-off run of the
top's bench afterwards reports 42 s for its runs.

Mutant runs
-----------

``signoff run signoff/plb_top.toml --only lock,design,bench,coverage,mutants``
and the same for plb_sweep, each with -j 2 and its own --out, before this
change (commit 0ee2de1) and after it:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
     - survivors
     - mutant check
     - whole run
   * - before
     - plb_top
     - 28 of 30
     - 18 of 20
     - 6, 15, 103, 108
     - 1,377 s
     - 23.0 min
   * - before
     - plb_sweep
     - 29 of 30
     - 17 of 20
     - 1, 101, 103, 105
     - 1,040 s
     - 17.4 min
   * - after
     - plb_top
     - 28 of 30
     - 18 of 20
     - 6, 15, 103, 108
     - 1,413 s
     - 23.6 min
   * - after
     - plb_sweep
     - 29 of 30
     - 17 of 20
     - 1, 101, 103, 105
     - 976 s
     - 16.3 min

The draw follows the RTL's text, so both runs drew the same mutants, and the
bench change caught no survivor, since none of them shows at a port. The
after runs shared the machine with layout runs (load average about 11), so
their times do not show the faster mbist_stuck run. The top's after run
printed::

    PASS  mutants      2 of 2 items passed, 1413 s
      note: survivor 6 (all): rtl/plb_sched.sv:498: u_sweep3.u_lenc.pass_start stuck at 0 in 'rst || pass_start', in the logic of u_sweep3.u_sched.fifo_count
      note: survivor 108 (control): rtl/plb_wload.sv:311: 'requests_due < 3'(MAX_REQUESTS)' stuck at 1, in the logic of u_sweep2.u_wload.req_room

Survivors
---------

No bench test can show the survivors below, because none of them changes
what a port or register shows. We checked each by reading the logic, and
then applied each by hand to every partition (or to the top) and ran the
twelve runs with a monitor on the top's ports. Every transfer on the position
stream, the list stream and the register port came at the same edge with the
same data as without the mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port or register sees it
   * - top 6
     - plb_sched: the entry queue's pointers and count are not cleared at
       pass start
     - A pass ends only when the queue is empty, so its read and write
       pointers are equal at every pass start. The pointers only count
       relative to each other, and the head entry is read only while the
       count is not zero.
   * - top 15
     - plb_celltab: read address 16 instead of 0 during the cell-table clear
     - The read enables are low during the clear, and the register file
       ignores its read address when no read is enabled.
   * - top 103, partition 103
     - plb_sched: ``set_n`` loaded in every cycle but the one that starts a
       set's stream
     - The lanes take ``set_n`` only in the cycle after that start.
       ``held_count`` is loaded for the next set and then holds until its
       stream starts, which is at least a held-set fetch later, so
       ``set_n`` already holds the right count in that cycle.
   * - top 108
     - plb_wload: no cap of four requests in flight
     - In the round trip of one request the loader can send at most three
       window requests (a small request is the last chunk of one of the
       neighborhood's five rows, and moving to the next row takes a cycle)
       and one held-set request (the next waits for this set's words). A request delayed at a
       bank puts the next one in the store's queue, which lowers the request
       ready before a fifth one can go. In all twelve runs the cap never
       held a request back, with at most four in flight. Had it done so,
       only the cycle of later list beats could change, which the interface
       leaves free.
   * - partition 1
     - plb_wload: bit 8 of the count of rows R1 to R4 stuck at 0
     - A neighborhood is loaded whole only when it holds at most 256
       particles and its home row at least one, so each of R1 to R4 holds at
       most 255 and bit 8 is always zero. Larger neighborhoods take the
       chunked path, which does not read these counts.
   * - partition 101
     - plb_sweep: window half 1 also read whenever half 0 is read
     - The stream takes the read data of the half that it addressed, and
       every read of half 1 that is used comes with its own enable.
   * - partition 105
     - plb_wload: ``sum_slot`` loaded in every cycle but those of a loader
       boundary answer
     - The cell table answers one partition's rows at most every second
       cycle, and the slot counter already holds the coming answer's slot in
       the cycle before it, so ``sum_slot`` holds the same value when it is
       used.

What was not checked
--------------------

- The reasons above rest on reading and on twelve runs, not on a proof.
- The three bad inputs and the merger comparison were run with builds of our
  own, not by the sign-off command, and nothing repeats them.
- The bench still does not check that held sets are formed as the
  specification says (Held sets), only that each set lies in one home row
  and that its tokens keep the order of its stream.
