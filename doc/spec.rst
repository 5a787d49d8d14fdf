Tavira-PLB specification
========================

Tavira-PLB builds the neighbor pair list for one force-pipeline cluster of
the molecular dynamics engine. A pass of particles arrives on the position
stream, is binned into an 8 x 8 x 8 cell grid, sorted by cell with a counting
sort, swept for pairs within the list radius by four sweep partitions, and
leaves as packed pair lists on the list stream. The block is built in ASAP7 at
1.0667 GHz (clk period 0.9375 ns) as one top level, ``plb_top``, holding four
hardened copies of one partition, ``plb_sweep``.

The ports and registers are given in the interface document. This document
gives the function, the internal structure that the RTL follows, and the
sizes and margins that the floorplan and the sign-off limits use.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - units
   * - plb_top
     - 1
     - plb_bin, plb_hist, plb_prefix, plb_scatter, plb_celltab, plb_pass,
       plb_store, plb_merge, plb_regs, plb_mbist, plb_reset_sync, 12 SRAMs
   * - plb_sweep
     - 4 (u_sweep0 to u_sweep3)
     - plb_wload, plb_sched, plb_lane (x LANES), plb_lenc, plb_mbist,
       3 SRAMs

``plb_sweep`` has one parameter, ``LANES`` (filter lanes, 6 to 12), set to 8
by its own default. The top instantiates it without an override. Everything
in a partition that depends on the partition's position comes in on the port
``ctl_id``, which the top ties to the partition number.

Memories
--------

Every SRAM sits behind a wrapper that holds the BIST multiplexer on its
address, write data and enables. The wrapper's functional port is the unit's
port. The macro instance inside every wrapper is ``u_ram``.

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - macro
     - use
   * - u_stage0, u_stage1
     - plb_sram_256x256
     - fakeram7_256x256
     - staging buffer, 512 words of four particles
   * - u_cell0, u_cell1
     - plb_rf_128x64
     - fakeregfile_128x64
     - cell table, two-port with bit write mask
   * - u_bank0 to u_bank7
     - plb_sram_256x64
     - fakeram_256x64
     - sorted store, one particle a word
   * - u_sweepN/u_win0, u_win1
     - plb_sram_256x64
     - fakeram_256x64
     - ping-pong window, one particle a word
   * - u_sweepN/u_list
     - plb_sram_256x64
     - fakeram_256x64
     - list buffer, one list word a word

The single-port macros take one access a cycle. A read returns the word on
the cycle after the address is taken, and the RTL uses the read data only in
that cycle. The register file has a read port and a write port on the same
clock. A read and a write of one address in one cycle return the old word, and
the RTL never relies on it, because every read-modify-write loop forwards its
own pending writes. Write data goes in whole (the kit's behavioral models OR
the new word into the old one, so the project's own models are used in
simulation).

Particle format and cells
-------------------------

.. list-table:: Particle record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 16:0
     - x, unsigned fixed point over the periodic box
   * - 33:17
     - y
   * - 50:34
     - z
   * - 61:51
     - index, the source's own particle number, carried and never read
   * - 63:62
     - type, carried and never read

A beat of the position stream carries particle 0 in bits 63:0 and particle 1
in bits 127:64. The box side is 2^17 units in every axis and the grid has 8
cells a side, so the cell side is 2^14 units. The cell of a particle is
``{z[16:14], y[16:14], x[16:14]}``, a number from 0 to 511 in which x is the
fastest coordinate. A row is the eight cells with one y and z, and its number
is ``{z, y}``. Because x is the fastest bit, the particles of a row sit at
consecutive sorted indices.

Pass pipeline
-------------

A pass is a fixed number of particles, set by ``PASS_BEATS`` (two particles a
beat, 2 to 2,048 particles, 2,048 after reset). Passes do not overlap.

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - rate
     - cycles, 2,048 particles at 4 a cell
   * - input, binning, histogram
     - plb_bin, plb_hist
     - one beat a cycle
     - 1,024 and 4 of pipeline
   * - prefix sum
     - plb_prefix
     - 4 cells a cycle
     - 128 and 6
   * - scatter and slot map
     - plb_scatter
     - one particle a cycle
     - 2,048 and 8
   * - first window load
     - plb_sweep
     - one particle a cycle
     - about 170
   * - sweep
     - plb_sweep x 4
     - LANES held against 1 streamed
     - 4,864 and the lane pipeline
   * - drain and end-of-pass word
     - plb_lenc, plb_merge
     -
     - about 60
   * - total, first beat to end-of-pass word
     -
     -
     - about 8,330 (goal 9,000)

``pos_ready`` is high while the top is idle and during the input phase. The
first accepted beat starts a pass and takes a copy of ``PASS_BEATS`` and
``RADIUS_SQ`` for it. ``pos_ready`` falls after the last beat of the pass and
rises again in the cycle after the end-of-pass beat is accepted on the list
stream.

Input and histogram
~~~~~~~~~~~~~~~~~~~

``plb_bin`` registers each beat, packs two beats into a 256-bit staging word
of four particles (beat 2k in bits 127:0, beat 2k+1 in bits 255:128) and
writes it at staging word k: macro k[8], address k[7:0]. A pass with an odd
number of beats writes its last word with bits 255:128 unused.

The histogram counts particle 0 of every beat in cell-table macro 0 and
particle 1 in macro 1. In this phase each macro holds all 512 cells as 16-bit
fields, four to a word: cell c is in word c[8:2], field c[1:0] (bits
16*c[1:0]+15 down to 16*c[1:0]). A field is ``{epoch, 3'b0, count[11:0]}``.

Each macro runs its own read-modify-write pipeline: read the word at the read
port, take the field, add one, write the field back through the bit mask. An
update whose word has a write in flight takes the in-flight field value
instead of the read value (same-cell forward), so one update a cycle is taken
for any sequence of cells. A field whose epoch bit is not the pass's epoch
counts as zero.

The epoch is a register of ``plb_pass`` that toggles at the start of every
pass. The prefix sum and the scatter write the pass's epoch into every field
they write, so the next pass reads every field left by this one as zero and
the table needs no clearing between passes.

After a reset of the clk domain the table holds fields that no pass wrote
(power-up values, or counts of a pass cut short), and about half of them
would match either epoch. ``plb_celltab`` therefore writes zero to all 128
words of both macros after every clk-domain reset, which takes 128 cycles.
``pos_ready`` stays low until it is done, and the status bit ``INIT`` is high
meanwhile. The epoch register resets to 0 and the first pass uses epoch 1.

Prefix sum
~~~~~~~~~~

``plb_prefix`` reads word w of both macros in the same cycle, w from 0 to
127, adds the two counts of each of the four cells and keeps a running sum.
The start of cell c is the number of particles in cells below c. It writes
word w back to both macros in the layout that the scatter and the sweep use:
cell c in macro c[1], word c[8:2], half c[0] (bits 32*c[0]+31 down to
32*c[0]). A half is ``{epoch, 3'b0, pointer[11:0], epoch, 3'b0,
start[11:0]}`` with pointer equal to start. The read of word w and the write
of word w are a few cycles apart and never meet another access to that word.

Scatter and slot map
~~~~~~~~~~~~~~~~~~~~

``plb_scatter`` reads the staging buffer in arrival order, one word every
four cycles, and takes one particle a cycle. For each particle it reads the
pointer of its cell, sends the particle to the sorted store at sorted index
equal to the pointer, and writes the pointer plus one back through the bit
mask. The pipeline has four stages (read address, read data, increment,
write), so a read shares its edge with the write of the particle three ahead.
A particle whose cell has an update in any of the three later stages takes
that value instead of the read data (same-cell forward). The match flags are
compared a cycle early from registered cell numbers, and the increment works
from a register, so the cycle after the table read holds only the field and
forward selects. This loop, with the histogram's, is the longest of the top.
The histogram pipeline is built the same way.

Sorted index s goes to bank s[2:0] at address s[10:3], so consecutive sorted
indices sit in consecutive banks. The resulting order is a stable counting
sort: particles of one cell keep their arrival order.

The sorted index of every particle, in arrival order, goes out on the list
stream as the slot map, eleven to a beat, ahead of any list beat of the pass.
The scatter stalls while the merger holds the slot map back.

After the scatter the half of cell c holds start(c) and pointer(c) =
start(c) + count(c), the end of the cell.

Row boundaries
~~~~~~~~~~~~~~

During the sweep ``plb_celltab`` serves row-boundary requests from the four
partitions. A request names a row r; the answer is nine 12-bit boundaries
b0 to b8, where cell x of the row holds sorted indices b_x to b_(x+1) - 1. The
four words of a row (words 2r and 2r + 1 of both macros) are read in two
cycles. Requests from the partitions are served in round-robin order. Outside
the sweep the request queues are held empty. A partition raises its done only
once its own walk of the home rows has ended and every row and window request
it made is answered, so the queues are already empty when the sweep ends and
a new pass never receives an answer to a request of the last one.

Sweep
-----

Home rows and neighborhoods
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p owns the 16 home rows with z = 2p and 2p + 1 and sweeps them in
the order z = 2p, y = 0 to 7, then z = 2p + 1, y = 0 to 7. Every pair is found
from the particle in the lower cell of the half shell, so every pair is found
exactly once.

The half shell of cell (x, y, z) is the 13 cells at offsets
(dx, dy, dz) = (+1, 0, 0), (-1..+1, +1, 0) and (-1..+1, -1..+1, +1), all
taken modulo 8. The neighborhood of home row (y, z) is its five rows:

.. list-table::
   :header-rows: 1

   * - slot
     - row
   * - R0
     - (y, z), the home row
   * - R1
     - (y + 1, z)
   * - R2
     - (y - 1, z + 1)
   * - R3
     - (y, z + 1)
   * - R4
     - (y + 1, z + 1)

Before sweeping a home row the partition reads the boundaries of its five
rows, one row ahead, and loads the rows R0 to R4 in that order into the idle
half of its window, from offset 0. The window offset of cell x of slot k is
the sum of the particles of slots below k plus b_x - b_0 of slot k. When the
five rows hold more than 256 particles they do not fit a half: the row is
swept in pieces (below) and the partition's window-overflow flag is set for
the pass. The loader and the scheduler each read the five rows' boundaries
for themselves, so a home row costs ten row reads, about 20 table cycles,
which the table serves alongside the other partitions' within one row's
304-cycle sweep. The flag follows the neighborhood's size alone, so it is set for a home
row with no particles too, although that row has nothing to sweep.

Held sets
~~~~~~~~~

The lanes hold a set of particles of the home row. Sets are formed from cell
x = 0 upward:

- A cell with more particles than ``LANES`` left in it is held in pieces of
  ``LANES`` particles, in sorted order, and its last piece (one to LANES
  particles) starts a set like a whole cell.
- Otherwise a set takes the rest of its first cell and then as many whole
  following cells, empty ones included, as keep it within ``LANES``
  particles.
- A set starts at the next cell that holds a particle, so empty cells ahead
  of it belong to no set and n is never 0.

A set is a run of consecutive sorted indices h0 to h0 + n - 1, with
1 <= n <= LANES, from cells xa to xb of the home row. A row with no particles
has no set. At four particles a cell and eight lanes every set is exactly
two cells.

The partition fetches each set's particles from the sorted store into the
lanes' shadow registers while the set before it streams, and moves them into
the held registers in the cycle the new set's stream starts, so a set change
costs no stream cycle.

Stream
~~~~~~

The stream of a set is every particle of these cells, one a cycle, in this
order:

- slot R0, cells xa to xb + 1;
- slots R1, R2, R3 and R4, each cells xa - 1 to xb + 1.

Cell numbers are taken modulo 8, a row's list is cut at eight distinct cells,
and a list that wraps past x = 7 is streamed as two window ranges. An empty
cell costs no cycle and a change of range costs no cycle. At four particles
a cell a set streams 12 + 4 x 16 = 76 particles, and a row of four sets 304
cycles, against a load of 160 particles and 32 held ones.

Filter
~~~~~~

Lane k holds particle i = h0 + k. For a streamed particle j (sorted index) the
lane tests the pair when the cell of j is in the half shell of the cell of i,
or is the cell of i and j > i. A tested pair is a hit when

  tx^2 + ty^2 + tz^2 <= RADIUS_SQ

with, for each axis, d = (coord_j - coord_i) mod 2^17 read as a 17-bit
two's-complement number, m = abs(d) and t = m >> 6 (9 bits, since a tested pair
is never more than 2^15 - 1 apart in an axis). RADIUS_SQ is 20 bits, in units
of 64^2 coordinate units squared.

The truncation only shortens each axis, so every pair whose true distance is
at most 64 x sqrt(RADIUS_SQ) units is a hit. A listed pair can be up to
64 x sqrt(3) = 111 units farther than that. The list radius (cutoff plus skin)
is set with RADIUS_SQ = ceil(r_list / 64)^2, and the force pipeline's exact
cutoff test drops the extra pairs; a skin of more than 111 units (0.7% of the
cell side) keeps every pair within the cutoff plus skin. RADIUS_SQ is meant
to be at most 0x10000, a list radius of one cell side; a larger value still
lists only pairs of the half shell. The cycle goal holds for RADIUS_SQ up to
0x10000.

The lanes are three pipeline stages: difference and truncation, squares, sum
and compare.

Neighborhoods larger than a window half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a neighborhood has more than 256 particles the partition finishes the
row before it and then, for each set of the home row, loads each stream range
in chunks of at most 256 particles into a window half and streams it. The
sets, the stream order and the pairs are the same as in the normal case. The
result is exact for any distribution, but loads no longer overlap the stream,
so such a pass is slower. The cycle goal is set for four particles a cell.

Window loads
~~~~~~~~~~~~

A load request carries a range of sorted indices (first index and count) and
a tag (window or held set). ``plb_store`` reads a range one particle a cycle,
first to last, and returns the words in order. A partition splits its window
loads into requests of at most 32 particles, so a held-set request waits for
at most one chunk.

.. list-table:: Window-load round trip, no bank conflict
   :header-rows: 1

   * - edge
     - register
   * - 0
     - partition request register, at the spine edge (win_req_*)
   * - 1
     - spine request register at the crossbar input (plb_store)
   * - 2
     - sorted-store bank address, through arbitration and the BIST multiplexer
   * - 3
     - return register after the 8:1 return multiplexer
   * - 4
     - partition input register, at the spine edge
   * - 5
     - window write

The goal is 8 edges. Each bank has a round-robin arbiter over the four
partitions' current reads. A partition's next read enters arbitration only
once its current read has been granted, so a partition has at most one bank
read in a cycle and at most one word in its return register. A partition
counts the edges from the cycle its request register is loaded to the window
write of the request's first word. ``plb_store`` marks a returned word as
waited when its read, or the request that it starts, lost arbitration or
waited at the spine. The largest count over the unwaited first words of the
pass is the partition's figure in ``WLOAD_MAX``, and an assertion in the
partition holds it to 8.

List encoding
-------------

``plb_lenc`` turns the hits of each streamed particle into tokens and packs
three 20-bit tokens into a 64-bit list word.

.. list-table:: Tokens (20 bits)
   :header-rows: 1

   * - bits 19:18
     - token
     - fields
     - meaning
   * - 00
     - NULL
     - all zero
     - padding in the last word of a list
   * - 01
     - SET
     - 17:14 n, 13:11 zero, 10:0 h0
     - the held set h0 to h0 + n - 1; base := h0
   * - 10
     - HIT
     - 17:12 delta, 11:0 mask
     - j := base + delta, base := j; pairs (h0 + k, j) for each mask bit k
   * - 11
     - ESC
     - 17:11 zero, 10:0 j
     - base := j, no pair

A streamed particle with at least one hit gives one HIT token, led by an ESC
token when j - base is negative or above 63. Bits 11:LANES of a mask are zero.

.. list-table:: List word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - token 0 (first)
   * - 39:20
     - token 1
   * - 59:40
     - token 2
   * - 61:60
     - zero
   * - 63:62
     - tag: 01 list word, 10 last word of a list, 00 null word

A list is a SET token and the tokens after it, at most 32 words. A set with
no hit sends no list. When a set's tokens reach 32 words the list is closed
and a new one begins with the same SET token, so the base restarts at h0. A
partition offers a list on its list port only when the whole list is in its
list buffer; the buffer holds 256 words, so it always holds a whole list.

List stream
-----------

The merger sends, in each pass, every slot-map beat, then the lists of the
four partitions, then one end-of-pass beat. It takes a whole list from one
partition at a time, choosing partitions round-robin among those with a list
ready, and packs its words two to a beat (word 0 in bits 63:0). The order of
lists from different partitions is free. Within one partition lists keep their
order.

.. list-table:: Beat kinds
   :header-rows: 1

   * - bits 127:125
     - beat
   * - 0xx, 10x
     - list beat: two list words
   * - 110
     - slot map: 124:121 number of slots n (1 to 11); slot k in bits
       11k + 10 to 11k, for the particles in arrival order; unused slots zero
   * - 111
     - end of pass: 31:0 pairs listed, 43:32 particles in the pass, 51:48
       window-overflow flags of partitions 3 to 0, 59:52 pass number
       (passes started since the clk-domain reset, modulo 256, the first
       being 0), all other bits zero

A list word's tag is never 11, so a beat whose top three bits are 110 or 111
cannot be a list beat. The slot map of a pass of N particles has ceil(N / 11)
beats, all full but the last.

Pairs are given in sorted indices. The force pipelines map them back to
particles through the slot map: slot k of the pass's slot map is the sorted
index of the k-th particle to arrive.

Reference model and canonical form
----------------------------------

The reference model gives, for a pass, the slot map bit for bit, the pair set,
and the end-of-pass beat bit for bit. How the lists of different partitions
interleave is left to the implementation, so the pairs are compared in
canonical form: the decoded
pairs (i, j) with i the held particle, as a set in which no pair may appear
twice. The order that the list stream does fix is given in the interface
document (List stream order), and the bench checks it separately.

Register port and crossing
--------------------------

The register port is a four-phase handshake on cfg_clk. The registers are in
the clk domain.

cfg_clk side (``plb_regs``):

- ``req_q`` registers ``cfg_req``. Of the port registers it is the only one
  that the reset clears; the state machine, ``xreq``, ``cfg_ack`` and the
  acknowledge synchronizer are cleared too, the read data is not.
- ``we_q``, ``addr_q`` and ``wdata_q`` have no reset. They load the port in a
  cycle in which ``req_q`` is low and hold while it is high. A cfg_rst_n that
  falls near an edge can then leave ``req_q`` high only with the address and
  data that were on the port, never a mix of cleared and loaded bits.
- A small state machine (idle, request, capture, offer, acknowledge) sets
  ``xreq`` once ``req_q`` is high in idle, drops it when the synchronized
  acknowledge ``xack_s`` is seen outside a clk reset, and raises ``cfg_ack``
  with ``cfg_rdata`` one cfg_clk cycle later. It returns to idle only when
  both ``req_q`` and ``xack_s`` are low. A finished access is never repeated,
  however long the requester holds ``cfg_req``.

clk side:

- ``xreq`` passes a two-stage synchronizer (``plb_sync``). On its rising edge
  the clk side performs the access with ``we_q``, ``addr_q`` and ``wdata_q``,
  which have been stable since before ``xreq`` rose, captures the read data,
  and raises ``xack``. ``xack`` falls when the synchronized ``xreq`` falls.
- ``xack`` passes a two-stage synchronizer back to cfg_clk. The read data is
  held from before ``xack`` rises until ``xreq`` falls.

The cfg_clk side sees the clk-domain reset as ``rst_at_cfg``, from a
``plb_reset_sync`` of its own on cfg_clk. It rises with ``rst_n`` and falls
on the second cfg_clk edge after ``rst_n`` rises, which is after the clk side
has left its reset. A clk-domain reset clears ``xack`` and the registers,
but an acknowledge already inside the synchronizer can still reach the
cfg_clk side, so while ``rst_at_cfg`` is high:

- The request state ignores ``xack_s`` and keeps ``xreq`` high. The clk side
  performs the access after its release with the same address and data (no
  register has a read side effect). The request state takes ``rst_at_cfg``
  through one flop of its own, ``rst_req_q``, whose output both the state
  bits and ``xreq`` take, because ``rst_at_cfg`` rises asynchronously and
  two flops taking it directly could disagree on one edge. ``rst_req_q`` is
  set by the cfg_clk reset.
- In the capture state, on the edge on which ``cfg_ack`` would rise, the
  acknowledge register ``ack_q`` loads the inverse of ``rst_at_cfg``, and
  ``cfg_ack`` is that register. If it stays low, the offer state that
  follows returns to the request state, and the access is performed again
  after the release. This decision is made by that one flop, because
  ``rst_at_cfg`` rises asynchronously.
- Once ``cfg_ack`` has risen the access is finished. It stays high through
  the offer and acknowledge states whatever ``rst_at_cfg`` does, and the
  state machine waits for ``req_q`` to fall as usual.

While ``rst_at_cfg`` is high the acknowledge synchronizer empties, so the
first ``xack_s`` taken after it falls comes from an access performed after
the reset.

A round trip is two clk synchronizer stages, one access cycle, two cfg_clk
synchronizer stages, the port registers and the capture cycle: 6 to 7
cfg_clk edges from ``cfg_req`` to ``cfg_ack`` at the rated clocks. The
handshake works at any ratio of the two clocks, and cfg_clk may stop while no
access is in progress.

Resets
------

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. Each is
asserted asynchronously and released through a two-stage synchronizer of its
own domain (``plb_reset_sync``, whose flops have an asynchronous clear and are
the only ones outside the scan chains). ``rst_n`` also has a third one on
cfg_clk, whose output ``rst_at_cfg`` tells the register port's cfg_clk side
that the clk domain is in reset. All other registers reset
synchronously on the synchronized reset, or not at all. The partitions get
the top's synchronized clk reset through one register stage each.

``pos_ready`` and ``list_valid`` are ANDed with ``rst_n`` at the port, and
``cfg_ack`` with ``cfg_rst_n``, so no port completes a transfer on the first
edge of its own domain's reset. ``cfg_ack`` rises only on a cfg_clk edge at
which ``rst_at_cfg`` is low. ``pos_ready`` is also ANDed with the inverse of ``test_mode``,
because its flop shifts scan data in shift mode.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - effect
   * - rst_n alone
     - The pass in progress is abandoned: beats and list words not yet
       transferred are lost and the next pass starts from an empty top.
       Registers return to their reset values. After release the cell table
       is cleared (128 cycles) before ``pos_ready`` rises. ``cfg_ack`` does
       not rise from the fall of ``rst_n`` until the second cfg_clk edge
       after its release. A register access whose ``cfg_ack`` had not risen
       when ``rst_n`` fell is performed after the release and acknowledged
       then. One whose ``cfg_ack`` had risen stands, and the reset clears
       its register.
   * - cfg_rst_n alone
     - The cfg_clk side returns to idle with ``cfg_ack`` low. An access not
       yet seen by the clk side is dropped; one already performed stands.
       The clk side finishes its handshake on its own, since ``xreq`` falls.
   * - both
     - Both of the above.

Minimum lengths. ``rst_n`` must be low for at least 4 clk cycles: the
synchronized reset asserts at once, and every synchronous reset, the
partition reset stage and the crossing synchronizers need two clk edges in
reset. ``rst_at_cfg`` asserts at once and holds for two cfg_clk edges after
the release, so it needs no length of its own. ``cfg_rst_n`` must be low
for at least 3 cfg_clk cycles (15 ns), for the cfg_clk registers and the
acknowledge synchronizer. Both clocks run during a reset.

Mode changes. ``test_mode``, ``mbist_en`` and ``scan_en`` may change only while
both resets are asserted. After the last change, ``scan_en`` must be low and
both resets held for at least their minimum lengths with both clocks running,
because scan flops ignore their synchronous reset while ``scan_en`` is high.

MBIST
-----

Five controllers (``plb_mbist``), one at the top for its 12 macros and one in
each partition for its 3, run March C- at clk speed:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with full-word compares against all-zero and all-one words. Each controller
steps an address over 256 words and drives all its macros together, one
operation a cycle; a 128-word register file takes part for addresses below
128. A run is 10 x 256 = 2,560 operations plus the read pipeline. Each macro
has a sticky fail bit.

In mbist mode (``mbist_en`` high) every wrapper selects the BIST port, the
pass logic stays idle with ``pos_ready`` low, and the controllers start when
the clk reset is released. ``mbist_done`` rises when all five controllers
have finished; ``mbist_fail`` is the OR of the 24 fail bits. Both hold until
the next reset. The fail bits are readable at ``MBIST_FAIL``.

.. list-table:: BIST map
   :header-rows: 1

   * - MBIST_FAIL bit
     - macro
   * - 0, 1
     - u_stage0, u_stage1
   * - 2, 3
     - u_cell0, u_cell1
   * - 4 to 11
     - u_bank0 to u_bank7
   * - 12 + 3p
     - u_sweep<p>/u_win0
   * - 13 + 3p
     - u_sweep<p>/u_win1
   * - 14 + 3p
     - u_sweep<p>/u_list

Scan
----

Every flop but the reset synchronizers' is a scan flop. Chains are per level,
at most 350 flops each and balanced within 10%, and are stitched in placement
order. The chain count of each level is its flop count over 300, rounded up,
and is fixed as the width of its ``scan_in`` and ``scan_out`` buses, which the
RTL declares and ties low. At RTL freeze plb_sweep has 3,960 scan flops in 14
chains of 282 or 283, and plb_top 8,248 of its own in 28 chains of 294 or 295,
so the top's buses are 28 + 4 x 14 = 84 bits wide. The top's buses carry its
own chains first and then the partitions' chains, passed straight through.
Every top-level ``scan_out`` bit is ANDed with ``test_mode``, in the RTL for
the partitions' chains and by scan insertion for the top's own, so the pins
stay low in functional and BIST modes and no functional path ends at them. The
top's few cfg_clk flops end one clk chain behind a DLLx1 lockup latch, since
both clocks come from one 100 MHz tester clock in shift mode. Clock gates are
ICGs in ``plb_clock_gate``, with their test enable on ``scan_en``.

RTL freeze
----------

The RTL is frozen at commit 13516e1. From there the scan widths (14 and 84
bits) and both outlines below are fixed, and a change of function comes as
an ECO on the frozen design's database, with its RTL change as a patch.

One exception, for release 1.1, changes structure and not function. The
pass sequencer's start pulse and list radius (``ctl_start`` and
``ctl_radius_sq``, 21 registers) fed all four partitions, so no placement
could hold them within 40 um of both columns: ``make plb_top-check``
found them 90 to 93 um from their partitions on top-7's and top-10's
placements (the design review's F-1). The sequencer now keeps one copy of
the 21 registers for each partition (``part_start`` and
``part_radius_sq`` in plb_pass), each loaded with the same value on the
same cycle, and synthesis keeps the copies apart (the flow's
keep_registers), so that each stands in the port band beside its own
partition's pins. The ports, the cycles and the scan widths are unchanged;
the locked bench, coverage and mutants pass on the changed RTL, and the
top adds 63 flops to its chains.

A second exception, for release 1.3, changes function at both levels and
is laid out by a new run of both levels in place of an ECO. It mends six
defects:

- A partition raised ``ctl_done`` while its loader still had row requests
  of the pass to send or answers owed, and the next pass took those
  answers. ``ctl_done`` now waits for the loader to be idle
  (``wload_idle``), and ``plb_celltab`` holds its request queues empty
  outside the sweep.
- A register write performed just before a clk reset was acknowledged
  during the reset and lost. The cfg_clk side now sees the clk reset
  through a third reset synchronizer (Register port and crossing).
- A ``cfg_ack`` that rose just before a clk reset fell again with
  ``rst_n`` inside the port's output budget, and its access was asked for
  again, so the port later performed an access that no request held.
  ``cfg_ack`` is now a register, and the edge on which it would rise
  decides whether the clk domain is out of reset.
- A clk reset that fell at the edge on which the request state saw the
  acknowledge could leave ``xreq`` low with the state still in request, and
  the port then waited for an acknowledge that never came. The request
  state now takes ``rst_at_cfg`` through one flop of its own.
- STATUS's BUSY fell one edge before the pass count, the flags and the
  pass results changed. All of them now change on the edge that takes the
  end-of-pass beat.
- ``pos_ready`` rose in shift mode. The port is now gated with
  ``test_mode`` as well as ``rst_n``.

No tool computes a functional patch. An ECO would copy the changed
registers' fan-in cones by hand into the routed databases of both levels:
the scheduler's done logic in the hardened partition, and the pass
sequencer, the register port and the cell table's queues at the top, with
new flops in the scan chains of both. The flow rebuilds both levels from
the RTL in about three and a half hours, so both are laid out again from
the mended RTL in one ``make signoff``. The ports, the outlines, the
floorplans and the scan widths are unchanged. plb_sweep gains one flop,
and the top loses 32 (the pass-cycle copy) and gains four (a state bit,
two synchronizer flops and the request state's copy of ``rst_at_cfg``).

Floorplan and budgets
---------------------

The sizes below come from the synthesis at RTL freeze (commit 13516e1,
with scan flops in). The partition's flow keeps the core that this netlist
gave (frozen_core in its settings), and the top's outline follows from the
partition's size and the macros', so the outline of each level is fixed
here.

plb_sweep. Its cells take 3,594 um2 and its three macros 3 x 702 = 2,107 um2.
At 56% starting utilization the core is (3,594 + 2,107) / 0.56 = 10,182 um2,
which at 1.4:1 is 85.32 x 119.34 um, with its lower-left corner at
(1.08, 1.08) um in a die of 87.48 x 121.50 um. Its pins sit on the spine edge
(east, before mirroring). A 10 um band along that edge holds the boundary
registers and the loader, the two window halves stand behind it as one 84 um
column with their pins toward the lanes, and the list buffer sits in the
outer half beside the encoder. Every SRAM is placed with its pins on the M4
tracks and the M5 tracks above them.

plb_top. The top's own logic is about 36,000 cells (35,534 and 5,020 um2 at
synthesis), not the plan's 16,000. The merger takes 11,100 of them, because
it holds a 12-word FIFO for each partition (48 entries of 65 bits, each
entry behind its own clock gate), so that it can pack two words a beat from
the partition it serves while the others keep writing. The sorted store and
crossbar take 9,700 cells with the bank wrappers, and the sort units with the staging and cell-table wrappers 14,600 (figures from a synthesis of the same RTL with its hierarchy kept).

The spine is as wide as a bank row plus a port band on each side. A bank row
is four 16.72 um banks in two facing pairs, with 20 um between the pin edges
of a pair and 2 um halos, 114.9 um in all. The two 12 um port bands hold the
top's register at each partition pin, placed beside the pin, and no SRAM.
That makes the spine 138.9 um, the core 321.89 x 251.10 um at
(1.08, 1.08) um and the die 324.05 x 253.26 um. The two partitions of a
column are 8.05 um apart and each column is 4 um from the spine, so the
channels are within the 10 um limit.

From south to north the spine holds an 8 um binning band, the staging
buffer's two macros with their pins facing across the sort logic (the cell
table's two register files stand one above the other in the middle of that
channel, each facing one staging macro), the first bank row, the crossbar
band, the second bank row and the merger under the list pins. The height
above the staging buffer goes to the crossbar and the merger in proportion
to their cells (20.7 um and 48.3 um).

.. list-table:: Unit regions at the floorplan (cells with scan flops, times
   1.3 for the tree and repairs)
   :header-rows: 1

   * - unit
     - rows
     - cells
     - free area
     - density
   * - sort units
     - 1.1 to 95.1 um
     - 1,637 um2
     - 5,580 um2
     - 38%
   * - sorted store
     - 95.1 to 203.9 um
     - 999 um2
     - 7,487 um2
     - 17%
   * - merger
     - 203.9 to 252.2 um
     - 2,233 um2
     - 6,709 um2
     - 43%

The floorplan stops if a region would be fuller than 60%. The regions are
measured after global placement, not enforced, since placement with region
constraints diverged (GPL-0305) or could not legalize (DPL-0017) on this
design.

Partition budgets. Every plb_sweep port is registered at its pin, so a path
across the edge runs from a register on one side to a register on the other.
60% of the period (562.5 ps) is given to the top's side and 40% (375 ps) to
the partition's, each way; the partition's SDC sets input and output delays
of 562.5 ps, and the top's spine registers facing the partitions carry the
rest.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func, mbist
     - shift
   * - clk
     - 0.9375 ns
     - 10 ns
   * - cfg_clk
     - 5 ns, asynchronous to clk
     - 10 ns

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mbist_en
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 0
   * - mbist
     - 0
     - 0
     - 1

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in every
mode. Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.
The fakeram macros have a typical view only and carry a 10% derate.

Top clock structure
-------------------

clk enters at the middle of the top's south edge. The top's flops, clock
gates and SRAMs share one register tree, and each partition's clk pin has a
trunk of its own.

Latency and spread. The tree's sinks lie in the spine, 139 um wide and
253 um high, so the farthest is about 70 + 250 = 320 um from the clk pin.
A BUFx12 every 100 um of clock wire delays the clock by 46 ps a stage at SS
(35 ps in the buffer and 11 ps in the wire, on top-10's extracted trunks),
and the pin and the root buffer take 70 ps. A free register's shortest
possible latency is therefore 70 + 3.2 x 46 + 40 (a leaf buffer and its
cluster) = about 260 ps; a gated register adds its clock gate, and the
builder balances every register to the slowest branch. A partition's
registers see its trunk's arrival plus its own insertion delay (below), so
the top's registers cannot be earlier than the fastest trunk to the far
partitions plus that delay: about 203 + 212 = 415 ps at SS on top-12r's
extracted trunks (u_sweep1's, its last buffer at its fastest cell). The
register tree's target is a mean latency of 420 ps at most at SS on the
final database (top-10: 430 ps). Until top-12r it was 400 ps, derived with
the insertion delay that the partition's view gives (186.5 ps, at no slew
and without the derates); top-12r met it with the partitions' registers 25
to 31 ps behind the top's in flat timing, which failed on that step.
Its spread is the part of a branch that balancing cannot make equal: one
stage of the tree's delay per distance (46 ps), where two branches end up
to 100 um apart, plus the 20 ps by which a leaf's ten to twenty loads and
its wires within a 50 um cluster vary: 66 ps at most at SS (max - min over
the top's flops). The spread is what the 5% derates act on and what the
scan chains' short hops see as clock skew (runs/hold-buffers.rst).

The tree. Before it is built, each clock gate that drives more than 15
registers, the most that one of the builder's leaf buffers drives, is
cloned: its registers are split into compact groups of at most 15, and each
group gets a copy of the gate, with the same enable, test enable and clock,
at the group's middle. The builder puts the gates on a tree of their own,
clustered 20 to a leaf within 50 um, as it clusters the registers. It also
gives each gate's output a small tree of three BUFx12 and delays the free
registers' tree by three more to match (release-1.1: 53 and 78 ps at SS).
Those buffers, and the builder's dummy loads below the gates, are taken
out. Each gate then drives one buffer beside its registers, which drives
them as a leaf buffer drives its cluster (a gate driving its 11 to 15
registers itself slewed them up to 108 ps at TT, against sign-off's
60 ps). Each gate and its buffer get the pair of sizes (ICGx1 to ICGx5,
BUFx2 to BUFx6f) that brings the registers' mean arrival nearest the free
registers' mean with their clock slew within 50 ps at SS on the placement
estimate (60 ps on top-12r read 55.45 ps at TT on the final database,
against sign-off's 60 ps). A gate whose registers' slew stays over 50 ps
at every pair has its slowest buffer split in two, each half of its
registers on a buffer of its own at the half's middle, and is sized again,
up to three times. A gate whose registers stay more than 10 ps early at
every pair gets a BUFx2 ahead of its buffers. The SRAM and
partition clock pins are taken off the net first. The builder leaves its
branch points where its topology puts them, over the SRAMs too, and
legalizes them to the nearest row; moved off the SRAMs instead, they
gathered at the bank rows' edges, far from their leaves (top-6b). It also
repairs long wires before it balances. The tree's branches are BUFx12;
its leaves, which drive 20 registers or fewer (10 to 45 fF), are BUFx6f,
as fast as a BUFx12 at that load for half its internal power. Each SRAM
clock pin then gets a clock buffer of its own beside the nearest ungated
leaf, on that leaf's input net. An SRAM clock pin (25 fF) takes longer to
drive than a leaf's registers, so a buffer that arrives within 10 ps of
the registers' latest tries larger cells on its net and smaller ones on
the net one level above, and keeps the one nearest the registers' mean
latency that makes no register later.

Partition taps. A partition's registers see its clk pin's arrival plus its
own insertion delay: their mean late arrival past the pin at SS with the
sign-off derates, which grows with the pin's slew (top-12r's partition:
196.2 ps at no slew, 212.5 ps at 60 ps). The partition's view session
tabulates it against the slew (flow/views.tcl). The view's own clock-tree
arcs (170.4 to 202.6 ps, mean 186.5 ps) are written at no slew and without
the derates, and are not used for it. The trunk therefore has to deliver
the clock that much earlier than the top's registers get it: the tap
target is the top's mean register latency less the insertion delay at the
pin's slew, at SS. The trunk runs from the clk pin along the
south band and up the port band beside the partition, with a BUFx12 every
100 um, and the tree stage adds delay buffers near the pin on placement
parasitics. The extracted trunks are faster than that estimate (top-10's
arrived 29 to 57 ps early), so each ECO round reads the taps on the
extracted wires and tunes a tap that is off by more than 8 ps: whole delay
buffers while it is short by more than half a step, then the size and
threshold voltage of the last buffer before the pin that brings it nearest
the target, in steps of 1 to 5 ps. A far partition's trunk cannot bring its
pin earlier than about 200 ps at SS, so when a tap is later than its target
by more than 4 ps with its last buffer at its fastest cell, the round first
puts delay buffers at the root of the register tree, after the taps' branch,
which bring the registers' mean later by that much. The registers share
that delay, so it moves no path between them.

The flow reports each group's latency at SS after the tree, and
scripts/clock_latency.tcl reports it after the tree and after global route
on their estimates and on the final database's extraction. ``make
clock-targets`` measures the targets on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - partition tap error, arrival against target at SS
     - 10 ps at most
   * - mean latency of the top's registers at SS
     - 420 ps at most
   * - spread of the top's register latencies at SS (max - min)
     - 66 ps at most
   * - SRAM clock pins
     - within the register latency range
   * - hold buffers placed at the top
     - 3,000 at most

cfg_clk has its own tree.
