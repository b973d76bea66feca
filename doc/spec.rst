==========================
Penichel-UTC specification
==========================

Design
======

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM
payload from the packet engine on the west edge, builds every burst that the
bandwidth map grants, protects it with the (17280, 14592) LDPC code, scrambles
it and drives the PHY on the east edge. It also carries the downstream
decoder's 144-bit bus from the east edge to the west edge in exactly three
cycles. The block is flat in ASAP7, about 50,000 standard cells and 14 SRAM
macros, and runs at 1.0 GHz at SS (0.63 V, 100 C). The top module and the
sign-off level are both ``penichel_utc``.

Ports, registers and every bit-level format are in ``interface.rst``. This
document gives the architecture, the timing rules and the sizes, with the
arithmetic behind them.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 50 20 12

   * - Unit
     - Function
     - Memories
     - Cells (estimate)
   * - ``alloc_engine``
     - Corrected frame counter, table ping-pong, look-ahead of the next burst,
       start-time compare
     - 2 x ``sram_256x64``
     - 2,500
   * - ``prefetch_buffer``
     - XGEM ingress with a ready for each queue, 64-to-128 gather, eight
       queues of 512 words, a show-ahead read head on every queue
     - 8 x ``sram_256x128``
     - 5,000
   * - ``burst_assembler``
     - FS header and trailer, PLOAM and report insertion, XGEM headers,
       fragmentation, idle fill
     - ``sram_rf_64x64`` (PLOAM), ``sram_256x32`` (reports)
     - 6,000
   * - ``ldpc_encoder``
     - Codeword segmentation, ``ROTATORS`` circulant rotators, 12 x 256
       parity accumulators, parity drain with puncturing
     - ``sram_rf_128x64`` (base matrix)
     - 25,000 at ``ROTATORS`` = 2
   * - ``output_stage``
     - Line FIFO, 7-of-9 cadence, preamble and delimiter, scrambler, PHY
       port registers
     - ``sram_256x32`` (patterns)
     - 3,000
   * - ``through_bus``
     - 144-bit bus with three register stations
     -
     - 1,000
   * - ``ahb_regs``
     - AHB-Lite slave on ``hclk``, bridge to the core domain, register file
     -
     - 4,000

The cell figures are estimates until first synthesis.
``ROTATORS`` moves the size most, by about 5,000 cells a rotator.

Line rate
=========

The PHY takes one 64-bit word on 7 of every 9 core cycles. The cadence phase
counts 0 to 8 and restarts with the first word of every burst. Words go out on
phases 0, 1, 2, 3, 5, 6 and 7, and phases 4 and 8 are idle.

- Line rate: 64 bit x 7/9 x 1.0 GHz = 49.78 Gb/s.
- Required: 49.7664 Gb/s, which is 0.7776 words a cycle. The cadence gives
  0.7778, so the margin is 11 Mb/s (0.02%).
- A whole cadence period holds exactly 7 words, so the bench figure
  ``burst_mbps`` is 49,777.8 Mb/s when no slot of a burst is empty.

M line words take 9 x floor(M/7) + r cycles, plus one more when r > 4, with
r = M mod 7. This count (the first free cycle after the last word, or the
cycle after it when r = 0) is the burst length used by the engine.

Code and profiles
=================

The mother code has a base matrix of 12 rows and 69 columns of 256 x 256
circulants.

- Information: columns 0 to 56, 57 x 256 = 14,592 bits = 228 words.
- Parity: columns 57 to 68 in a fixed staircase, 12 x 256 = 3,072 bits =
  48 words. With r(i) the sum over row i of the rotated information blocks,
  p(0) = r(0) and p(i) = r(i) xor p(i-1).
- The last 384 parity bits (6 words) are always punctured, which leaves
  2,688 bits (42 words). A full codeword is 228 + 42 = 270 words = 17,280
  bits on the line.

A burst profile (``PROFILE[p]``, 16 of them) shortens and punctures the code.

- K is the number of information words in a codeword, 1 to 228. The missing
  228 - K words are taken as zero and never sent.
- X is the number of extra punctured parity words, 0 to 22, taken from the end
  of the parity. A codeword sends 42 - X parity words, so 20 to 42.
- The FS words of a burst are cut into n = ceil(W / K) codewords. The last
  codeword holds the words that remain (1 to K) and is shortened further.
- The strongest setting, K = 228 and X = 22, puts 248 words on the line for 228
  information words. It sets the encoder's rate budget below.

Firmware loads the information part of the base matrix into the base-matrix
store as (valid, row, shift) entries, four 16-bit entries a word and two words
per information column, so a column can have weight 8. The encoder reads each
column's entries by the column address and applies them as shifts of the
circulant, as in the circulant-shift addressing of a stored base matrix in
"Resource Efficient LDPC Decoders for Multimedia Communication", Section III.A.
We use none of its code construction.

Bursts
======

A burst on the line is the profile's preamble word repeated the profile's count
(0 to 255), one delimiter word, then the framing-sublayer (FS) burst cut into
codewords, each codeword's information words followed by its parity words, all
of it scrambled.

The FS burst is an FS header, an optional PLOAM message of 8 words, then for
each allocation an optional report word and its payload, and an FS trailer.
The payload of an allocation comes from the queue that serves its Alloc-ID
index. It is XGEM frames, each with a header that the assembler builds from
the stored descriptor, fragments of frames, and idle frames that fill what the
queue cannot. Report word plus payload is exactly the grant.

Data flow
=========

Normal operation runs through five stages.

1. The downstream framer writes the records of one bandwidth map into the
   table that the engine is not reading. ``bwm_last`` closes the map and tags
   the table with the raw frame number.
2. The engine takes closed tables in closing order and reads their records one
   burst ahead. It hands a burst over 64 cycles before its start time. At the
   hand-over it streams the burst's allocations to the assembler (one beat per
   allocation) and pulses ``burst_load`` with the profile to the output stage.
3. The assembler builds the FS burst and feeds the encoder one word a cycle
   under valid/ready. Payload comes from the queue that serves each
   allocation, which is read one 128-bit slot every other cycle.
4. The encoder passes information words on unchanged and absorbs each
   circulant block as its four words arrive. After the last information word
   of a codeword it applies the staircase and drains the parity, less the
   punctured words, at one word a cycle.
5. The output stage fills its line FIFO, loads the profile's preamble and
   delimiter from the pattern store at ``burst_load``, and starts the burst on
   the fixed cycle after the counter reaches the start time. It scrambles
   every FS and parity word and sends them on the cadence.

Encoder rate and ``ROTATORS``
=============================

The encoder absorbs an information circulant of column weight w in
p = ceil(w / ``ROTATORS``) pick cycles, one rotation each. It takes at most
one word a cycle and needs 4 cycles to fetch a column's two store words, so a
circulant costs c = max(4, p) cycles. Per codeword it must keep within the
line time of the codeword, 9/7 x (K + 42 - X) cycles, or the line FIFO loses
ground.

The parity rows hold one codeword at a time, from its first terms to its last
parity word. The encoder hides the turnaround between codewords in three ways.

- Information words leave for the line from the four gather registers, in
  take order, so the input runs up to four words ahead of the line and
  absorption runs ahead of the line words. The parity follows the last
  information word after at most 3 idle cycles (5 at ``ROTATORS`` = 2).
- The input is not held while parity drains. The next codeword's first block
  is taken into the gather during the drain and waits there, with its first
  column already fetched.
- That block enters the absorb register in the cycle of the last parity word.
  Its first terms reach the rows two cycles later, after the drain has read
  them for the last time.

With B = ceil(K/4) blocks, m = K - 4(B - 1) words in the last block and
N = 42 - X parity words, a codeword inside a burst takes T = Lc + p + 1 + N
cycles at c = 4 (``ROTATORS`` = 2 and 3), where Lc is the copy of its last
block into the absorb register, counted from the last parity word of the
codeword before:

- B = 1: Lc = 0
- B = 2: Lc = max(m + 1, p)
- B >= 3: Lc = 4B - 7 + max(m, p)

At ``ROTATORS`` = 1 (c = p = 5) a block costs 5 cycles and T = 5B + 1 + N.
Since Lc <= 4B - 3, T is at most 4 x ceil(K/4) + 2 + (42 - X) at
``ROTATORS`` = 2 and 4 x ceil(K/4) + 1 + (42 - X) at ``ROTATORS`` = 3.

The binding full codeword is K = 228 with the strongest puncturing X = 22, a
line time of 248 x 9/7 = 318.9 cycles (347.1 at X = 0). There c = 5 gives
T = 306, 12.9 cycles inside the line time, and c = 6 gives 363, 44 cycles too
many. So c must not exceed 5, and the largest column weight is min(8, 5 x
``ROTATORS``). The limit of 8 comes from the store's two words per column.

.. list-table:: Largest column weight
   :header-rows: 1

   * - ``ROTATORS``
     - Largest weight (``BM_MAX_WEIGHT``)
     - Picks p and cycles c per circulant at that weight
     - Codeword time at K = 228, X = 22
     - Slack against 318.9 cycles
   * - 1
     - 5
     - 5 and 5
     - 306
     - 12.9
   * - 2
     - 8
     - 4 and 4
     - 250
     - 68.9
   * - 3
     - 8
     - 3 and 4 (fetch bound)
     - 249
     - 69.9

With 3 rotators the input and the column fetch, not the rotation, bound the
rate, so ``ROTATORS`` = 3 gains only the one cycle of its shorter last column
over 2 at weight 8. The bridge refuses a base matrix whose column weight
exceeds the figure (for ``ROTATORS`` = 1, more than one valid entry in a
column's second word).

Shortened codewords
-------------------

A short codeword is dominated by its drain and the tail of its last block, and
every profile keeps pace with the line. X only sets the drain length, so
T - N does not depend on X, while the line time grows by 9/7 a parity word.
The margin 9/7 x (K + N) - T is therefore smallest at X = 22 for every K, and
over K it is smallest at K = 1, where it is (2N + 2)/7 - p cycles at
``ROTATORS`` = 2 and 3 and (2N + 2)/7 - 5 at ``ROTATORS`` = 1.

.. list-table:: Smallest margin over K = 1 to 228 (at K = 1), cycles a codeword
   :header-rows: 1

   * - X
     - ``ROTATORS`` = 1
     - ``ROTATORS`` = 2
     - ``ROTATORS`` = 3
   * - 0
     - 7.29
     - 8.29
     - 9.29
   * - 8
     - 5.00
     - 6.00
     - 7.00
   * - 15
     - 3.00
     - 4.00
     - 5.00
   * - 16
     - 2.71
     - 3.71
     - 4.71
   * - 20
     - 1.57
     - 2.57
     - 3.57
   * - 21
     - 1.29
     - 2.29
     - 3.29
   * - 22
     - 1.00
     - 2.00
     - 3.00

No pair of K and X is slower than the line at any ``ROTATORS``. The worst is
K = 1 with X = 22, 24 cycles against 27.0 at ``ROTATORS`` = 3 and 25 at
``ROTATORS`` = 2. At X = 22 the unit bench of the encoder (run record r10)
measures:

.. list-table:: Cycles per codeword at X = 22, largest column weight
   :header-rows: 1

   * - K
     - Line time
     - ``ROTATORS`` = 1
     - ``ROTATORS`` = 2
     - ``ROTATORS`` = 3
   * - 1
     - 27.00
     - 26
     - 25
     - 24
   * - 5
     - 32.14
     - 31
     - 29
     - 27
   * - 6
     - 33.43
     - 31
     - 29
     - 27
   * - 9
     - 37.29
     - 36
     - 34
     - 32
   * - 228
     - 318.86
     - 306
     - 250
     - 249

The unit bench checks T for every K at X = 22 and X = 0 at each
``ROTATORS`` value.

The first codeword of a burst that starts from an idle encoder has nothing
staged, so it still gathers its first block before absorption starts. At
K = 5 and X = 22 it takes 31 cycles at ``ROTATORS`` = 3, within the line
time, 33 at ``ROTATORS`` = 2 and 35 at ``ROTATORS`` = 1, which puts the line
0.7 and 2.2 words behind once a burst. The line FIFO is full when the burst
fires (see Line FIFO), so this never reaches the line. A burst that follows another without a gap has its first block staged
during the last drain of the burst before and runs at T from its first
codeword.

The assembler's word rate
-------------------------

Frames are packed by word in the queues, and each stored word becomes exactly
one FS word (the descriptor becomes the XGEM header). A read of one 128-bit
slot every other cycle therefore gives one FS word a cycle from one queue,
whatever the frame sizes. The encoder needs at most that (c = 4) and 0.8
words a cycle at ``ROTATORS`` = 1. In the binding case the line needs 228
information words in 318.9 - 20 = 298.9 cycles, which is 0.763 words a cycle.
The assembler's own output queue of 6 words rides over short gaps.

The assembler keeps one FS word a cycle across allocations too, for any mix
of allocation sizes and queues.

- Every queue has its own read head in the buffer (see Prefetch buffer and
  frames), and the assembler reads the queue of the current allocation. The
  next allocation's queue has its first words at its head already, so a
  change of queue costs no cycle, and neither does a next allocation on the
  same queue, with no queue or of idle fill.
- The next allocation is decoded ahead and taken in the cycle of the current
  one's last word. A report word, the FS header and the XGEM header decision
  (header in one cycle, its size fixed in the next while the first payload
  word goes out) cost no cycle either.
- The allocation stream from the engine brings at most 3 allocations in 4
  cycles, which covers every allocation of 2 words or more. Allocations of
  one word in a row go at 3 words in 4 cycles. A map holds at most 256
  records, so such a run costs the line FIFO at most about 10 words at the
  binding profile and leaves no hole.

The unit bench of the assembler checks this with the real buffer in front of
it and the encoder always ready: 16 and 32 allocations of 14 words on queues 0
and 1 in turn, allocations of 2 words and of 1 and 2 words over all eight
queues, three allocations in a row on one queue, and random grants of 1 to 20
words with report words all leave without an empty cycle inside the burst
(226 words in 226 cycles for the first case), unless a random burst begins
with the last case below. Before the buffer had a read head on every queue, a
change of queue cost 4 to 6 cycles (5.5 on average in that case, 226 words in
312 cycles).

Besides a run of one-word allocations, three things still leave empty cycles
between words: a pad in a slowly filled queue, a report word alone that
follows another (both under Limits), and a short first allocation followed by
one that starts with its report word. The second allocation is ready three
cycles later than one without a report word, when its report read has
returned, so a first allocation of one word leaves two empty cycles at the
head of the burst and one of two words leaves one. The line FIFO, full when
the burst fires, absorbs them. In bursts that follow one another without a
gap they fall while the FIFO still holds the burst before, so the line rate
holds.

Before word packing a frame started on a slot boundary, so a frame of two
payload words read three words in two slots (0.75 words a cycle) and could not
keep up with 0.763. This is why the queues pack by word.

Prefetch buffer and frames
==========================

Each of the eight queues is one ``sram_256x128``: 256 slots of two words, 512
words or 4 KB, 32 KB in all. Queue q serves Alloc-ID index ``QMAP[q]`` while
``QEN[q]`` is set. Ingress writes on even cycles and the read heads read on odd
cycles, from a free-running phase bit, so the two never meet on a macro.

- A descriptor takes the next free word, also the second half of a slot. A
  gather register per queue holds a half-filled slot.
- A half slot whose word ends a frame is completed with a pad word (all zeros)
  in the fourth cycle in a row in which no word for that queue was accepted.
  An incomplete frame is never padded. The reader skips a pad (bit 63 = 0
  where a descriptor is expected).
- ``xgem_ready[q]`` is high while queue q holds at most 504 words, so it has
  room for at least 8 more. The 8 words cover the port register, the gather
  register and the one-cycle delay of the registered ready.
- A word is stored, and counts for the assembler, once its slot is written.
  A word waiting in the gather register is not stored yet.

Every queue has its own read head, a show-ahead FIFO of three slots that holds
the next words of that queue and nothing else.

- On every odd cycle each queue whose written slots are not all fetched, and
  whose head has an entry free for each read in flight, reads its next slot
  from its own macro. All eight macros can be read in the same cycle.
- The slot reaches the head three cycles after the read (macro address
  register, macro, head entry). A slot is written in the cycle before a read
  cycle, so when the head has an entry free it is at the head three cycles
  after it counts as stored.
- The assembler names the queue of the current allocation, and the buffer
  shows that queue's head word in the same cycle. A pop takes that word. The
  head is never flushed, so the words of a fragment's rest stay at the head of
  their queue.
- Three slots are the fewest that keep one word a cycle from a queue whose
  head was full when it was named: the first refill can be issued one or two
  cycles after the first slot is emptied and is at the head three cycles
  later, before the third slot is emptied, at either read phase.

The descriptor's length field is 14 bits, as the XGEM PLI, so a frame carries
up to 16,383 bytes (2,048 payload words). A queue holds a whole frame only up
to 511 payload words (4,088 bytes), one word being the descriptor. The
assembler therefore sends only stored words. At the head of a queue it sends
min(remaining frame words, stored words of the frame, room in the allocation
less one header word) as one XGEM frame or fragment. A shorter piece than the
rest of the frame is a fragment (LF = 0) and its rest stays at the head of its
own queue, with its header fields in a per-queue rest register. When more of
the rest is stored while the allocation still has room, the rest goes out as a
further fragment in the same allocation; otherwise it goes first in the next
allocation of that Alloc-ID. Frames over 4,088 bytes are always fragmented.
If no payload word of the head frame is stored yet, or only one word of room
is left, the rest of the allocation is idle fill. An idle frame holds at most
2,048 words (PLI at most 16,376), so a longer fill is a run of idle frames of
2,048 words and one that takes the remainder.

Line FIFO
=========

The line FIFO in the output stage holds 32 words (plus a last flag each)
between the encoder and the cadence. Its depth follows from three figures,
counted on the RTL's registers.

- Parity drain. Parity leaves the encoder at one word a cycle while the line
  takes 7/9, so the level rises by up to 42 x 2/9 = 9.3 words during a
  drain. With that much room a drain need not wait for the line.
- Pipeline gaps. The longest gap in the encoder's output is about 7 cycles,
  at the end of the first codeword of a burst (the last circulant's
  absorption and 2 stages before the first parity word). Later codewords leave
  at most 3 cycles (see Encoder rate). A change of queue leaves no gap (see
  The assembler's word rate). The line covers 7 cycles with 5.4 words.
- Lead time. The FIFO should be full when the burst fires. The hand-over comes
  64 cycles before the start, and the first FS word reaches the FIFO about 17
  cycles after it (engine table read 5, assembler intake and word pipeline 8,
  encoder 4). The remaining 47 cycles fill 47 words at ``ROTATORS`` = 2 and
  37 at ``ROTATORS`` = 1.

The first two need 15 words and the third allows up to 37. We take 32, which
covers a single gap of 32 x 9/7 = 41 cycles. Over a codeword the sum of all
gaps must stay within the encoder's slack, or the FIFO runs dry. An empty FIFO
when a burst word is due leaves ``phy_valid`` low in that slot and counts
``line_underrun``. The word goes out in the next valid slot.

Frame counter
=============

A frame is 125,000 core cycles (125 us at 1.0 GHz). The engine keeps a
corrected counter N (17 bits, 0 to 124,999) and a corrected frame number
(8 bits, incremented when N wraps), from which it schedules every burst.

``rng_strobe`` is a one-cycle pulse that starts a downstream frame. Let s be
the edge at which its port flop captures it. The raw frame number (8 bits)
increments at every strobe and counts it from edge s + 1 on. With e the value
of ``EQD`` (0 to 124,999 core cycles), the target value of N at edge s + 3 + k
is (k - e) mod 125,000, so N = 0 at edge s + 3 + e. For e = 0 this is
edge s + 3.

Lock
----

After a core reset N free-runs from 0 and the counter is unlocked. A strobe
while unlocked loads N directly with its target and sets ``locked``. The
corrected frame number is then the raw frame number (as counted with this
strobe), less one if the target lies in the previous frame (k - e < 0).
Nothing is scheduled before lock, so the load cannot skip an event.

A strobe locks the counter only while ``engine_en`` is 1, as it holds after
edge s + 2. Clearing ``engine_en`` leaves the counter locked, and only a core
reset unlocks it.

Offsets and correction
----------------------

Once locked the counter never jumps by more than 2.

- Every strobe sets the pending offset P (signed, 18 bits) to the target minus
  N, wrapped into [-62,500, +62,499].
- An ``EQD`` write adds old e minus new e to P, with the same wrap.
- The offset computation may take up to 4 cycles. No correction is applied
  during it.
- In a cycle where P is not 0 and no burst holds corrections (below), N
  advances by 2 and P decreases by 1 (P > 0), or N holds and P increases by 1
  (P < 0). In every other cycle N advances by 1.
- N wraps from 125,000 or more to N - 125,000.
- Hand-over, fire and frame wrap happen when N reaches or passes their value,
  so a step of 2 never skips one.

A strobe that keeps its place gives P = 0. An offset of P takes \|P\| free
cycles to apply, up to 62,500 cycles for the largest.

Correction pause
----------------

A burst holds corrections from its hand-over until its last word has left
``phy_data``. We write N(x) for the counter after edge x and call the change
from N(x - 1) to N(x) the step to edge x. Take a burst with extended start S,
handed over at edge h (the first edge with N at or past S - 64, or the
previous burst's fire edge if that is later), fired at edge t (the first edge
with N at or past S) and whose last word is taken at edge f - 1, sent or
silenced (with ``CTRL[2]`` at 0, ``phy_burst_en`` falls at edge f). Then:

- the steps to edges h + 1 through f carry no correction, so N advances by
  exactly 1 on each of them,
- the step to edge f + 1, made in the first cycle after the burst's last
  word (with ``phy_burst_en`` low while ``CTRL[2]`` is 0), is the first that can carry a correction again,
- without holes f = t + 4 + L, or t + 3 + L when r = 0 (see Line rate),
  where L is the burst's line cycles (see Burst length). Holes on the line,
  or a start delayed by a busy line, move f later,
- a burst handed over before f continues the pause without a gap up to its
  own f.

The pause keeps N in step with the line. A positive correction on the line
would shorten the real time to the next burst's start, which is counted on N,
so a burst that starts at the computed end of the one before would fire while
the line is still busy. The engine holds corrections itself from h to the
cycle after t. From there the output stage's ``line_busy`` register, which is
``phy_burst_en`` widened back to the fire, holds them.

Bandwidth maps and scheduling
=============================

Tables
------

Two ``sram_256x64`` tables hold the maps. The writer fills a free table at
``bwm_index`` with ``bwm_record`` on every ``bwm_valid``. ``bwm_last`` closes
the map, alone (the map is what was written, possibly empty) or with a last
``bwm_valid``. The map is records 0 up to the highest index written. The
closed table is tagged with the two low bits of the raw frame number at the
edge that captures its ``bwm_last``. A ``bwm_last`` captured at the same edge
as a strobe therefore gets the number before that strobe.

A map whose first write arrives while both tables are held (closed, or being
read) is dropped whole and counts ``map_overrun``. The writer ignores its writes
up to and including its ``bwm_last``.

Table tags
----------

The engine takes closed tables in closing order. With C the two low bits of the
corrected frame number and T the tag, d = (T - C) mod 4 decides.

.. list-table::
   :header-rows: 1

   * - d
     - Meaning
     - Action
   * - 0
     - map of the current frame
     - read, extended start = start
   * - 1
     - map of the next frame
     - read as look-ahead, extended start = start + 125,000
   * - 2 or 3
     - stale map
     - discarded whole, ``table_stale`` counted

d is taken when a record is read and taken again when N wraps, so a
look-ahead map becomes the current one at the wrap. A table still being read
when its own frame has passed has d = 3 (that is, -1). Its remaining bursts are
evaluated against start - 125,000 and dropped late. Because the corrected frame
lags the raw frame by the equalization delay, a map that the downstream framer
delivers in raw frame R and closes before corrected frame R begins has d = 1.
A lost map never stalls the maps after it. Extended start times need 18 bits
(up to 249,999).

While ``engine_en`` is low, or the counter is unlocked, closed tables are freed
without counting and nothing is handed over.

Bursts in a map
---------------

A record with bit 48 set starts a burst. The records after it with bit 48 clear
are further allocations of the same burst, and the burst's start time, profile
and PLOAM flag come from its first record. A record with bit 48 clear that has
no burst before it in the table is dropped and counts ``drop_late``. Records
must be in start-time order. The engine checks only overlap.

Lead times
----------

- Hand-over. A burst is handed over when N reaches its extended start S - 64,
  or at the previous burst's fire, whichever is later. From hand-over to fire
  the burst is waiting. Corrections pause from the hand-over until the burst
  has left the line (see Correction pause). The 64 cycles fill the line FIFO
  and load the pattern registers (see Line FIFO).
- Read margin. The engine evaluates a burst's first record at least 16 cycles
  before its hand-over, so at S - N >= 80. The margin covers the evaluation
  itself (2 cycles after the record is read in the RTL), so a burst that
  passes is still short of its hand-over time when the engine is done with
  it, even with the counter at 2 a cycle. The next burst is read right after
  a hand-over. The shortest burst (no preamble, a grant of one word, X = 22)
  is 24 line words, 30 cycles, so a burst that follows the previous one on the
  line is evaluated at least 64 + 30 = 94 cycles before its start, less the
  engine's read time. That read time must stay within 14 cycles. The engine
  reads a burst's first record alone (4 cycles, ahead of the stream) and
  evaluates it (2 cycles), 6 cycles in all.
- First-record flags. Beside each table the engine keeps bit 48 of every
  record written to it, cleared when a map starts in the table. The next
  burst's first record and the record count of the burst being evaluated come
  from these flags, so the engine never reads a burst's other records to find
  the next one, and a handed-over burst's stream knows its last record from
  the start.
- Map closing. A map must close at least 128 cycles before its first start
  time. Between ``bwm_last`` and the evaluation of the first record the engine
  chooses the table, finds the first record in the flags and reads it, which
  takes 9 cycles in the RTL when the engine is free, and one more for each
  record ahead of the map's first burst (each counted in ``drop_late``). The
  counter may advance by 2 a cycle then, so the 48 values beyond 80 give the
  engine 24 cycles.
- Record walk. The burst length (below) needs the sum of a burst's grants.
  The walk reads each evaluated burst's records from the last one down, one
  burst at a time in start order, in the cycles that first-record reads and
  the stream to the assembler leave free. Once the burst's own stream runs,
  its reads below the walk's lowest record count as well, and the sum is
  complete when the two meet, so every record is read at most twice and the
  sum never waits for the assembler.
- Burst length. The end of a burst is needed only for the overlap check of
  the burst after it, so its computation (20 cycles in the RTL) starts when
  the walk has summed the burst and runs beside the walk of the next one. A
  burst that is handed over before its length is known keeps its walk and
  length through an ``engine_en`` clear, also one that reaches the engine in
  the cycle of the hand-over, and the next hand-over waits for them. Bursts can follow at one every 47 cycles on average (two 30-cycle
  bursts in every 94 cycles under the rule in Limits, Close bursts), and the
  walk and the computation of a one-record burst take under 30 cycles when
  the table port is free.

Drops
-----

A dropped burst is dropped whole and counted once, under the first of
``drop_late``, ``drop_overlap`` and ``drop_offset`` that applies. The late check
is made at evaluation, the other two at hand-over.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Condition
   * - ``drop_late``
     - S - N < 80 when the burst's first record is evaluated. Also a record
       with bit 48 clear that has no burst before it (once a record).
   * - ``drop_overlap``
     - S is before the end of the previous handed-over burst (a dropped burst
       is not a previous burst)
   * - ``drop_offset``
     - at hand-over, \|P\| > 8. Otherwise the remaining P is held until the
       burst has left the line, so a burst leaves at most 8 cycles off its
       corrected time
   * - ``table_stale``
     - a closed table with d = 2 or 3 (counted once a table)
   * - ``map_overrun``
     - a map that begins while both tables are held (counted once a map)

Burst length
------------

For the overlap rule the engine computes the end of every handed-over burst.

- W = 1 (FS header) + 8 (when the PLOAM flag is set, whether or not a slot is
  ready) + the sum of the burst's grants + 1 (FS trailer).
- n = ceil(W / K) codewords.
- Line words M = preamble count + 1 + W + n x (42 - X).
- End = S + the line cycles of M words (see Line rate). The next burst may
  start at the end or later.

The engine may compute this sequentially, with a divider, before the next
burst's hand-over.

Burst start
===========

Let t be the first edge at which N is at or past the burst's extended start
S. The first word of the burst (the first preamble word, or the delimiter when
the preamble count is 0) is on ``phy_data``, at the output of its port flop,
at edge t + 4, and ``phy_burst_en`` and ``phy_valid`` rise with it. The delay
is exactly 4 for every burst that finds the line free, the first of a frame,
the last before the wrap and back-to-back bursts included. The requirement
allows at most 5 and no spread. The two ways in which the line can still be
busy are listed under Limits.

.. list-table:: Burst-start pipeline
   :header-rows: 1
   :widths: 10 16 30 44

   * - Edge
     - Unit
     - Register
     - Content
   * - t
     - ``alloc_engine``
     - counter, ``burst_fire``
     - N reaches S. The fire flop is set from the wait distance of the cycle
       before (S - N <= 1 with the burst waiting).
   * - t + 1
     - ``output_stage``
     - fire input register
     - fire taken in next to the engine's wire
   * - t + 2
     - ``output_stage``
     - fire delay register
     - spare stage for the route from the engine
   * - t + 3
     - ``output_stage``
     - sequencer (active, phase 0, preamble count)
     - burst started on the pattern set loaded at hand-over
   * - t + 4
     - ``output_stage``
     - ``phy_data``, ``phy_valid``, ``phy_burst_en``
     - first word on the pins

The delay holds because corrections pause from the hand-over on, so N advances
by exactly 1 a cycle from hand-over to fire and the compare cannot be stepped
over. N also advances by exactly 1 a cycle while the burst is on the line, so a
burst that starts at the computed end of the one before finds the line free. The pattern registers are loaded from the pattern store about 10 cycles
after the hand-over (``burst_load``, then four reads), and every burst is handed
over at least 16 cycles before t, so they are ready. The output stage keeps
two pattern sets, one for the burst on the line and one for the burst that
waits. While ``CTRL[2]`` is 0, ``phy_burst_en`` stays high from the first
preamble word through the last word of the burst, idle phases included, and ``phy_data`` is 0 whenever
``phy_valid`` is 0.

Limits
======

These follow from the rules above and are not errors of the block.

- Close bursts. The next burst is evaluated after a hand-over, and a hand-over
  waits for the previous fire. When two bursts start less than 64 cycles
  apart, the burst after them must start at least 80 cycles (plus the engine's
  read time) after the first, or it is dropped late.
- Pads. A queue that receives frames slowly gets a pad after every frame with
  an odd word count. Such frames read at (n + 1) / (n + 2) words a cycle for
  n payload words, 0.5 at n = 0 and 0.75 at n = 2, below the 0.763 that the
  binding profile needs. A burst drawn from such a queue can then count
  ``line_underrun``. At the full ingress rate no pads are written. The
  smallest SDU that keeps the line rate is given in ``interface.rst``
  (Smallest SDU).
- Report words alone. The report store is read at most every other cycle,
  so allocations whose grant is only their report word go at one every two
  cycles when they follow one another. At K = 228 and X = 22 a codeword
  keeps the line rate with up to about 68 such words in it (228 words in the
  296.9 cycles that the encoder leaves), and more of them can leave holes.
  Any other mix of allocation sizes and queues keeps the line rate.
- Busy line at a fire. Holes make a burst longer than its computed end. A
  next burst that starts at the computed end can then fire while the line is
  still busy. It starts when the line is free, later than t + 4.
- Offsets. While \|P\| > 8 every burst that reaches hand-over is dropped, so a
  large equalization-delay step costs the bursts of up to \|P\| cycles.
- Offsets under traffic. A correction needs a cycle in which no burst is
  waiting or on the line. Under back-to-back bursts an offset of at most 8 is
  therefore applied only in the gaps between them.
- A PLOAM flag counts 8 words in the engine's burst length even when no slot
  is ready, so the computed end can lie after the real end. Without holes it
  never lies before it.

Floorplan
=========

The outline is a 2:1 rectangle with its long axis east-west, at 53% starting
utilization (synthesized cell area plus macro area, over the core). It was set
from the synthesized area and is frozen from RTL freeze on. The first
estimate was 7,800 um2 of cells and 13,860 um2 of macros, which gave a core of
about 286 x 143 um. The coordinates below are from that estimate.

RTL freeze is declared at commit 914a27d, the last RTL change, after a whole
sign-off run (r05) in which every check of the RTL, the bench and the netlists
passed. The synthesized area at that commit (8,400 um2 of cells with
ROTATORS = 3, and the macros) sized the frozen outline at 53% starting
utilization:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 295.92 x 150.12 um, 44,423.5 um2
   * - Core
     - 291.60 x 145.80 um, 42,515.3 um2
   * - Starting utilization
     - 53.0% at freeze; 54.9% with the RTL of items F1 and F2 (53,376 cells,
       run r11)

From RTL freeze on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit and in the run records. The floorplan
stage builds the frozen die and core whatever the netlist, and prints the
starting utilization that the netlist gives against that core. The floorplan
check in CI fails when the die or the core differs from the frozen figures.

.. list-table:: Macro area (kit abstracts)
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,236
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 281
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 234
   * - Total
     - 14
     -
     - 13,857

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 28 56

   * - Region
     - Place
     - Contents
   * - Macro band
     - south edge, y 0 to 84 um, x about 15 to 215 um
     - the eight ``fakeram_256x128`` upright in four mirrored pairs, pins
       facing a 12 um channel inside each pair that holds their address,
       write and read registers, and a 15 um gap between the second and third
       pair for the through-bus middle station
   * - West column
     - x 0 to 15 um
     - through-bus west registers at the band's height, ingress registers and
       write gather above them
   * - North strip
     - y 84 to 143 um, x 0 to 215 um
     - queue pointers (west), read side and burst assembler (middle), PLOAM
       and report stores on the north edge, AHB slave and register file at the
       AHB pins, and at the east end (x 165 to 215) the allocation tables, the
       pattern store and the table side of the engine beside the ``bwm_*`` pins
   * - East region
     - x 215 to 286 um
     - LDPC encoder and base-matrix store, counter, start compare, pattern
       registers and output stage at the ``phy_*`` pins, through-bus east
       registers at the band's height

The band is four pairs of 2 x 16.72 + 12 = 45.4 um and a 15 um gap, 197 um in
all.

- Payload runs west to east through the north strip on all layers. Only the
  through bus crosses the macro band, on M6, the one east-west layer left
  above the macros. Its 144 wires take about 11% of the M6 tracks there.
- The encoder is placed as a bit-sliced array. Bit b of every rotator output
  sits with bit b of all 12 accumulator rows, so the broadcast to the rows
  stays local and only the rotators' shift stages run long.
- The tables and the pattern store are read well ahead of a burst, so they sit
  off the east region, which the encoder needs (about 60% of the cells). Only
  the start path (counter, compare, pattern registers, PHY register) stays at
  the east edge.
- Clock and reset pins sit on the south edge in the gap between the second and
  third pair, so the clock root is central. Scan pins sit on the south edge
  under the east region.
- ``tbus_in[i]`` and ``tbus_out[i]`` sit at the same height on their edges, in
  each neighbor's bit order, so the bus runs straight across.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Logic
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the AHB slave, all 14 macros (both ports)
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB slave and the bridge front end

- The clocks are asynchronous. Setup uncertainty is 30 ps and hold
  uncertainty 8 ps on both, with 5% OCV at SS and FF on extracted parasitics.
- The only crossings are the bridge's request (``hclk`` to core) and
  acknowledge (core to ``hclk``) through ``sync_2ff``, the address, data and
  direction and the read word and error that they qualify, and the core reset
  status into ``hclk`` through ``sync_2ff``. No crossing passes through a
  memory.
- ``core_rst_n`` and ``hresetn`` are asserted asynchronously and released
  through ``reset_sync`` in their own domain. Every other flop takes the
  synchronized reset synchronously, because ASAP7 has no scan flop with an
  asynchronous reset. The two flops of each synchronizer keep their
  asynchronous clear and stay off the scan chains. Control flops are reset,
  and wide datapath registers without a functional need are not.
- Modes are ``func`` and ``shift``. In shift ``scan_en`` = 1 and
  ``test_mode`` = 1, both clocks run at 100 MHz and ``test_mode`` holds the
  synchronized resets inactive.
- There are 16 scan chains, balanced to within one flop, with a lockup latch
  where a chain passes from ``hclk`` flops to ``core_clk`` flops. Every clock
  gate sits behind ``clock_gate`` and takes ``scan_en`` as test enable. Flops
  are swapped to scan flops after the floorplan and stitched by location
  after global placement. From release 1.2 the chains are cut again after the
  clock tree is built (Release 1.2). ``scan_out`` is tied to 0 in the RTL.
- Every port is registered next to its pin, and no path runs
  combinationally from an input to an output.

What a reset of one domain alone does at the ports is given in
``interface.rst``.

Power grid
==========

- Signals use M1 to M7. Current runs on meshes of M8 and M9.
- M1 and M2 rails follow the standard-cell rows. M5 straps run over the rows,
  and a macro grid of M5 straps reaches each macro's M4 supply pins. Via
  stacks connect M8 down to M5.
- There are no M6 or M7 straps, so M6 above the macro band stays free for the
  through bus.
- Static IR drop must stay within 2.5% on each rail. For the analysis the
  macros take 2.5 mW each for ``fakeram_256x128`` and 1.5 mW for the others
  at 1 GHz, 8 x 2.5 + 6 x 1.5 = 29 mW in all. The cells' power comes from the
  activity of the sustained workload run, and the first routed run reports
  both.

Long buses
==========

The bus plan gives, from the routed database with extracted parasitics, the
stations of every segment, the layer pair that the router is held to and the
share of its wire there, the pair of layers that carries most of its wire, its
repeaters, and its worst setup slack at SS and hold slack at FF. The through
bus must keep 90% of its wire on its pair. A check
confirms three flops on every through-bus bit.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations
     - Planned layers
   * - Through bus, 144 bits
     - east port (``east_q``), middle in the band's gap (``middle_q``), west
       port (``west_q``)
     - M6, with M5 for the short vertical runs
   * - Buffer to encoder, 64 bits and control
     - read registers in the north strip, encoder input register
     - M4 and M5 in the north strip
   * - Encoder to PHY, 64 bits
     - line FIFO output, PHY port register
     - M2 and M3 inside the east region
   * - Tables to output stage
     - table read register (north-east), engine compare and pattern registers
       (east edge)
     - M4 and M5, about 80 um

Only the through bus is held to its pair by the router. For the other buses
the pair was the intent of the floorplan and is not held, and the bus plan
measures where the router put their wire instead (mostly M3/M4 and M5/M6).

Through-bus stations
--------------------

- Each station is a column of 144 flops, fixed before global placement, with
  bit i in the row at the height of its pins. The east column stands 6 um
  inside the east edge, the west column 4 um inside the west edge and the
  middle column in the middle of the band's gap. Left to the placer, the
  stations spread over the whole die, and their long wires and hold padding
  took 1,377 repeaters.
- ``tbus_in`` has no delay beyond the mean clock arrival. At FF the derates on
  the two clock paths alone take more than the port wire gives, so a station
  clocked at the mean arrival needs two to four hold buffers a bit. The east
  station is therefore clocked ahead of the mean arrival, about 60 ps at FF
  and 100 ps at SS (release 1.3, from a branch of its own on the root net;
  65 and 126 to 131 ps in release 1.2, four levels above its leaves), which
  is listed as an offset in the sign-off configuration. The middle station
  is clocked about 25 ps ahead at FF, so that both of its hops keep their hold
  (Release 2.0, Through-bus stations). The west station stays on its leaves,
  next to the mean, as ``tbus_out`` needs.
- A segment then needs the port buffer (east and west ends), the inverter
  behind each flop's inverted output (ASAP7's scan flop has only QN), and
  about one repeater a bit on the 170 um hop from the east station to the
  middle one.

Verification plan
=================

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from this specification and
``interface.rst`` by another author than the RTL's. It sees only the ports,
derives the corrected counter from its own model of the strobe and ``EQD``
rules, predicts every burst word by word and checks the counters through the
bus. The timing rules above must therefore be exact in the RTL. Each run is
selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Features covered
   * - ``workload``
     - Sustained line rate. Four bursts of 14 full codewords (K = 228, with
       X = 22, 0 and 11) from all eight queues, frames of 8 to 24 bytes (one
       to three payload words), report words. Prints ``FIGURE burst_mbps``
       over the whole cadence periods of the longest burst and ``FIGURE
       burst_start_cycles`` (fails if bursts differ or the delay is not 4). Its
       activity serves the power analysis.
   * - ``frames``
     - Frame wrap and look-ahead with start times 0, 63 and 124,990, then 20
       and 3 in the next frames. Strobes two cycles early and two cycles late,
       ``EQD`` changes while bursts wait around the wrap (``drop_offset``). A
       fragment's rest held across a frame while the other queues flow, and a
       full queue whose ready stays low while the others accept.
   * - ``maps``
     - A map closed just after its frame started, a map that waits while the
       first is read, a map overrun, tags two and three frames away (stale),
       a lost map followed by later maps, a map closed while the engine is
       disabled, an orphan record and an overlap.
   * - ``resets``
     - ``hresetn`` and ``core_rst_n`` each alone in mid-traffic, each at 24
       phases of a write handshake, and an access in the first cycle after each
       reset ends. From release 1.1 the run checks the rule of
       ``interface.rst`` (AHB accesses and resets), with the cases that were
       listed in ``eco/eco1/README.rst`` at commit 32aa685.
   * - ``features``
     - PLOAM insertion with the ready flags and a refused write to a ready
       slot, idle fill, shortening and puncturing (K = 1, 7, 50 and 228),
       register errors and refusals (unmapped address, byte and halfword size,
       ``EQD`` of 125,000, illegal profiles, base-matrix writes while the
       encoder is enabled), counters and their clear, a frame longer than a
       queue (6,000 bytes) and a frame with a wrong eof. SDUs below the
       smallest SDU of the interface (16 bytes into slowly filled queues): a
       grant of 100 words, and three grants of 360 words whose holes must all
       be counted in ``line_underrun``.
   * - ``reports``
     - Report updates at random indices at the full allowed rate during six
       bursts of 41 allocations with report flags, and one of 64 allocations.
   * - ``offsets``
     - A strobe five cycles early while a burst waits, kept pending through
       back-to-back bursts. ``EQD`` writes while a burst waits that leave P at
       9 (``drop_offset``) and at 8, ``EQD`` writes around the offset
       computation of strobes 400 cycles apart, and steps beyond half a
       frame. A step of 2 after a burst has left the line, while the records
       of a burst of 30 allocations are still being read: that burst is
       dropped for its offset and never as an overlap.
   * - ``counters``
     - Counters saturating at 0xFFFF and cleared by a write, records in the
       upper half of both tables behind 128 orphans, empty maps and maps that
       overrun.
   * - ``long``
     - Idle fill of 1 to 4,097 words, a pad in every queue, frames of 16,376
       to 16,383 bytes fragmented over many allocations, close bursts, and
       short allocations alternating between two queues whose holes make the
       next burst find the line busy (see Limits). Frames of one and three
       payload words that reach the empty queue 0 one at a time, released 9 to
       21 cycles apart, during a burst of 150 allocations of 2 words from it.
       Allocations that find nothing stored are idle-filled, every frame
       goes out whole or in fragments, and some allocations find a first
       slot stored that is not yet at the head.
   * - ``collisions``
     - Pattern writes around every hand-over, report updates at the indices
       being read, back-to-back pairs 0 to 7 cycles apart with a PLOAM message
       and a report first, allocations of one word, and chains of short bursts
       handed over at the previous fire.
   * - ``stress``
     - What the workload avoids, in one map of bursts that each start at the
       computed end of the one before. The queues are filled at the full
       ingress rate beforehand and refilled during the bursts. 16 and then 32
       allocations of 14 words served in turn by queues 0 and 1, full of
       64-byte frames (K = 228, X = 22, one preamble word), 48 allocations of
       8 to 20 words in turn over all eight queues, and bursts of 400 FS words
       at K = 5 and of 300 at K = 1, 6 and 9, all at X = 22, with every
       column of the base matrix at weight 8. Fails on any hole or a
       ``line_underrun`` other than 0 and prints ``FIGURE stress_burst_mbps``,
       the rate of its slowest burst measured as ``burst_mbps``. On the RTL at
       RTL freeze the bursts of 14-word allocations over two codewords and of
       8 to 20 words leave holes (Short allocations on alternating queues), so
       the run fails with 48,245.2 Mb/s.

The through bus is checked in every run (three cycles on every bit). Each unit
also has a testbench of its own under ``tb/unit``.

Equivalence
-----------

The sign-off command compares the routed netlist register by register with
the synthesized netlist (check ``equiv``) and with the RTL (check ``rtl``),
in the functional mode. The project's equivalence proof compares the placed
netlist (``make equivalence``) and the routed netlist (``make
equivalence-final``) with the RTL, from both resets with ``scan_en`` and
``test_mode`` at 0, at every output and every macro input pin. Its registers
are matched freely rather than one to one, and glitches and clock-domain
crossings are not part of it.

In r11 and r13 the ``rtl`` check left 141 of its 55,173 compare points to 64
random runs of 20,000 cycles. They are the register bits that take the HEC of
a header: bits 0 to 12 and 32 to 44 of the BIP register ``u_assembler.bip``
(all 26) and 115 of the same 156 bits in the six entries of the assembler's
word queue (``u_assembler.u_queue.g_entry[*].value``). The RTL computes the
HEC as a bit-serial remainder over the 51 header bits, synthesis turns it into
a flat XOR network, and the check's solver gives up on those cones at its
conflict limit. The project's proof covers them, since every effect of these
registers reaches ``phy_data`` or a macro pin. In r14 it proved the placed and
the routed netlist of release 1.0 equal to the RTL with no point left open.

Mutant survivor 110 (the clock-gate enable of parity row 2 stuck at 1) is
proved equivalent by ``make mutant-proof`` (run record r12 gives the
argument). The proof reads the encoder alone, at the block's three rotators,
with every clock gate turned into a load enable and the base-matrix store's
read word free, and shows by one step of induction that every register other
than the parity rows, and every parity row masked by its live flag, stays
equal in both designs. ``make mutant-proof-fault`` runs it on a control in
which row 2 also keeps its content while its live flag is clear, and passes
only when the proof fails there.

Release 1.1
===========

Release 1.1 changes how the AHB slave answers a transfer around either reset
(``interface.rst``, AHB accesses and resets). It is built as a functional ECO
on the routed database of release 1.0, the way a signed-off block takes a late
fix. The released RTL, testbench, constraints and flow stay as they are, and
``make gds`` still rebuilds the 1.0 database byte for byte. From release 1.2 on
the change stands in ``rtl/`` and ``tb/``, and the patches, the ECO stage and
its configuration named below are found at commit 32aa685.

The change
----------

The patch ``eco/eco1/rtl.patch`` changes ``ahb_slave`` alone. It adds six
flops (``start_before_q``, ``reset_tail_q[1:0]`` and ``core_wait_count[2:0]``)
and new next-state logic for six existing ones (``state_q[2:0]``,
``hreadyout``, ``hresp`` and ``bridge_req``), and the enable of the bridge
registers' clock gate takes the new launch condition. The testbench patch
``eco/eco1/tb.patch`` adds the cases of the new rule and changes the 1.0
expectations that the rule changes (listed in ``eco/eco1/README.rst``).

The ECO stage
-------------

``make eco1`` runs the stage on the released routed database:

1. The patches are applied to a copy of ``rtl/`` and ``tb/`` under
   ``build/eco1/src``, which gets its own ``design.json``, and the copy is
   synthesized with the block's synthesis script.
2. For every register and clock-gate enable that ``eco/eco1/registers.txt``
   names, the fan-in cone is taken from the new netlist, back to register
   outputs and ports, and copied into the database. A port's cone input joins
   the net behind its input buffer. Register names match between the two
   netlists, gate and net names do not, so the copied cells and nets are new.
   A register of the new netlist that the layout lacks, or a new register
   that reaches an unlisted one, stops the stage.
3. The old logic of those ends is disconnected, and every gate left driving
   nothing is removed.
4. The new flops become scan flops on the clock leaf and scan enable of
   ``u_regs.u_slave.start_q``, and follow it in scan chain 0.
5. The new cells are placed with every other cell locked, only the nets whose
   pins changed are routed again, and hold and setup are repaired on the
   extracted wires in each mode, to a hold margin of 5 ps at the ends that the
   change moved. Fill and the final views follow.

``make eco1-equivalence`` proves the ECO's routed netlist equal to the
patched RTL. An ECO that leaves a changed end out of the register list keeps
its old logic there; the stage's own guard stops on it, and
``make eco1-equivalence-fault`` shows the proof failing on a netlist whose
``hresp`` keeps a wrong next state.

Frozen design
-------------

The sign-off configuration of release 1.1 compares the ECO's layout with the
routed DEF of release 1.0 and keeps ports, pins, pin order, outline,
placement and clock tree. Its exceptions are the cells of the old logic that
the patch removes and the six flops that it adds to the ``hclk`` tree. Fill
cells are taken out and put back only around the new cells.

Size of the change
------------------

The bounds on the ECO's size follow from the patch and from the two
netlists.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 81
     - The new netlist's cones of the 13 changed or new ends (six changed
       registers, six new flops and one clock-gate enable) hold 61 gates. Add
       the 6 flops, 1 inverter that gives the cones ``test_mode``'s own value
       (that port enters through an inverter under case analysis) and at most
       one repair cell for each of the 13 ends.
   * - ``cells_removed``
     - 53
     - Only a gate in the old fan-in cones of the 7 changed ends can be left
       driving nothing. In the 1.0 layout those cones hold 53 cells, shared
       ones included.
   * - ``nets_rerouted``
     - 206
     - The output nets of the added cells (81) and of the removed cells (53),
       the released nets at the edge of the old cones (20) and of the new
       ones (26), the scan hop after ``start_q``, its clock leaf and its scan
       enable (3), a net split by a repair cell at each end (13), and 10 nets
       that the router may move beside them.
   * - ``cells_resized``, ``cells_moved``
     - 0
     - The patch resizes and moves no released cell.

Release 1.2
===========

Release 1.2 is a new layout of the release 1.1 function, in the same outline
and with the same pins, with hold repaired at its causes and leakage recovered
by threshold voltage. It is a drop-in replacement of release 1.1: the RTL,
testbench, constraints and macros are those of release 1.1, and the pins stage
takes every signal pin's layer and shape from the released abstract. Every
locked limit and every target of the earlier releases stands unchanged.

Causes in release 1.1
---------------------

The baseline is the rolled-in design laid out by the release flow unchanged
(r21). Its 10,329 hold repair cells fall into four classes:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Class
     - Cells
     - Cause
   * - Macro inputs
     - 5,956
     - The macros need 50 ps of hold and are clocked with their registers,
       whose clock-to-output is 31 to 35 ps at FF.
   * - Scan hops
     - 2,158
     - Hops between leaves of the tree (1,986 of 17,747); the chains were cut
       by location before the tree existed.
   * - Port inputs
     - 1,176
     - No input delay beyond the mean clock arrival, as at release 1.0.
   * - Register to register
     - 1,039
     - Short paths between leaves.

Each class was mended with LVT buffers of about 11 ps at FF, the only cells
that repair was allowed, and every cell was LVT or SLVT with 70 ps of setup
slack at SS.

Macro clock lead
----------------

Each macro is clocked from the first net above its nearest leaf that the tree
reaches 70 ps before that leaf at FF: 60 ps of lead and 10 ps for the macro's
own buffer, which stays beside its clock pin.

- The lead covers the macro's hold of 50 ps and the 8 ps of uncertainty, less
  the 31 to 35 ps of a scan flop's clock-to-output at FF, with 5 ps for the
  repair's margin and about 30 ps for the spread of the launching registers'
  arrivals around the nearest leaf: 50 + 8 - 33 + 5 + 30 = 60 ps.
- The tree's delays at SS are about twice those at FF, so the input side gives
  up about 120 ps of setup at SS. In release 1.1 the macro inputs had 422 to
  695 ps of setup slack at SS, hold buffers included, and the outputs 558 to
  687 ps, which the lead raises. On the layout of release 1.2 the inputs keep
  514 to 612 ps and the outputs 598 to 778 ps, and hold at the macro outputs,
  which starts from their 218 ps clock-to-output, keeps 108 ps at least at FF
  (r22).
- The tree builder ignores a latency set on a pin, so the lead is built by the
  choice of feeding net, as for the through-bus stations.
- The lead achieved at FF against the launching registers is 25 to 65 ps: the
  branch from the feeding net to each macro's buffer adds 23 to 46 ps where
  10 ps are allowed, and the nearest leaf is not the launching registers'
  (review row J1, open). Five macros reach 55 ps or more and need no hold
  cell; the prefetch lanes 0, 1, 4 and 5 keep about 120 each.

Scan chains along the tree
--------------------------

After the tree is built, the core_clk flops of all chains are taken leaf by
leaf in the order of a walk of the tree from its root, nearest branch first,
and the sequence is cut again into the stitched lengths (1,110 or 1,111 flops,
chain 0 with the lockup latch). A leaf's flops then sit in one chain, and
consecutive leaves are close relatives in the tree. The hclk flops that the
hclk tree reaches go ahead of chain 0's lockup latch, and a chain that would
end on a synchronizer's first stage swaps its last two flops.

Hold cells
----------

Hold repair takes only the RVT delay cells HB1xp67 to HB4xp67. HB4xp67 in RVT
gives about 35 ps at FF, the work of three LVT BUFx2, for 1.4 times the area
of one. Setup and slew repair keep to LVT and SLVT, so RVT enters only as hold
cells and in the recovery stage.

Threshold voltage
-----------------

A recovery stage after the routed hold ECO assigns threshold voltage by slack
on the extracted wires: RVT wherever the path allows, LVT where it must and
SLVT only after that, at most 28% of the cells. Its floors are 35 ps of setup
at SS and 5 ps of hold at FF in both modes. The setup floor is the target of
25 ps and 10 ps for the difference between the stage's timing and sign-off's,
of which the final stage's extraction took 1.2 ps (r23). The clock network and
the buffer trees of ``scan_en`` and ``test_mode`` keep their cells, since the
constraints hold both ports by case analysis and the stage does not see their
slews. A driver whose net would pass 300 ps of slew at SS keeps its flavor.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Target
     - Bound
     - Derivation and check
   * - Hold repair cells
     - 4,131 at most
     - 40% of the baseline's 10,329 (r21); ``make cell-roles``
   * - Standard-cell leakage at TT, workload activity
     - 73.12 uW at most
     - 60% of the baseline's 121.87 uW (r21); ``make cell-roles``
   * - Workload power (``power_mw``)
     - under 90.79 mW
     - release 1.1's figure (r17); sign-off goal, 90.78 mW at most
   * - Setup at SS (``setup_slack_ns``)
     - 25 ps at least
     - sign-off goal
   * - Hold at FF, both modes (``hold_slack_ns``)
     - 5 ps at least
     - sign-off goal
   * - SLVT share
     - 28% at most
     - ``make check-slvt`` and ``make cell-roles``
   * - Scan
     - 16 chains within one flop
     - the stitched lengths are kept; ``make scan-shift``
   * - Abstract
     - the same file as release 1.1's
     - open: the RVT cells add the implant layers RVTN and RVTP to its
       blockages (``signoff/pending``)
   * - Timing models and other views
     - rebuilt and committed
     - the sign-off's check of the rebuilt views

Release 1.3
===========

Release 1.3 is a new layout of the release 1.2 function, in the same outline
and with the same pins, with spare cells in the base layers and the clock
structure of release 1.2 mended at the causes that its review found. It is a
drop-in replacement of release 1.2: the RTL, testbench, macros and locked
limits are those of release 1.2, the pins stage takes every signal pin from
the released abstract, and the abstract is the same file. The next release
will change the function in metal alone on these base layers.

Spare cells
-----------

Release 1.3 carries spare modules in its base layers, so that the next
release can change the function in metal alone. A module is a group of
cells standing side by side in one row. Its kinds follow the fixes that a
block like this one usually takes late: a few gates of control logic, a
register bit with its reset, a 2:1 select in a datapath and a repeater on a
long net.

.. list-table:: Spare module
   :header-rows: 1
   :widths: 16 20 44 20

   * - Cell (RVT)
     - Names
     - Serves
     - Inputs tied
   * - SDFHx1
     - ``flop``
     - a register bit; it is the design's own scan flop, so a used spare can
       also be stitched into a chain in metal
     - D, SE and SI low; CLK on a leaf of ``core_clk``
   * - NAND2x1
     - ``nand2_0``
     - the register bit's synchronous reset, D = NAND(reset_n, next state),
       with the true value on QN
     - low
   * - AO22x1
     - ``ao22``
     - a 2:1 select, with ``inv1`` on its select, or an AND-OR term
     - high
   * - INVx1
     - ``inv1``
     - the select's inverter
     - high
   * - NAND2x1
     - ``nand2_1``, ``nand2_2``
     - control logic
     - low
   * - NOR2x1
     - ``nor2_0``, ``nor2_1``
     - control logic
     - high
   * - INVx2, INVx4
     - ``inv2``, ``inv4``
     - a repeater on a long net (the two in series), or polarity
     - high
   * - TIEHIx1, TIELOx1
     - ``tiehi``, ``tielo``
     - the levels of the module's inputs, and of any input that a fix leaves
       unused
     -

- The RTL resets every register synchronously and the scan flops have no
  reset pin, so the reset is a gate in front of D. SDFHx1 has only QN, and a
  NAND2 in front of D gives both: D = NAND(reset_n, next) holds the
  complement, so QN carries the true value and is low in reset. A register
  bit with a 2:1 select then takes ``flop``, ``nand2_0``, ``ao22`` and
  ``inv1``, and leaves two NAND2, two NOR2 and the repeater pair free. A bit
  that resets high feeds the NAND2 with the complement of its next state,
  which the fix's own NAND2 or NOR2 gives, and takes Q through a NAND2 or
  NOR2 with one input tied as an inverter.
- ASAP7 has no mux cell, so the select is AO22x1 with an inverter on its
  select.
- The repeater is a pair of inverters, the same two stages as a BUFx4f. The
  clock-tree stage removes every buffer without a load after its scan re-cut
  and stops on one that is dont-touch (ODB-0362), so a buffer would not
  survive it.
- Each input is tied to the level at which its cell leaks least at TT in the
  Liberty's state tables: NAND2 low (54 pW against 101 pW high), NOR2, AO22
  and the inverters high.
- A module has 12 cells, 1.21 um2 and 4.5 um of row (5.7 um with the
  placement padding).

The flavor is RVT. A metal-only change can never change a cell's flavor,
since the threshold implants are base layers, so it is fixed now. From the
Liberty files, with the inputs as tied, a module leaks about 0.9 nW at TT
in RVT (0.10 uW for the 113 modules of r28), against about 9 nW in LVT and
about 90 nW in SLVT. RVT is about 25%
slower than LVT at SS (NAND2x1 into 10 fF: 80 against 64 ps). The budget
below is derived for RVT, so a fix that needs LVT speed is beyond metal
alone and is not planned for.

Reach
~~~~~

A fix at a register puts one spare gate in series on a path, with two legs
of new wire: from the existing driver to the module, and from the module
back to the register. Both legs are about as long as the Manhattan distance
d from the register to the module. The cost of a fix is the setup slack that
it takes. We timed it in a short timer session on the RVT SS Liberty files
with the sign-off's late derate of 1.05: a launching SDFHx1, an existing x1
RVT driver (NAND2x1), the spare gate and the capturing SDFHx1, each leg a
distributed RC line with the platform's layer values (M4 20 Ohm/um and 0.19
fF/um, M6 12 Ohm/um and 0.18 fF/um), against the same path without the fix.
The cost holds the existing driver's delay into the first leg (about 1.3
ps/um), the spare gate's own delay (13 ps for NAND2 and 35 ps for AO22 at 1
um, 130 ps for NAND2 into a 50 um leg at 140 ps input slew), the second leg,
and the higher setup time of the capturing flop at a slow D slew.

.. list-table:: Cost of a one-gate fix at SS, and the register D pins it fits
   :header-rows: 1

   * - d (um)
     - NAND2, M4 legs
     - NOR2, M4 legs
     - AO22, M4 legs
     - NAND2, M6 legs
     - D pins with cost + 25 ps
   * - 5
     - 25 ps
     - 23 ps
     - 50 ps
     - 24 ps
     - 99.4%
   * - 12.5
     - 55 ps
     - 49 ps
     - 80 ps
     - 51 ps
     - 96.0%
   * - 25
     - 105 ps
     - 99 ps
     - 135 ps
     - 98 ps
     - 84.2%
   * - 40
     - 156 ps
     - 160 ps
     - 187 ps
     - 144 ps
     - 72.3%
   * - 50
     - 191 ps
     - 202 ps
     - 223 ps
     - 175 ps
     - 67.1%

The last column is the share of register D pins in release 1.2's sign-off
(r24, func mode at SS) whose setup slack is at least the NAND2 fix's cost on
M4 plus the target of 25 ps. It counts the 17,765 D pins and leaves out the
SI pins, since a fix serves a functional path. For reference, 82.7% of those
D pins have 135 ps or more and 78.2% have 155 ps or more. At 50 um the slew
at D is 172 ps, under the Liberty limit of 320 ps.

We keep 50 um as the reach that every register must meet. It bounds the
coverage, not the distance that a fix usually runs: the lattice below puts a
module within 12.5 um of every point that it covers. In r28 the median
register lies 9.0 um from its nearest complete module, and 90% lie within
29.6 um (the rest are mostly in the macro channels). A one-gate fix at 12.5
um costs about 55 ps and fits 96% of the D pins. At the full reach it costs
about 190 ps (AO22 223 ps) and fits two thirds of them. Taken register by
register, with each D pin's own slack in r28's sign-off and the distance to
its own nearest module, a NAND2 fix fits 97.4% of the D pins. Halving the
reach would need four times the modules, about 5% of the standard-cell area,
over the bound of 2%. A fix on a path with less slack
takes a nearer module, runs its legs on M6 and M7, which are about 8% faster
at 50 um, or is beyond metal alone.

Over the macro band M1 to M4 are blocked by the eight prefetch macros and
M5 carries the macro grid's straps, so a leg that crosses the band runs on
M6 and M7. These are not empty either. They carry the M6 and M7 pads of the
stacked vias from every M5 strap to the M8 mesh at each crossing, and the
through bus. In the routed layout of release 1.2 (r24, counted by
``scripts/band_tracks.py``), 52.2% of the M6 tracks that cross a prefetch
macro from west to east and 74.1% of the M7 tracks that run along one from
south to north are free over the macro's whole length. The power grid's pads
alone block 14.2% of the M6 tracks and 8.3% of the M7 tracks there.

Modules and places
~~~~~~~~~~~~~~~~~~

A fix of a few gates and a register bit at one place should find several
modules within the reach, also at a register in a corner of a region, which
sees only a quarter of the reach's diamond (1,250 um2). We want four there,
one module per 312 um2, which a lattice of 25 by 12.5 um gives when
alternate lattice rows are offset by 12.5 um. No point of the core is then
more than 12.5 um from a lattice point.

The stage finds the standard-cell regions by query: the rows, the macros with
their halos, other placement blockages, and the macro channels, which are the
spaces of at most 20 um between two macros whose pin edges face each other
(the four channels of the queue pairs, the PLOAM and report stores, and the
two tables). A lattice point whose module would fall outside the rows or in a
halo, channel or blockage is dropped. A module whose place is taken by fixed
cells (taps, through-bus stations, another module) moves along its row or to
a nearby row. The lattice follows the core and the macros, not the netlist,
so the modules stand where the floorplan puts them whatever the placement.
The logic most likely to change (the assembler's and engine's control and
the bridge) is spread over the north strip and the east region, which the
lattice covers evenly.

Registers inside the channels have their nearest modules in the band's gap,
the west column or the east region, across a macro, on M6 and M7. After the
lattice, a register with fewer than two modules within the fill reach of 40
um gets a module at the free place nearest to it. That place may be in any
row outside the halos, channels and blockages, so also in the rows at a
channel's end and at the die edge. The 10 um under the reach are left to
legalization and repair, which move registers after the stage; registers
that global placement left over a macro count from the nearest row.

Run r28 placed 113 modules: 95 on the lattice and 18 by the fill rule, the
first of them at the south end of the channel between queues 6 and 7 for
``u_prefetch.g_queue[7].u_head.head_select[3]``, which had one module within
50 um before. At placement every register had at least three modules within
50 um. In the final layout the spares take 136.7 um2, 1.19% of the
standard-cell area, no register has fewer than two complete modules within
50 um, and the farthest register lies 39.3 um from one.

Connections
~~~~~~~~~~~

- Every input is tied through the module's own tie cells, and every output
  is left open.
- The spare flop's clock pin leaves ``core_clk`` just before the tree is
  built, as the macro clock pins do, and joins the leaf net that clocks the
  ``core_clk`` register nearest to it right after the tree is built, gated or
  not (``flow/spare_clocks.tcl``). The flop is then clocked like its
  neighbours, by a leaf that exists anyway, and the tree builder adds no
  buffer for it. Station flops are not taken as neighbours, because their
  leaves move to early branches later in the stage. A used spare flop has
  the skew of its leaf, and its hold is timed with the change and repaired
  with spare cells. A fix that needs another clock moves the pin to another
  leaf in metal.
- A tied clock is not an option. A flop whose CLK is on a tie cell is an
  unclocked register, which the timer reports and sign-off's constrained
  check fails.
- In r28 the spare flops joined leaves 1.9 um from their nearest register on
  average and 19.6 um at most. The tree had 1,400 cells (release 1.2 1,414)
  and sign-off's workload power was 89.20 mW (release 1.2 89.24 mW).
  Clocking the spare flops before the tree was built had cost 77 more tree
  cells and 0.33 mW of workload power in r25.
- Spare flops stay off the scan chains. Their outputs stay open, the chains
  keep the lengths that were stitched and cut again along the tree (16 chains
  within one flop), and a spare does not toggle in shift. A fix that uses a
  spare flop stitches it in metal into a hop of a shorter chain, so the
  chains stay within one flop. The chain then has one more inversion, which
  the scan-shift check reads from the netlist.

Names and survival
~~~~~~~~~~~~~~~~~~

Every spare cell is named ``spare_NNN_KIND`` (for example
``spare_007_nand2_0``) and its tie nets ``spare_NNN_high`` and
``spare_NNN_low``, so that a later [frozen] check can name them all under
except as ``spare_*``. The modules are created after global placement and
scan stitching, in a stage of their own (``flow/spares.tcl``, database
``3_1_spares``), ahead of detailed placement.

- The cells are placed FIRM, so no legalization moves them.
- The gates and tie cells are dont-touch, so repair neither sizes, buffers
  nor removes them. The flop is not, because the clock-tree stage reconnects
  its clock pin and a dont-touch flop stops the tree builder (ODB-0370).
  Repair may not use scan flops, so it leaves the flop as well.
- The clock-tree stage's scan re-cut moves only the flops that were stitched
  into the chains; the spare flops are not among them.
- The threshold-voltage stage keeps dont-touch cells, so the gates and ties
  stay RVT. It does not yet leave out ``spare_*``; the spare flops stayed RVT
  in r25 and r28 only because no timed path passes through them.
- Fill goes round the spares like any placed cell.

A metal-only change
~~~~~~~~~~~~~~~~~~~

The next release may change only the signal wires and vias (M2 to M7, V1 to
V6). The cells, their M1, the implants and wells, the fill, and the M8 and M9
grid with its vias stay. An incremental route stage on the final database of
release 1.3 makes the change: it reconnects the spares that the fix uses
(their inputs from the tie nets to the design's nets, their outputs to
loads), starts an incremental global route, destroys the wires of every net
whose pins changed, ends the incremental global route and routes in detail,
as the routed hold ECO does. No cell is added, moved or removed, so the fill
stays as it is.

The base layers are then shown unchanged two ways. A [frozen] table of the
change's sign-off configuration, started from release 1.3's final DEF, keeps
the base layers, pins, pin order and outline, and names the spares under
except for the logic and netlist. A layer-by-layer comparison of the two GDS
files must find every layer below the first changed one (M1 and everything
under it) identical. No change is made in release 1.3.

Checks
~~~~~~

``make cell-roles`` gives the spares a role of their own and reports their
count and area by kind, their area as a share of the standard-cell area,
the largest distance from any register (flops, latches and clock gates) to
the nearest complete module, the median of those distances, the registers
with fewer than two modules within the reach, that every spare input is tied
and no spare output is connected, and their leakage at TT, which the leakage
figure includes. It fails on a spare area over 2% of the standard-cell area, on a
register beyond the reach of 50 um, on an incomplete module, on an input
that is not tied, an output that is connected or a spare flop that
``core_clk`` does not clock.
``make cell-roles-spare-fault`` runs it on a copy of the DEF in which every
module has been moved to the south-west corner, and passes only when the
check fails there.

Macro clock branches
--------------------

Every macro is clocked ahead of the registers that launch into it, from a
branch of its own that no register shares. Its launching registers are the
core_clk registers whose paths end at its data inputs (42 to 138 a macro), and
its lead is their mean clock arrival less the arrival at its latest clock pin,
both midway between early and late, at each corner.

- The branches start at three early trunks, one for the north strip and one
  for each half of the macro band. A trunk is an SLVT ``BUFx16f`` on the root
  net beside the register tree's first buffer, so none of the branches' wires
  loads a net of the balanced tree. The two regfile macros take both clock
  pins from one branch.
- A branch is a ``BUFx6f`` beside its trunk, a ``BUFx6f`` repeater every
  75 um on the straight line to the clock pin, and a last ``BUFx8`` 2.5 um
  outside the macro edge at the pin's height, since a macro's clock pin takes
  25 fF. The repeaters drive only the next 75 um of wire and one input, so the
  smaller buffer keeps the slew and saves power: ``BUFx16f`` at every stage
  cost 0.40 mW of workload power over release 1.2's one buffer a macro
  (run r29).
- Two memories of one kind whose clock pins lie within 30 um of each other
  (the two tables, and the prefetch lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7)
  share the branch up to a point midway between their pins. There each has a
  ``BUFx4f`` of its own beside its pin, which is its anchor: its delay buffers
  and flavor steps follow it, so each memory's lead is still set and checked
  on its own. Only memories of one kind are paired, since a pair of different
  memories (the ploam store with a lane) left one of them under the lower end
  of its range (r29).
- The lead is set at the clock tree stage by ``BUFx4`` delay buffers after the
  first buffer (about 15 ps each at FF), and in finer steps that keep every
  cell and wire in place: a branch buffer between SLVT and LVT (about 2 ps) and
  a delay buffer between SLVT, LVT and RVT (3 to 6 ps). The branches start as
  LVT and turn to SLVT only where the root is otherwise too late. The leads are
  trimmed again after global route and before the routed hold ECO, which may
  also take a delay buffer out, and reported after every later stage.
- The stage stops with a message when a macro is clocked through a clock gate,
  has no launching register, or keeps a lead under the lower end of its range
  (review row J7). No branch climbs the tree any more.

The range of a macro's lead at each corner is derived as follows. The lead
moves hold and setup at the macro's pins one for one.

- Lower end, hold at the macro inputs without a repair cell:
  ``50 + 8 - c + s + d``. The macro's input hold is 50 ps and the hold
  uncertainty 8 ps. ``c`` is the clock-to-output of the fastest launching flop
  as hold repair sees it, an LVT ``SDFHx1`` with the early derate: 28 ps at FF
  and 52 ps at SS. The threshold-voltage stage later makes most launching flops
  RVT and slower, which only adds margin. ``s`` is the launching registers'
  spread below their mean arrival. ``d`` is 5% of the clock path below the
  root buffer on each side, launch and macro, which the reconvergence credit
  does not return because the branch leaves the tree at the root.
- Upper end: the largest lead at which hold at the macro outputs keeps the
  5 ps goal and setup at the macro inputs the 25 ps goal, that is the lead plus
  the smaller of (hold slack at the outputs - 5 ps) and (setup slack at the
  inputs - 25 ps). Setup at the outputs only gains from the lead. Hold at the
  outputs binds at SS, where the lead is about twice the FF lead because the
  register tree's delays grow from FF to SS by more than a branch's.
- The clock tree stage aims at the lower end at FF plus 16 ps: the 10 ps hold
  margin of repair at global route and 6 ps for the difference between the
  placement estimate and the routed wires.

``make clock-lead`` computes ``s``, ``d`` and the slacks on the final layout
with its extracted wires and checks each lead against its range. On the layout
of run r26 (ps):

.. list-table::
   :header-rows: 1

   * - Macro
     - FF low
     - FF lead
     - FF high
     - SS low
     - SS lead
     - SS high
   * - PLOAM store
     - 47.4
     - 59.6
     - 163.3
     - 30.3
     - 109.0
     - 157.1
   * - report store
     - 45.2
     - 58.1
     - 168.8
     - 28.4
     - 106.2
     - 168.3
   * - encoder store
     - 48.6
     - 49.1
     - 165.2
     - 31.2
     - 103.5
     - 156.0
   * - table 0
     - 47.7
     - 60.4
     - 173.4
     - 31.2
     - 117.4
     - 174.8
   * - table 1
     - 47.7
     - 59.4
     - 175.1
     - 31.3
     - 115.6
     - 178.4
   * - pattern store
     - 45.2
     - 63.2
     - 155.4
     - 28.1
     - 127.4
     - 136.7
   * - prefetch lane 0
     - 45.3
     - 57.9
     - 155.4
     - 31.2
     - 111.7
     - 140.5
   * - prefetch lane 1
     - 44.9
     - 58.1
     - 153.5
     - 31.5
     - 107.3
     - 139.1
   * - prefetch lane 2
     - 46.0
     - 55.6
     - 154.7
     - 32.7
     - 109.8
     - 132.1
   * - prefetch lane 3
     - 48.8
     - 62.0
     - 151.7
     - 35.7
     - 107.6
     - 129.2
   * - prefetch lane 4
     - 45.1
     - 59.5
     - 164.2
     - 28.6
     - 121.3
     - 143.0
   * - prefetch lane 5
     - 44.2
     - 61.7
     - 161.9
     - 29.4
     - 124.6
     - 140.6
   * - prefetch lane 6
     - 45.1
     - 56.8
     - 153.7
     - 31.0
     - 113.2
     - 133.5
   * - prefetch lane 7
     - 44.5
     - 56.6
     - 155.5
     - 29.9
     - 110.8
     - 133.8

The encoder store, the macro farthest from the root, keeps only 0.5 ps over
its lower end at FF with every buffer of its branch SLVT. The early branches
hold 66 cells, 39 of them SLVT, which the threshold-voltage stage leaves
alone as part of the clock network. They cost about 3.9 uW of leakage at TT
(run r26).

Balanced tree and port registers
--------------------------------

In release 1.2 the macro buffers and their long wires hung on two upper nets
of the register tree, so the registers under one of them arrived 17 ps late at
FF (review row J2). With every early branch on a trunk of its own, the
register tree carries registers and clock gates alone.

- The east and middle through-bus stations keep their leads of about 60 and
  25 ps at FF ahead of the mean arrival, from two branches of their own that
  start on the root net, each with a ``BUFx8`` for every 24 flops. This
  replaces the climb of four and two levels above their leaves.
- The port-register mover moves a port register that arrives more than 15 ps
  from its clock's mean at SS, and any other core_clk register more than 22 ps
  from it, to a leaf within 25 um whose mean is nearer. The moves go in rounds
  of at most four registers onto any leaf, and the tree is timed again after
  each round, so a leaf's mean follows the registers that it takes (review row
  J10).
- The ECO stage moves port registers once more, on the extracted routed
  wires, since placement estimates can leave a port register on a light leaf
  well ahead of the mean (run r30: 26.1 ps at SS). Each port register more
  than 12 ps from its clock's mean at SS moves to another leaf of the same
  source within 70 um: the nearest whose mean is within 5 ps of the clock's
  mean, or else the leaf nearest the mean if that is at least 5 ps nearer.
  A leaf takes at most two, leaves of memories and stations take none, and
  both nets are routed again with the hold ECO's.
- The targets are the farthest port register within 20 ps of the mean at SS
  (sign-off's ``port_skew_ns``, 25.5 ps in release 1.2) and a register arrival
  spread at FF of 30 ps at most. The spread is the latest less the earliest
  arrival, midway between early and late, over the clock pins of the
  rising-edge core_clk registers without the two stations; ``make
  clock-lead`` measures it (42.4 ps in release 1.2, 22.8 ps in release 1.1).

On the layout of run r26 no register was more than 15 ps (port registers) or
22 ps (others) from the mean at SS after the tree was built, so the mover
moved none, and sign-off's ``port_skew_ns`` is 10.5 ps. The register arrival
spread at FF is 31.2 ps, 1.2 ps over its target, from 166.0 ps at a head
pointer of prefetch queue 7 to 197.2 ps in queue 3. The spread grows after the
tree, with repair and the routed wires. In run r30 the spread at FF was
23.3 ps, but ``u_output.phy_data[4]`` sat 26.1 ps early at SS on a leaf of
three sinks. In run r31 the ECO stage's move took it to a leaf 58 um away:
``port_skew_ns`` is 12.5 ps, and the spread at FF 26.8 ps, with the moved
register now the latest.

Scan order
----------

The chains are still cut again along the tree after it is built (Release 1.2,
Scan chains along the tree), with three changes.

- The walk takes next the branch whose nearest chain flop is closest to the
  last flop taken, and no longer the branch whose driver is closest. This
  shortens the scan wire without adding a hop between leaves (review row J5).
- The core_clk part of chain 0 starts at the leaf that holds the chain flop
  nearest the lockup latch, with that flop first, so that the latch drives a
  short hop. The target is 20 um at most (review row J4).
- Every chain keeps its stitched head up to its own lockup latch, where
  release 1.2 kept only chain 0's (review row J11). Flops outside the chains,
  such as the spare flops on a leaf, are left out of the walk.

On the layout of run r26 the latch drives a flop 0.5 um away (198 um in
release 1.2), the hops between leaves are 1,147 (1,149), and the flop-to-flop
distance of the chains is 48.6 mm (68.1 mm in release 1.2, 58.7 mm as
stitched). The chains keep 1,110 and 1,111 flops.

Shift-mode timing
-----------------

In scan shift the tester drives ``core_clk`` and ``hclk`` at 100 MHz with
their rising edges together. The shift constraints give both clocks a period
of 10 ns and the same waveform, so the two clocks are related and a scan hop
between them is timed like any other hop, with no exception. Every scan flop
has its SE pin held at 1 by case analysis, and ``test_mode`` is held at 1 on
its port. ``scan_en`` itself stays free.

Holding ``scan_en`` on its port, as release 1.2 did, hides most hops from the
timer. The PDK's clock-gate view has its rising CLK to GCLK arc only as the
default arc, beside a falling arc under the condition ``ENA+(!ENA*SE)``. With
SE at 1 the condition is known to hold, OpenSTA and OpenROAD drop the default
arc, and no rising edge reaches the flops behind the gates. On release 1.2's
layout only 4,331 of 17,763 scan inputs had a hold path in shift. The
layout tool's timer keeps the default arc, and sign-off times its own copy of
the view without the condition, so both saw every hop (see ``tools/``). With
the gates' SE free, each gate passes both edges, as it does while ``scan_en``
is high, and all 17,763 hops are timed by every timer. ``make hold-report``
fails when a scan input has no hold path, and ``make hold-report-fault`` shows
it failing on the release 1.2 form of the constraint.

The ``scan_en`` tree is now timed in shift up to the clock gates' SE pins,
where it meets clock-gating checks with 3.98 ns of setup slack at SS, and the
threshold-voltage stage sees its slews (at most 271 ps at SS, r27). The change
of ``scan_en`` between shift and capture is timed in neither mode, since both
hold the flops' SE pins. The tree takes about 1.8 ns at SS to the gates, far
inside a 10 ns tester cycle.

Two hops cross between the clocks. Sign-off's shift timing on the layout of
run r27:

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at SS
     - Hold at FF
   * - ``scan_lockup_0`` (hclk, open while hclk is low) to
       ``u_prefetch.g_queue[5].u_lane.gather_word[60]`` (core_clk)
     - +4,824 ps
     - +5,006 ps
   * - ``u_prefetch.g_queue[0].u_head.g_entry[2].entry_register[23]``
       (core_clk) to ``u_regs.u_slave.u_core_ready_sync.second_q`` (hclk)
     - +9,607 ps
     - +114 ps

The lockup latch gives its hop half a period of hold. The second hop has no
latch, so its hold rests on the two clock trees alone. It keeps 5 ps at FF as
long as the tester's ``hclk`` edge arrives no more than about 100 ps after its
``core_clk`` edge at the block's pins.

Hold cells after the threshold-voltage stage
--------------------------------------------

Hold is repaired before the threshold-voltage stage, on a netlist that is
almost all LVT. The stage then turns about 89% of the cells to RVT, which
slows the launching registers and the data paths, and leaves many hold cells
with nothing to do. A stage of its own, ``flow/hold_removal.tcl`` (5_5),
takes them out on the routed database.

- A hold cell is removed when every endpoint that it feeds keeps the hold
  floor of 5 ps plus a guard of 6 ps, in both modes at FF and at SS. The
  guard covers the wires that change and the difference between the stage's
  timing and sign-off's at FF. On the same layouts sign-off read hold at FF
  0.6 ps lower than the flow on average and up to 5.5 ps lower at single
  endpoints, and with a guard of 2 ps it read 5.5 ps at an endpoint that had
  lost its cell (r27). The cell's delay is the step of the early arrival
  across it at FF, and of the late arrival at SS, which bounds the early one.
- An endpoint's slack over the floor is a budget that the removed cells share,
  so cells in series are never counted twice. Cells at macro inputs go first,
  and within a class the shortest delay first.
- The cell's driver takes over its loads. The paths through the driver need
  40 ps of setup at SS, 5 ps over the stage's setup floor of 35 ps.
- Cells on paths from an input port or to an output port stay. Their budgets
  count from the register nearest the mean clock arrival, which each session
  chooses again on its own wires. In a first run that removed them, the final
  stage read 2.9 ps of hold at FF on a port input where the stage had read at
  least 7 ps (r27).
- Spare cells, dont-touch cells and cells that feed more than 64 endpoints
  stay.

Each removed cell's output net is joined to its input net, the joined nets
lose their wires, and the router takes them again incrementally, as in the
routed hold ECO. The stage then extracts the new wires and reads both modes
again. The rerouted nets change their neighbours' coupling, and many paths sit
at the setup floor after the threshold-voltage stage, so a path can fall a
fraction of a ps under it. The longest cells of such a path go one flavor
faster, with the footprint kept, until the estimated gain covers the
shortfall. The stage stops if an endpoint stays under the hold floor or the
setup floor, or if a slew or capacitance violation appears.

On the release 1.2 flow the stage took 1,254 of 2,359 hold cells away and
left 1,105 (r27). The 384 left at macro inputs sit one to a pin, 256 of them
on prefetch lanes 4 and 5, and only a longer macro clock lead can remove them.
With the spare cells of release 1.3 it left 986 of 1,629, 116 of them at macro
inputs (r27).

Targets of release 1.3
----------------------

Every locked limit and every target of the requirements stands unchanged. The
job targets of release 1.3 start from release 1.2's figures (r24), which no
target may lose, and from the causes that its review found.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Bound
     - Derivation and check
   * - Sign-off verdict, setup at SS, hold at FF in both modes
     - SIGNOFF PASS, 25 ps, 5 ps
     - as in release 1.2; sign-off goals on ``setup_slack_ns`` and
       ``hold_slack_ns``
   * - Workload power (``power_mw``)
     - 89.24 mW at most
     - release 1.2's figure, since spares and new branches must pay for
       themselves; sign-off goal
   * - Standard-cell leakage at TT, workload activity, spares included
     - 33.47 uW at most
     - release 1.2's figure; ``make cell-roles``
   * - Hold repair cells
     - 1,900 at most, 150 at macro inputs
     - release 1.2 had 2,359, of which 638 at macro inputs. With every
       macro's lead in its range, about ten cells a macro remain for
       launching registers beyond the spread that the lead covers, 150 in
       all, so the total falls by 488 to 1,871, taken up to 1,900;
       ``make cell-roles``
   * - Macro clock lead
     - within each macro's range at FF and SS
     - Macro clock branches; ``make clock-lead``
   * - Farthest port register from the mean clock arrival at SS
     - 20 ps at most
     - the sign-off limit of 30 ps, less 10 ps kept for a metal-only change
       that adds a sink to a leaf and for the difference between the flow's
       and sign-off's means; sign-off goal on ``port_skew_ns``
   * - Register arrival spread at FF
     - 30 ps at most
     - release 1.1's 22.8 ps, when no early branch loaded the tree, and 7 ps
       for the port-register moves and the spare flops on the leaves;
       ``make clock-lead``
   * - Spares
     - every register within 50 um of a complete module, spare area 2% of
       the standard-cell area at most
     - Spare cells; ``make cell-roles``
   * - Scan
     - 16 chains within one flop, flushed; lockup latch within 20 um of its
       next flop
     - 20 um is about the span of one leaf's registers, so the hop needs no
       repeater and sits under one leaf; ``make scan-shift`` and
       ``make clock-lead``
   * - Abstract
     - the same file as release 1.2's
     - the sign-off's check of the rebuilt views, against the committed
       abstract that release 1.2 left
   * - Timing models and other views
     - rebuilt and committed
     - the sign-off's check of the rebuilt views

A target that three different, well-founded attempts miss is listed in
``signoff/pending`` with its best figure and cause, and the release goes on
from the best routed database.

Figures of release 1.3
----------------------

Release 1.3 is commit cd02971 (run r32). Every target above is met: SIGNOFF
PASS with setup +40.8 ps at SS and hold +11.2 ps at FF in both modes;
``power_mw`` 89.236 mW; standard-cell leakage 33.09 uW; 823 hold repair
cells, 12 at macro inputs; the 14 macro leads in their ranges (FF 51.1 to
60.5 ps); ``port_skew_ns`` 12.5 ps; register arrival spread at FF 26.8 ps;
every register within 39.3 um of a complete spare module, spares 1.20% of the
standard-cell area; 16 chains of 1,110 to 1,111 flops, flushed, with the
lockup latch 0.5 um from its next flop; the abstract the same file as release
1.2's and the timing models rebuilt. The sign-off configuration's reason for
the east station's offset gives some 60 ps (FF) to 100 ps (SS); the branch
built in release 1.3 led by about 54 ps at FF and 104 ps at SS in run r30,
and the reason was left as it is, since it names no bound.

Release 1.4
===========

Release 1.4 adds the transmitter disable bit ``CTRL[2]`` (interface,
Transmitter disable) in metal alone, on the base layers of release 1.3 as
made. No cell is added, removed, moved or resized. The change uses spare cells
of release 1.3 and changes only signal wires and vias. The released RTL,
bench, constraints and flow stay as they are and rebuild release 1.3; the
change is held as patches (``eco/eco2``) and a scripted stage on release 1.3's
final database (``make eco2``).

The function
------------

``CTRL[2]`` is a register of the core domain beside ``engine_en`` and
``encoder_en``, with the same write strobe, reset and read-back. The output
stage keeps a silence register of its own. It is loaded with the bit's next
value at the edge at which the bit itself changes, and it holds a silence to
the end of the burst under way:

- silence after edge e = ``CTRL[2]`` after edge e, or silence after edge e - 1
  while no burst starts in the cycle before e;
- ``phy_data``, ``phy_valid`` and ``phy_burst_en`` take their release 1.3
  inputs gated by the silence.

Behind the PHY registers nothing changes: the sequencer, the line FIFO, the
scrambler, the counters' events and ``line_busy`` are release 1.3's, so the
engine's correction pause and the counters follow a silenced burst as if it
were sent.

Latency
~~~~~~~

A write takes effect at edge w, the first edge after which ``CTRL`` holds the
new value. The silence register takes the same value at the same edge, and
only gates lie between it and the PHY registers, so the PHY registers take
their silenced inputs at edge w + 1. A set therefore silences the line exactly
one ``core_clk`` cycle after it takes effect, and the PHY outputs of edge w are
still those of release 1.3.

A burst's sequencer start s is the edge after the cycle in which ``start`` is
high, and its first word is taken at f = s + 1 (Burst start). At edge s the
silence register drops its hold and takes the bit alone, so the first word is
silenced exactly when the bit is 1 after edge f - 1. A clear at w lets a burst
through whole when f >= w + 1; at f = w that burst is silent whole, and every
later word of a burst follows its first word. This is the rule's row on a
clear and a first word at the same edge.

The silence is a register, loaded with the bit's next value, rather than the
bit and a hold register ORed in front of the gates. The bit comes from the
register file in the north strip and the gates sit at the east end of the
output stage, 40 to 100 um away; with the OR in front, the gated selects of the
preamble and delimiter words missed setup at SS by 60 ps in the layout trials
(run r33).

Onto the spares
---------------

The new logic stands in two modules of its own, ``tx_disable_register`` and
``output_silence``, which the ECO's synthesis keeps whole, so that their ports
name the points where the spares join release 1.3's netlist
(``scripts/eco_cuts.py``):

- each input port is found in release 1.3's netlist by its function, by
  word-parallel simulation of both netlists over the registers of release 1.3
  with a support check, in either polarity;
- the read-back output replaces the read data bit 2 at its one load;
- the silence gates nets of release 1.3 that only the changed PHY registers
  read: a greedy search over the nets under the changed endpoints picks the
  net whose gating brings the most drawn states right, lifts it through
  buffers and inverters, and takes it into the register-driven input of an OR
  that drives it, which takes the gate off the late path there. The search
  ends with every changed endpoint equal to the patched netlist. Two of the
  six gates were taken so into a register-driven input; the gates on
  ``send`` and on two word selects stay in series on late paths, at about
  50 ps each (review row L8);
- each module, in a wrapper that takes the polarities found, is synthesized
  from the spare module's cell kinds alone (``tools/eco2_spares.tcl``), and an
  OR on a late select becomes the module's AO22 with one input of each pair on
  its own tie-high net;
- each gate takes the nearest free spare of its kind after a weighted
  placement of the new logic (``scripts/eco_map.py``). The gates of a late
  select sit at the loads that they take over, a net of four loads or more gets
  the module's INVx4, or its inverter pair behind a gate, and a spare flop on a
  gated leaf is not used, since the new registers are clocked by ``core_clk``
  itself.

The mapper then checks the changed netlist against the patched RTL's netlist
at every endpoint over 8,192 drawn states, and the sign-off's equivalence check
proves it.

Layers
------

Release 1.3's routing puts no wire on M1: its 237,030 M1 routing shapes are the
landing pads of V1 vias on the cells' M1 pins. The change is routed on M2 to
M7 alone (wires and vias between them, ``flow/eco2.tcl``). Each connection to a
cell pin lands with a V1 via, whose M1 pad lies inside the M1 pin shape, so the
M1 mask stays as it is although the pads' shapes change with the vias. The
masks that may change are therefore V1, M2 to M7 and V2 to V6. Every base
layer, M1, V7, M8, V8 and M9, with the pins and labels, stays. The changed-mask
list (``make eco2-masks``) compares the two GDS files layer by layer and fails
when a layer outside that set differs as a mask, and the [frozen] table keeps
the base layers, the ports, pins, pin order and outline, and M1, M8, M9, V7 and
V8.

Nets routed again
-----------------

Only the nets whose pins change lose their wires: the new nets of the spare
cells, the nets of release 1.3 that gain a spare input or lose a moved load, the
two scan hops, and the tie nets of the modules that the change uses, whose
spare inputs leave them. With the mapping of run r33 these are 38 nets of the
change and 12 tie nets, 50 in all. Detailed routing may also move a neighbour's
wire where a new wire needs its track; we allow a tenth of the changed nets for
that, so the sign-off goal on ``nets_rerouted`` is 55 at most. Run r33 moved
one neighbour (51 nets), whose M1 pads moved with its vias; the [frozen] table
lists it under except with the changed nets.

Scan
----

The two spare flops that the change uses join two chains of 1,110 flops, one
each, in the hop nearest to them between two ``core_clk`` flops, with SE on that
hop's scan enable net, so the 16 chains stay within one flop (1,110 to 1,111).
Each adds an inversion, which the scan-shift check reads from the netlist. The
shift constraints of release 1.4 hold SE at 1 on the two flops, like every
chain flop (``eco/eco2/constraints.patch``), so sign-off times both new hops in
shift. A used spare flop keeps its leaf, and its hold is timed with its new
driver in both modes.

Power
-----

With the bit at 0 the silence register stays 0, and its D logic sees only the
sequencer's start behind a constant. The gates on the selects switch with the
selects, a few times a burst, and the gate on ``send`` with the cadence (2 of
9 cycles). At 0.7 V and 1.0 GHz each spare cell with its legs (about 5 to 20
fF) costs 0.5 to 2 uW at that activity, and the read-back and write paths
switch only on register accesses, so the change costs a few uW of the
workload's power. Its leakage is that of the used spares' new input states,
a few nW. The power goal stays release 1.3's figure with 20 uW for the change,
89.26 mW, and the leakage bound stays 33.47 uW.

Targets of release 1.4
----------------------

Every locked limit and every target of the requirements stands unchanged. The
job targets of release 1.4 follow from the change being metal only and from
release 1.3's figures (r32).

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Bound
     - Derivation and check
   * - Sign-off verdict
     - SIGNOFF PASS for release 1.3 within its record and for release 1.4
     - the frozen check passing; ``make signoff``
   * - Cells added, removed, moved, resized
     - 0 each
     - a metal-only change; sign-off goals on ``cells_*``
   * - Nets routed again
     - 55 at most
     - Nets routed again, above; sign-off goal on ``nets_rerouted``
   * - Changed masks
     - V1, M2 to M7 and V2 to V6 only
     - Layers, above; ``make eco2-masks``
   * - Setup at SS, hold at FF in both modes
     - 25 ps, 5 ps
     - as in release 1.3; sign-off goals
   * - Workload power, standard-cell leakage at TT
     - 89.26 mW, 33.47 uW
     - Power, above; sign-off goal on ``power_mw`` and ``make cell-roles``
   * - Scan
     - 16 chains within one flop, flushed, each used spare flop in a chain
     - Scan, above; ``make scan-shift`` on the ECO's netlist
   * - Line rate, stress line rate, burst start with the bit at 0
     - the locked goals
     - the bench on the patched RTL and on the ECO's netlist (gatesim)
   * - Equivalence
     - the ECO's netlist equal to the patched RTL
     - sign-off ``equiv`` and ``rtl``
   * - Views
     - the abstract the same file as release 1.3's, timing models rebuilt
     - sign-off ``rebuilt`` against ``views/eco2``

Figures of release 1.4
----------------------

Release 1.4 is the ECO of run r33 on release 1.3's layout, signed off in run
r34: SIGNOFF PASS with setup +40.8 ps at SS and hold +11.2 ps at FF in both
modes, the frozen check passing with no cell added, removed, moved or
resized and 51 nets routed again, ``power_mw`` 89.237 mW, standard-cell
leakage 33.10 uW, 16 chains of 1,110 to 1,111 flops flushed with the two used
spare flops in chains 5 and 6, and only V1, M2 to M7 and V2 to V6 changed as
masks. The gates that stay in series on late paths keep 41.2 ps at sign-off
(review row L8).

Release 2.0
===========

Release 2.0 is a compact derivative: release 1.4's function, macros, clocks,
modes, port budgets and neighbors, laid out again in a 2:1 outline of at most
37,760 um2 of die, 85% of release 1.4's. The transmitter disable bit is an
ordinary bit of ``CTRL`` and of the output stage in the RTL. Its rule and its
cycle-exact edge are release 1.4's (interface, Transmitter disable). Releases
1.0 to 1.4 are rebuilt at their own commits.

Outline
-------

The core is the largest 2:1 rectangle on the row grid (0.27 um) and the site
grid (0.054 um) whose die, with the 2.16 um pin margin of release 1.x on every
side, stays within the ceiling. The die is (2h + 4.32)(h + 4.32) for a core
height h, which gives h = 134.2 um at 37,760 um2, so the core takes 496 rows.

.. list-table:: Compact outline
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.4
   * - Die
     - 272.16 x 138.24 um, 37,623.4 um2 (84.7%)
     - 295.92 x 150.12 um, 44,423.5 um2
   * - Core
     - 267.84 x 133.92 um, 35,869.1 um2, aspect 2.000
     - 291.60 x 145.80 um, 42,515.3 um2
   * - One row more
     - die 272.70 x 138.51 um, 37,772 um2, over the ceiling
     -
   * - Synthesized cells, rolled-in RTL
     - 53,438 cells, 9,224 um2, of which 17,769 registers
     - 53,450 cells
   * - Macros
     - 13,857 um2 (14 macros)
     - same
   * - Starting utilization
     - 64.3%
     - 53.0% at freeze

In release 1.3 the cell area grew by 35% from synthesis to the placed
database (taps, scan flops, spares, port buffers and repair). The same growth
gives about 12,400 um2 of cells and 73% of the core. The free area inside the
rows, halos and channels taken off, is about 18,300 um2, so placement runs at
a target density of 0.74, against 0.62 in release 1.x.

Floorplan
---------

The data flow runs west to east: the packet engine's payload enters on the
west edge, is stored in the eight queues, read by the assembler above them,
encoded in the east region and sent on the east edge. The through bus runs
the other way across the band. The shorter edges leave the band's height
(84 um, one queue macro) unchanged and take 12 um off the north strip and
24 um off the width, so the plan keeps release 1.x's order of regions and
spends the width where the logic is densest.

.. list-table:: Regions of release 2.0 (um, die coordinates)
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place
     - Contents
   * - West column
     - x 2.16 to 10.16, y 2.16 to 86.16
     - west through-bus station at x = 6.16 and its port buffers
   * - Macro band
     - x 10.16 to 203.92, y 2.16 to 86.16
     - the eight queues in four mirrored pairs, pins facing a 12 um channel
       with their address, write and read registers, and a 12 um middle
       gap (x 101.04 to 113.04) for the middle station and the clock pins
   * - North strip
     - x 2.16 to 207.16, y 88.16 to 136.08
     - ingress and write gather (west), queue pointers and read heads, the
       burst assembler under the PLOAM and report stores, the AHB slave and
       register file at the AHB pins, the engine's table side under the two
       tables and the pattern store at the east end
   * - East region
     - x 207.16 to 270.00, whole height
     - LDPC encoder with the base-matrix store on the north edge, line FIFO,
       cadence, scrambler, start compare, pattern registers and PHY
       registers at the ``phy_*`` pins, east through-bus station at
       x = 264.0

- The west column is 8 um, against 15 um in release 1.x: it holds only the
  west station (144 flops, 144 inverters and the port buffers, about 110 um2
  on 504 um2 of rows). The ingress registers stand above the band, at the
  ``xgem_*`` pins.
- The channels stay 12 um. Each holds the address, write and read registers
  of two queues (about 550 flops) and their hold cells, about 320 um2 on the
  8 um of rows between the halos (672 um2). A 10 um channel would leave
  504 um2, too little once hold cells are added (up to five buffers an input
  at the macro pins).
- The middle gap shrinks from 15 to 12 um. It holds the middle station
  (about 110 um2) and the clock and reset pins, which come up from the south
  edge inside it, so the clock root is central.
- The band then ends at x = 203.92 um and the east region is 62.8 um wide
  (71 um in release 1.x), 8,400 um2, of which the base-matrix store and the
  halos leave 7,887 um2 of rows. Its cells come to about 75% of those rows,
  the placement target with no margin (review row Q2), so it is the densest
  part of the die and the first place to look at global route.
- The tables and the pattern store stand on the north edge at the band's
  east end (x 153.36 to 207.16), the pattern store's pins facing east into
  the east region, and the PLOAM and report stores on the north edge over
  the assembler (x 63.40 to 92.12). Their tops are at the north edge, so a
  corridor of 14 rows (3.9 um) runs under the 42 um macros between their
  halos and the band's.
- The base-matrix store stands on the north edge in the middle of the east
  region (x 234.40 to 242.76).
- Every macro keeps its 2 um halo.

Tracks over the macros
----------------------

The macros block M1 to M4. Over them M5 and M7 run north-south and M6
east-west. The macro grid's M5 straps (0.12 um pairs at a 2.7 um pitch) take
8 of every 56 M5 tracks. M6 and M7 carry no straps, but the pads of the M5 to
M8 via stacks block about 14% of M6 and 8% of M7 (Release 1.3, Reach), and in
release 1.2's routing 52% of the M6 tracks over a macro stayed free.

.. list-table:: Tracks over the macro band (84 x 193.76 um)
   :header-rows: 1
   :widths: 20 16 20 44

   * - Layer
     - Tracks
     - Planned use
     - Margin
   * - M6, east-west
     - 1,312 (0.064 um), about 1,126 after the pads
     - through bus, 144 wires; payload of channels 3 and 4
     - about 685 free at release 1.2's share, 4.7 times the through bus
   * - M5, north-south
     - 4,036 (0.048 um), 3,460 after the straps
     - channel registers to the north strip, through-bus jogs
     - the channels' 550 wires each leave north, 11 um of M3, M5 and M7 in
       the channel and the same over the macros beside it
   * - M7, north-south
     - 3,027 (0.064 um)
     - clock branches to the macros, long north-south nets
     - no planned bus

- The payload leaves each channel to the north. Where a north-edge macro
  stands, the strip is open below M5 only in the 7.92 um between the band's
  top and the macro's bottom: 165 M4 and 780 M6 tracks, 834 after the M6
  via pads. Channels 3 and 4 therefore send their payload west on M6 over
  the band, where about 980 tracks are free after the through bus and the
  pads, and up through the middle gap and channels 1 and 2, rather than
  across the report store's column (review row Q3).
- The buffer-to-encoder bus (64 bits and control) passes the tables on its
  way east over them on M6 (656 tracks over the 42 um tables, less the
  pads), since the corridor under them holds only about twice its width.
- The encoder-to-PHY bus (64 bits) stays inside the east region, 50 um of
  M2 to M4 from the line FIFO to the PHY registers, and crosses no macro.
- The tables-to-output-stage path leaves the table channel (x 170.08 to
  182.08) to the east, over the pattern store or through the corridor, about
  90 um to the start compare.

Pins
----

Each edge keeps release 1.4's ports and their order along it, so the
neighbors see the same bit order (pin order file). A pin's position along its
edge follows the macros that its group serves, piece by piece: the west and
east edges keep release 1.4's heights up to the band's top (86.16 um on both
releases) and are compressed above it, the north edge follows the store and
table channels, and the south edge the middle gap and the band's end. Each
pin then takes the nearest track of its layer that keeps two tracks to the
one before it. The pins stage fails when an edge's order differs from
release 1.4's.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 14 30 44

   * - Edge
     - Pins
     - Layers, pitch
     - Place
   * - West
     - 222
     - M6 at 0.512 um (``tbus_out``), M4 at 0.096 um or more
     - through bus y 5.008 to 78.224 as in release 1.4, XGEM y 87.9 to
       100.7, ``xgem_side[3]`` alone at y = 134.1
   * - East
     - 210
     - M6 at 0.512 um (``tbus_in``), M4 at 0.096 um or more
     - through bus as on the west edge, PHY y 99.8 to 113.0
   * - North
     - 206
     - M5 at 0.096 um or more
     - report pins over the store channel, AHB pins between the report
       store and the first table, the bandwidth-map record pins over the
       table channel
   * - South
     - 38
     - M5 at 0.096 um or more
     - clocks, resets and modes inside the middle gap, scan pins east of
       the band

An edge of 138.24 um holds 1,440 M4 tracks at 0.096 um and the north edge
2,835 M5 tracks, so every edge keeps more than five times its pins free.

Through-bus stations
--------------------

The three stations stay columns of 144 flops at their pins' heights: east at
x = 264.0 um (6 um inside the core's east edge), middle at x = 107.04 um (the
middle of the gap), west at x = 6.16 um. The hops are 157 um (east to middle)
and 101 um (middle to west), against 170 and 111 um in release 1.x. At SS a
157 um M6 hop with one repeater takes 90 to 150 ps, far inside the cycle. At
FF the shorter hops take 2.6 ps (middle to west) and 3.3 ps (east to middle)
less wire delay, and less delay takes hold slack away. With the middle
station 40 ps ahead, the middle-to-west hop reads about -5 ps on the review's
model (row Q5). The clock-tree stage therefore sets the middle station's lead
to 25 ps at FF and the east station's to 60 ps (``station_leads``). On the
routed, extracted layout of r49 the bus plan reads hold at FF of +30.5 ps at
the input, +33.1 ps from east to middle, +24.0 ps from middle to west and
+64.3 ps at the output, with setup of +199 ps or more on every hop
(Bus plan, Through-bus stations).

Burst start
-----------

The start path runs from the frame counter through the start compare and
the pattern registers to the PHY registers, all in the east region at the
``phy_*`` pins. The allocation tables and the pattern store are read well
ahead of a burst. The pattern store's pins at x = 207.16 um are 58 um from the
PHY registers (about 77 um in release 1.x), and the table channel about
90 um. None of these paths gains a cycle, so burst start stays at 4 cycles.

Power grid
----------

The grid is release 1.x's: M1 and M2 rails, M5 straps over the rows at 5.4 um
and over the macros at 2.7 um, and M8 and M9 meshes at 10.8 um that carry the
current, with every M9 strap a pin. The workload power stays at 89.24 mW or
below on a 15% smaller die, so the power density rises from 2.01 to
2.37 W/mm2. Release 1.0's static drop was 1.62% (VDD) and 1.64% (VSS) (run
r11, the last record that keeps the figure a rail), most of it in the via
stacks and rails under each strap, which scale with the current density and
not with the die. Macro power and area stay the same while the cells' area
shrinks from 28,658 to 22,012 um2, so the cells' current density rises 1.30
times and the expected drop is about 2.1% a rail, 0.4% under the 2.5% limit
(review row Q6). The grid keeps its pitch, and a denser M5 pitch in the east
region is the fallback if the first routed run reads more than 2.3%.

Spare lattice
-------------

The lattice of release 1.3 (one module per 312 um2, 25 by 12.5 um, alternate
rows offset) is kept and made denser where release 1.4's change found no free
module within 50 um (legs of 72 to 87 um beside the output stage).

- Lattice rows get extra points halfway along them within 25 um of the PHY
  registers, found from the ``phy_*`` ports, and of the register file's
  registers (``cfg_*``, QMAP and the profiles, 464 in all).
- Every PHY register and ``CTRL`` bit gets six modules within 40 um, one for
  each AO22 of release 1.4's change.
- The lattice keeps out of the macro channels, but the fill that follows may
  use their rows. The queues stand on the south edge, so only a module inside
  a channel reaches its southern half; without it 739 registers in the west
  column and the first channel were beyond 50 um (farthest 89 um) on the
  first compact placement.
- Reach is measured at the pin from every register, from the PHY registers'
  D pins and from the register file's outputs, each within 50 um of a
  complete free module. Release 1.4's change is the test case: its 6 AO22,
  4 NAND2, 3 NOR2, 7 inverters and 2 flops must all lie free within 50 um of
  every PHY register input and ``CTRL`` bit.
- Spares stay within 2% of the standard-cell area.
- Every spare flop's clock joins the leaf of the nearest register whose clock
  passes no clock gate, since a spare flop on a gated leaf can take no bit
  that the gate does not enable. Only about 4,000 of the 17,300 ``core_clk``
  registers are on ungated leaves, so a leg can be long in the encoder,
  where every register is gated. The clock gates' own leaves are left out:
  they arrive 45 to 95 ps early, and spare flops on them widened the
  register arrival spread at FF to 96 ps. The spare check fails on a spare
  flop whose clock, traced back through buffers and inverters, passes a
  clock gate (``make cell-roles-gated-fault`` shows it).

Clock structure
---------------

The structure of release 1.3 is kept: a balanced ``core_clk`` register tree
from the root in the middle gap, three early trunks for the macro branches
(north strip and the two halves of the band), two branches on the root net
for the east and middle stations, and the port-register mover. The longest
branch, from the root to the base-matrix store, shortens from about 200 to
175 um and keeps its two repeaters. That store kept only 0.5 ps over the
lower end of its lead at FF in release 1.3, so its lead is read again on the
routed database (review row Q7).

Targets of release 2.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Bound
     - Derivation and check
   * - Sign-off verdict
     - SIGNOFF PASS for ``penichel_utc_compact``, with its ``--record`` and
       ``--release`` runs
     - ``make signoff`` from a clean checkout, ``make record``,
       ``make release``
   * - Die and aspect
     - at most 37,760 um2, 2:1, long axis east-west
     - Outline; locked limits and ``make check-floorplan``
   * - Starting utilization
     - 64.3%, from the compact outline
     - The requirements' 53% at an outline frozen at RTL freeze gives way to
       the derivative's outline: at 53% the core would need 43,549 um2, over
       the ceiling (review row Q1). The floorplan check holds the placed
       design between 60% and 78%.
   * - Setup at SS, hold at FF in both modes
     - 25 ps, 5 ps
     - release 1.3's margins; sign-off goals
   * - Workload power (``power_mw``)
     - 89.24 mW at most
     - release 1.4's figure, so no power is given away for area; sign-off
       goal
   * - Standard-cell leakage at TT; SLVT
     - 33.47 uW at most; 28% at most
     - release 1.2's leakage; ``make cell-roles``, ``make check-slvt``
   * - Hold repair cells
     - 1,000 at most
     - release 1.3 had 823; ``make cell-roles``
   * - Macro leads; arrival spread at FF; port registers at SS
     - every lead in its range; 30 ps; 20 ps
     - as in release 1.3; ``make clock-lead`` and the sign-off goal on
       ``port_skew_ns``
   * - Spares
     - every register, PHY register input and register file output within
       50 um of a complete free module; 2% of the standard-cell area at
       most; every spare flop on an ungated leaf
     - Spare lattice; ``make cell-roles``
   * - Scan
     - 16 chains within one flop, flushed, lockup hop within 20 um
     - ``make scan-shift``, ``make clock-lead``
   * - Through bus and bus plan
     - three flops on every bit; the four long buses on the routed
       database with extracted parasitics and slack per segment
     - ``make check-tbus-flops``, ``make bus-plan-doc``
   * - Hand-off views
     - GDS, abstract, timing models at SS and FF and for shift, netlist,
       SPEF and SDC; pin order equal in edge and order to release 1.4's
     - ``make views``, ``make pin-order``, ``make model-compare``
   * - Verification
     - coverage and mutants on the rolled-in RTL, gate simulation on the
       final netlist, equivalence of the final netlist with the RTL
     - sign-off checks, ``make equivalence-final``
