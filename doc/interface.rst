Tavira-PLB interface
====================

This document gives what is seen at the ports and registers of ``plb_top``
and of its partition ``plb_sweep``. The function behind them is in the
specification.

plb_top ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - main clock, 1.0667 GHz
   * - rst_n
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - cfg_clk
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to clk
   * - cfg_rst_n
     - in
     - 1
     - async
     - cfg_clk-domain reset, active low
   * - pos_valid
     - in
     - 1
     - clk
     - position beat valid
   * - pos_ready
     - out
     - 1
     - clk
     - position beat taken on a clk edge with pos_valid and pos_ready high
   * - pos_data
     - in
     - 128
     - clk
     - two particle records, particle 0 in 63:0
   * - list_valid
     - out
     - 1
     - clk
     - list beat valid
   * - list_ready
     - in
     - 1
     - clk
     - list beat taken on a clk edge with list_valid and list_ready high
   * - list_data
     - out
     - 128
     - clk
     - slot-map, list or end-of-pass beat
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - register request, four-phase
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - cfg_addr
     - in
     - 16
     - cfg_clk
     - byte address; bits 1:0 are ignored
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - access done; cfg_rdata valid while high
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - read data
   * - test_mode
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - static in func and mbist
     - scan shift enable
   * - scan_in
     - in
     - SCAN_CHAINS
     - clk
     - chain inputs, the top's own chains first, then the partitions'
   * - scan_out
     - out
     - SCAN_CHAINS
     - clk
     - chain outputs; low while test_mode is low
   * - mbist_en
     - in
     - 1
     - static
     - memory BIST mode
   * - mbist_done
     - out
     - 1
     - clk
     - all BIST controllers finished
   * - mbist_fail
     - out
     - 1
     - clk
     - some macro failed

Stream ports
~~~~~~~~~~~~

Both streams are valid/ready. The source holds data and valid until the beat
is taken, and valid never depends on ready. ``pos_ready`` is low in reset,
while the cell table is cleared after a clk reset, in mbist and shift mode,
and from the last beat of a pass until its end-of-pass beat is taken.
``list_valid`` is low in reset. A beat offered on ``list_data`` is held until
taken, with any back-pressure.

Register port
~~~~~~~~~~~~~

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds all four until ``cfg_ack`` rises. It then lowers
``cfg_req``, and may change the other inputs, and ``cfg_ack`` falls after
``cfg_req`` is low. The next request may start once ``cfg_ack`` is low. The
inputs may change up to 2.25 ns after a cfg_clk edge and ``cfg_ack`` and
``cfg_rdata`` are valid 2.25 ns before one. An access is acknowledged only
when neither domain is in reset. A request raised while cfg_rst_n is low is
not taken; it is taken after the reset ends if it is still held.

``cfg_ack`` changes only on cfg_clk edges, apart from a fall with
cfg_rst_n. It does not rise from the fall of rst_n until the second cfg_clk
edge after rst_n rises. An access whose ``cfg_ack`` had not risen when rst_n
fell is performed after the release and acknowledged then. An access whose
``cfg_ack`` had risen is finished, even if rst_n falls in the cycle after,
and ``cfg_ack`` stays high until ``cfg_req`` is low. The clk reset then
clears that register as it clears any earlier write.

plb_top registers
-----------------

All registers are 32 bits wide and sit in the clk domain. Unused bits read
zero and writes to read-only registers or to unlisted addresses are ignored;
an unlisted address reads zero. No register has a read side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x504C4201
     - block identifier
   * - 0x0004
     - PASS_BEATS
     - RW
     - 0x3FF
     - 9:0 beats per pass minus one; a pass has 2 x (PASS_BEATS + 1)
       particles
   * - 0x0008
     - RADIUS_SQ
     - RW
     - 0x10000
     - 19:0 list radius squared, in units of 64^2 coordinate units
   * - 0x000C
     - STATUS
     - RO
     - 0
     - 0 INIT (cell table being cleared), 1 BUSY (a pass is running),
       2 MBIST_DONE, 3 MBIST_FAIL, 7:4 window-overflow flags of the last
       pass (partition 3 to 0), 15:8 passes finished since reset, modulo 256
   * - 0x0010
     - PASS_CYCLES
     - RO
     - 0
     - clk cycles of the last finished pass, from the edge that took its
       first beat to the edge that took its end-of-pass beat
   * - 0x0014
     - PAIRS
     - RO
     - 0
     - pairs listed in the last finished pass
   * - 0x0018
     - WLOAD_MAX
     - RO
     - 0
     - largest conflict-free window-load round trip of the last finished
       pass, in clk edges, 8 bits per partition (7:0 partition 0); 0 for a
       partition that had no unwaited window load in the pass
   * - 0x001C
     - MBIST_FAIL
     - RO
     - 0
     - 23:0 sticky fail bit of each macro, in the order of the BIST map
   * - 0x0020
     - SCRATCH
     - RW
     - 0
     - free for the software

``PASS_BEATS`` and ``RADIUS_SQ`` are copied when the first beat of a pass is
taken. A write during a pass takes effect from the next pass and reads back
at once. ``PASS_CYCLES``, ``PAIRS``, ``WLOAD_MAX`` and ``STATUS`` bits 7:4 and
15:8 change together in the cycle that the end-of-pass beat is taken, on the
clk edge that takes it, which is also the edge at which BUSY falls. A read
that meets that cycle returns either all old or all new values of a register,
and which is free.

List stream order
-----------------

A pass leaves the list stream as its slot map, its lists and one end-of-pass
beat, in that order. Each partition writes its lists into its own list buffer
in sweep order. The merger forwards whole lists and takes the partitions in
round-robin order among those that hold a list. When a partition's list is
ready depends on its sweep, which no port shows, so the interleaving of lists
from different partitions is free. The rest of the order is fixed.

A list belongs to the partition whose home rows hold its first held particle
h0, which is partition z / 2 for the cell (x, y, z) of sorted index h0. The
list's set is h0 to h0 + n - 1 from its SET token, all in one home row, and
xa is the x of the cell of h0. Tokens, list words and the stream of a set are
the specification's (List encoding, and Sweep, Stream).

.. list-table::
   :header-rows: 1

   * - order
     - rule
   * - beats of a pass
     - Every slot-map beat, in slot order, comes before the first list beat.
       The end-of-pass beat follows every list of the pass and is its last
       beat.
   * - words in a beat
     - A beat carries words of one list only. A list starts in bits 63:0, and
       a list of an odd number of words ends with a null word, all 64 bits
       zero, in bits 127:64.
   * - beats of a list
     - The beats of a list follow one another, with no beat of another list
       between them.
   * - lists of one partition
     - Lists leave in the partition's sweep order, so h0 never decreases from
       one list of a partition to its next. The sets of one partition are
       disjoint runs of sorted indices.
   * - lists of one set
     - A set whose tokens need more than 32 words leaves as several lists,
       each led by the same SET token, one after another among its
       partition's lists. Every list of the set but the last holds exactly 32
       words.
   * - tokens of one set
     - HIT tokens follow the set's stream across all its lists: slots R0 to R4
       in turn, in each slot the cells from xa (R0) or xa - 1 (R1 to R4)
       upward modulo 8, and in each cell the sorted indices upward.
   * - lists of different partitions
     - Free. Whole lists of different partitions may interleave in any order.
   * - time between beats
     - Free. ``list_valid`` may be low between any two beats.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a pass
     - taken at once, used from the next pass
   * - register read at the end of a pass
     - old or new value, either is allowed
   * - register access in mbist mode
     - served; the BIST does not touch the registers
   * - register access during the cell-table clear
     - served
   * - two partitions read one bank in one cycle
     - round-robin by bank; the loser waits one cycle; both ranges arrive
       whole and in order, only later
   * - lists of several partitions ready together
     - whole lists, the partitions taken in round-robin order; which list
       leaves first is free, as List stream order says
   * - list back-pressure
     - the merger holds its beat, the partitions' list buffers fill, and the
       sweep stalls; no word is lost or repeated
   * - rst_n during a pass
     - the pass is abandoned with no end-of-pass beat, as the specification's
       reset table says
   * - cfg_rst_n during an access
     - see the specification's reset table
   * - beats offered before pos_ready rises after a reset
     - not taken

plb_sweep ports
---------------

Every port but ``clk`` and the scan ports is registered inside the partition
next to its pin. On the top's side, every partition output is registered once
by ``plb_top`` in the spine, and every partition input comes straight from a
register of the spine unit that drives it, so every signal crossing the
partition edge goes register to register.

The channels across the edge move one word in every cycle in which valid is
high; valid is never held waiting. Where a channel has a ready, the receiver
drives it from a register and lowers it while it has fewer than 8 free
entries, and the sender starts a word only in a cycle in which the ready at
its input register is high. Up to 7 words may then still arrive after ready
falls, and the receiver always takes them. Channels without a ready carry
answers that the receiver asked for and has room for.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the top's partition reset register
   * - win_req_valid, win_req_ready
     - out, in
     - 1, 1
     - load request, and room for it at the top
   * - win_req_first
     - out
     - 11
     - first sorted index of the range
   * - win_req_count
     - out
     - 9
     - number of particles, 1 to 256
   * - win_req_held
     - out
     - 1
     - 1 for a held-set fetch, 0 for a window load
   * - win_rsp_valid
     - in
     - 1
     - returned particle word valid, one a cycle at most, in request order
   * - win_rsp_data
     - in
     - 64
     - particle record
   * - win_rsp_held
     - in
     - 1
     - the request's tag
   * - win_rsp_first
     - in
     - 1
     - first word of its request
   * - win_rsp_waited
     - in
     - 1
     - the word's read, or its request, lost arbitration or waited
   * - win_row_valid, win_row_ready
     - out, in
     - 1, 1
     - row-boundary request, and room for it at the top
   * - win_row_index
     - out
     - 6
     - row {z, y}
   * - win_bound_valid
     - in
     - 1
     - row boundaries valid, in request order
   * - win_bound
     - in
     - 108
     - b0 in 11:0 to b8 in 107:96
   * - lst_valid, lst_ready
     - out, in
     - 1, 1
     - list word, and room for it at the top
   * - lst_data
     - out
     - 64
     - list word
   * - ctl_id
     - in
     - 2
     - partition number, tied at the top
   * - ctl_start
     - in
     - 1
     - one-cycle pulse: the sorted store and row boundaries are ready
   * - ctl_radius_sq
     - in
     - 20
     - the pass's RADIUS_SQ, stable from before ctl_start to ctl_done
   * - ctl_done
     - out
     - 1
     - every set is swept, every list word taken and every row and window
       request of the pass answered; held until ctl_start; low after reset
   * - ctl_pairs
     - out
     - 32
     - pairs listed in the pass, valid with ctl_done
   * - ctl_overflow
     - out
     - 1
     - a neighborhood of the pass exceeded a window half
   * - ctl_wload_max
     - out
     - 8
     - largest conflict-free round trip of the pass
   * - bist_start
     - in
     - 1
     - level: run March C- over the three macros
   * - bist_done
     - out
     - 1
     - finished, held while bist_start is high
   * - bist_fail
     - out
     - 3
     - sticky fail bits: u_win0, u_win1, u_list
   * - test_mode, scan_en
     - in
     - 1, 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - SCAN_CHAINS
     - the partition's chains, outputs tied low in the RTL

After ``ctl_start`` the top waits for every partition's ``ctl_done`` to fall
before it looks for its rise, so a ``ctl_done`` held from the previous pass is
never taken as the end of the new one.
