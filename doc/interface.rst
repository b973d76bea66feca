======================
Penichel-UTC interface
======================

This is what Penichel-UTC shows at its ports and registers, in enough detail to
verify the block from outside. The timing rules of the frame counter, the
scheduling and the burst start are in ``spec.rst`` (sections Frame counter,
Bandwidth maps and scheduling, Burst start). They are not repeated here.

Every input is captured in a flop next to its pin, and every output comes from
a flop. No path runs combinationally from an input to an output.

Ports
=====

The budgets are the external delays in the functional mode, against the
port's clock. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output
drives 10 fF. South-edge ports take 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - in
     - 1
     - S
     -
     -
     - core clock, 1.0 GHz
   * - ``hclk``
     - in
     - 1
     - S
     -
     -
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - S
     - async
     -
     - core reset, active low, asserted asynchronously, released through a
       synchronizer in ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - S
     - async
     -
     - fabric reset, the same in ``hclk``
   * - ``scan_en``
     - in
     - 1
     - S
     -
     -
     - 1 in scan shift, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - S
     -
     -
     - 1 in scan shift, holds the synchronized resets inactive
   * - ``scan_in``
     - in
     - 16
     - S
     -
     -
     - scan chain inputs (chains are stitched in layout)
   * - ``scan_out``
     - out
     - 16
     - S
     -
     -
     - scan chain outputs, 0 in the RTL
   * - ``xgem_valid``
     - in
     - 1
     - W
     - core
     - 400 ps
     - an XGEM word is offered
   * - ``xgem_data``
     - in
     - 64
     - W
     - core
     - 400 ps
     - descriptor or payload word
   * - ``xgem_side``
     - in
     - 5
     - W
     - core
     - 400 ps
     - [2:0] queue, [3] sof (this word is the descriptor), [4] eof (last
       word of the frame)
   * - ``xgem_ready``
     - out
     - 8
     - W
     - core
     - 450 ps
     - one a queue, high while the queue has room for 8 more words
   * - ``tbus_out``
     - out
     - 144
     - W
     - core
     - 500 ps
     - through bus to the packet engine
   * - ``tbus_in``
     - in
     - 144
     - E
     - core
     - 500 ps
     - through bus from the downstream decoder
   * - ``phy_data``
     - out
     - 64
     - E
     - core
     - 550 ps
     - line word, 0 whenever ``phy_valid`` is 0
   * - ``phy_valid``
     - out
     - 1
     - E
     - core
     - 550 ps
     - ``phy_data`` holds a line word
   * - ``phy_burst_en``
     - out
     - 1
     - E
     - core
     - 550 ps
     - high from the first word of a burst through its last
   * - ``bwm_valid``
     - in
     - 1
     - N
     - core
     - 450 ps
     - write ``bwm_record`` at ``bwm_index``
   * - ``bwm_index``
     - in
     - 8
     - N
     - core
     - 450 ps
     - record index in the map
   * - ``bwm_record``
     - in
     - 64
     - N
     - core
     - 450 ps
     - bandwidth-map record
   * - ``bwm_last``
     - in
     - 1
     - N
     - core
     - 450 ps
     - closes the map
   * - ``rpt_valid``
     - in
     - 1
     - N
     - core
     - 450 ps
     - write ``rpt_data`` into the report store at ``rpt_index``
   * - ``rpt_index``
     - in
     - 8
     - N
     - core
     - 450 ps
     - Alloc-ID index
   * - ``rpt_data``
     - in
     - 32
     - N
     - core
     - 450 ps
     - report data
   * - ``rng_strobe``
     - in
     - 1
     - N
     - core
     - 350 ps
     - one-cycle pulse at every downstream frame start
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - N
     - hclk
     - 1,125 ps
     - AHB-Lite
   * - ``haddr``
     - in
     - 16
     - N
     - hclk
     - 1,125 ps
     - AHB-Lite byte address
   * - ``htrans``
     - in
     - 2
     - N
     - hclk
     - 1,125 ps
     - AHB-Lite
   * - ``hsize``
     - in
     - 3
     - N
     - hclk
     - 1,125 ps
     - only 3'b010 (word), any other size gets ERROR
   * - ``hwdata``
     - in
     - 32
     - N
     - hclk
     - 1,125 ps
     - AHB-Lite
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - N
     - hclk
     - 1,250 ps
     - AHB-Lite
   * - ``hrdata``
     - out
     - 32
     - N
     - hclk
     - 1,250 ps
     - AHB-Lite

XGEM ingress
------------

A word transfers at an edge where ``xgem_valid`` is 1 and ``xgem_ready`` of its
queue (``xgem_side[2:0]``) is 1. The ready is a registered output, so the
packet engine sees it one cycle after the block decides it. The packet engine
may drop ``xgem_valid`` at any word. Words of one frame arrive in order on one
queue, and frames of different queues may interleave at frame boundaries only.
A frame longer than its queue's free room holds the port until an allocation
of that queue has read enough of it. No frame of another queue can start
meanwhile.

A frame is its descriptor (sof = 1) followed by ceil(L/8) payload words, the
last with eof = 1. For L = 0 the descriptor itself carries eof. An eof that
does not match the length counts ``xgem_length_error`` once for the frame, and
the length from the descriptor rules.

Smallest SDU
~~~~~~~~~~~~

A queue stores two words a slot and the read side takes one slot every other
cycle, so a queue gives one word a cycle while its frames fill the slots
without a gap. A frame of L payload bytes is n + 1 words, with n = ceil(L/8).
When a frame ends in the first half of a slot and its queue then accepts no
word for four cycles, the block completes the slot with a pad word
(specification, Prefetch buffer and frames). We call a queue slowly filled when
four cycles or more pass between the end of one of its frames and the next,
for example because frames of other queues come in between. In such a queue
every frame starts on a slot boundary, and a frame with an odd word count
(n even) is followed by a pad, so it reads n + 1 words in n + 2 cycles. The
binding profile (K = 228, X = 22) needs 0.763 words a cycle from the queue
(specification, The assembler's word rate).

.. list-table:: Read rate of a slowly filled queue
   :header-rows: 1

   * - SDU length L (bytes)
     - Payload words n
     - Pad after the frame
     - Words a cycle
   * - 0
     - 0
     - yes
     - 0.5
   * - 1 to 8
     - 1
     - no
     - 1
   * - 9 to 16
     - 2
     - yes
     - 0.75
   * - 17 to 24
     - 3
     - no
     - 1
   * - 25 or more
     - 4 or more
     - when n is even
     - 0.83 or more

The smallest SDU that the packet engine may send for the line rate to hold is
therefore 17 bytes, and SDUs of 1 to 8 bytes keep the line rate as well. SDUs
of 0 bytes and of 9 to 16 bytes keep it only when the next frame of the same
queue follows within three cycles, so that no pad is written. Below this rule
the queue reads more slowly than the line needs. The line FIFO covers the loss
in a short burst, and a longer burst leaves holes on the line, each counted in
``line_underrun`` (see Line). Every word is still sent, in the next free slot.
The bench run ``features`` shows both: a 16-byte SDU every 200 cycles into
queue 3 and a grant of 100 words from it leave no hole, and three grants of
360 words from three queues filled the same way (five codewords) leave 3 holes.

Bandwidth maps, reports and strobe
----------------------------------

``bwm_valid`` writes ``bwm_record`` at ``bwm_index`` of the map being written.
``bwm_last`` closes the map, alone or together with its last ``bwm_valid``. The
records of a map must be in start-time order, and a map must close at least 128
cycles before its first start time. The tables, their tags and the drop rules
are in the specification (Bandwidth maps and scheduling).

``rpt_valid`` writes ``rpt_data`` into the report store at ``rpt_index``.
Updates must be at least two cycles apart.

``rng_strobe`` is a one-cycle pulse at every downstream frame start. The frame
counter rules are in the specification (Frame counter).

Through bus
-----------

``tbus_out`` takes at edge k + 2 the value that ``tbus_in`` had at edge k, on
every bit, in the functional mode and through either reset, so the packet
engine samples it at edge k + 3. The bus passes three register stations
(``east_q``, ``middle_q``, ``west_q``) and has no reset.

Line
----

The cadence phase counts 0 to 8 and restarts with the first word of every
burst. ``phy_valid`` is 1 on phases 0, 1, 2, 3, 5, 6 and 7 and 0 on phases 4
and 8, except where the line FIFO is empty when a burst word is due. Such a
slot stays empty (``phy_valid`` = 0, a hole), counts ``line_underrun``, and the
word goes out in the next valid slot. A burst on the line is:

1. the profile's preamble word, repeated the preamble count (0 to 255),
2. the profile's delimiter word,
3. the FS burst cut into codewords, each its information words and then its
   42 - X sent parity words, all scrambled.

Preamble and delimiter are not scrambled. Between bursts ``phy_valid``,
``phy_burst_en`` and ``phy_data`` are 0.

Transmitter disable
-------------------

Release 1.4 adds ``tx_disable`` (``CTRL[2]``), so that firmware can silence
the upstream transmitter at once without resetting the core, and enable it
again without the PHY ever seeing part of a burst. In release 1.3 bit 2 of
``CTRL`` is reserved: it reads 0, a write to it is ignored, and the line can
only be stopped by ``core_rst_n`` or by clearing ``engine_en``.

The rule counts ``core_clk`` edges. A write to ``CTRL`` takes effect in the
core domain at edge w: the first edge after which ``CTRL`` holds the new
value. A burst's first word is the first preamble word, or the delimiter when
the profile's preamble count is 0. The PHY outputs of an edge are the values
that ``phy_burst_en``, ``phy_valid`` and ``phy_data`` take at it. A burst is
on the line from the edge at which its first word is taken (``phy_burst_en``
and ``phy_valid`` rise together there, or ``phy_burst_en`` stays 1 when it
follows the burst before without a gap) up to the edge at which its last word
is taken.

.. list-table:: ``tx_disable`` in release 1.4
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Register
     - ``CTRL[2]`` is RW and reads back. It is 0 after the core leaves reset,
       like every writable register, and ``hresetn`` alone leaves it as it is.
   * - Set (the bit goes from 0 to 1 at edge w)
     - The PHY outputs of edge w are still those of release 1.3 (unless the
       burst on the line is silenced already), and from edge w + 1 on ``phy_burst_en``, ``phy_valid`` and ``phy_data`` are 0 while
       the bit is 1, also in the middle of a burst: in its preamble, delimiter,
       data and parity words, in the empty slot of phase 4 or 8, and at its
       last word. The silence therefore begins exactly one ``core_clk`` cycle
       after the write takes effect (specification, Release 1.4).
   * - A burst that the bit meets
     - A burst is silenced from the first edge of its time on the line at
       which the bit has been 1 since the edge before (edge w + 1 or later
       for a set at w) up to its last word, whatever the bit does after. A
       burst whose first word is taken at an edge f with the bit 1 since
       edge f - 1 or earlier is silent whole.
   * - Clear (the bit goes from 1 to 0 at edge w)
     - A burst that is silenced stays silent to its end: no word of it reaches
       the line after the clear, and ``phy_burst_en`` stays 0 through it. The
       next burst whose first word is taken at an edge f >= w + 1 is sent
       whole, with ``phy_burst_en`` rising at f as in release 1.3. With no
       burst on the line at w, that is the next burst.
   * - Clear and a first word at the same edge (f = w)
     - The first word is taken while the bit still reads 1, so that burst is
       silent whole, and the burst after it is sent whole.
   * - Behind the output stage
     - Nothing changes. Bursts are handed over, fire, and are built, encoded
       and scrambled as in release 1.3, payload leaves the queues and the line
       FIFO at the same rate, and the engine's correction pause follows a
       silenced burst as if it were sent. ``BURSTS_SENT`` counts every burst
       that the output stage finished, silenced or not, and ``LINE_UNDERRUN``
       counts the empty slots inside a silenced burst as well.
   * - Bit at 0
     - Line, line rate and burst start latency are those of release 1.3.
   * - Core reset while the bit is 1
     - The PHY outputs are 0 from the first ``core_clk`` edge of the reset, as
       in release 1.3. After the core leaves reset the bit is 0 and the first
       burst is sent whole.
   * - One write that changes ``engine_en`` and ``tx_disable``
     - Both take effect at the same edge w and each acts as it does alone. A
       burst that was handed over before an ``engine_en`` clear still fires
       and is built, and is on the line or silent by the rows above. Setting
       both bits at once silences every burst of the new schedule.

Registers
=========

The registers are 32 bits at byte addresses on ``haddr[15:0]``, word accesses
only. All registers live in the core domain behind the bridge, so every access
holds ``hreadyout`` low while its request crosses to the core and back. The
request rises at the end of data-phase cycle 2 at the earliest (AHB accesses
and resets gives when). If it rises at the end of cycle n, the answer (OKAY,
or the first cycle of ERROR) comes at the rated clocks in cycle n + 5 to
n + 7, and in cycle n + 6 to n + 10 for a write to the pattern window, which
may wait up to four ``core_clk`` cycles for the output stage's pattern reads.
The latest cycles allow for a late first synchronizer stage on both sides, and
the exact cycle within these bounds is free. An ERROR response is the
standard two-cycle AHB-Lite ERROR (``hresp`` = 1 with ``hreadyout`` = 0, then
``hresp`` = 1 with ``hreadyout`` = 1).

An access gets ERROR when its address is unmapped or not on a word boundary,
its ``hsize`` is not a word, the bridge sees the core in reset for too long
(AHB accesses and resets), it is a write to ``ID``, ``STATUS`` or
``BM_MAX_WEIGHT``, or the write is refused. A
refused write changes nothing. Reads of write-only windows return 0. Reserved
bits read 0 and are ignored on writes. Firmware writes them as 0. Every
writable register resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5054_0001
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``engine_en``, [1] ``encoder_en``, [2] ``tx_disable`` (release
       1.4; reserved in release 1.3, see Transmitter disable), all 0 after
       reset
   * - 0x0008
     - ``ONU_ID``
     - RW
     - [9:0] ONU-ID for the FS header
   * - 0x000C
     - ``EQD``
     - RW
     - [16:0] equalization delay in core cycles. A value of 125,000 or more is
       refused.
   * - 0x0010
     - ``STATUS``
     - RO
     - [0] locked, [15:8] corrected frame number, [23:16] raw frame number
   * - 0x0014
     - ``QMAP_LO``
     - RW
     - Alloc-ID index served by queues 0 to 3, 8 bits each, queue 0 in [7:0]
   * - 0x0018
     - ``QMAP_HI``
     - RW
     - the same for queues 4 to 7, queue 4 in [7:0]
   * - 0x001C
     - ``QEN``
     - RW
     - [7:0] queue enables
   * - 0x0020
     - ``PLOAM_READY``
     - R/W1S
     - [7:0] ready flag of PLOAM slots 0 to 7. Writing 1 sets a flag, 0 leaves
       it. The assembler clears a flag when it has read the slot.
   * - 0x0024
     - ``BM_MAX_WEIGHT``
     - RO
     - largest column weight: 5 for ``ROTATORS`` = 1, 8 for 2 and 3
   * - 0x0040
     - ``DROP_LATE``
     - RO, W clears
     - [15:0] bursts dropped late
   * - 0x0044
     - ``DROP_OVERLAP``
     - RO, W clears
     - [15:0] bursts dropped for overlap
   * - 0x0048
     - ``DROP_OFFSET``
     - RO, W clears
     - [15:0] bursts dropped for a pending offset over the tolerance
   * - 0x004C
     - ``TABLE_STALE``
     - RO, W clears
     - [15:0] stale tables discarded
   * - 0x0050
     - ``MAP_OVERRUN``
     - RO, W clears
     - [15:0] maps dropped because both tables were held
   * - 0x0054
     - ``XGEM_LENGTH_ERROR``
     - RO, W clears
     - [15:0] frames whose eof did not match their length
   * - 0x0058
     - ``LINE_UNDERRUN``
     - RO, W clears
     - [15:0] empty line slots inside bursts
   * - 0x005C
     - ``BURSTS_SENT``
     - RO, W clears
     - [15:0] bursts finished by the output stage (in release 1.4 silenced
       ones included)
   * - 0x0100 + 4p
     - ``PROFILE[p]``, p = 0 to 15
     - RW
     - [7:0] K, information words per codeword, 1 to 228 (0 or more than 228
       refused), [12:8] X, extra punctured parity words, 0 to 22 (more than
       22 refused), [23:16] preamble count, 0 to 255
   * - 0x1000 to 0x11FC
     - PLOAM window
     - WO
     - 64 words of 64 bits. A write to address + 0 holds the low half, a
       write to address + 4 commits the word (address >> 3) & 63. A write to a
       word whose slot is ready is refused.
   * - 0x2000 to 0x23FC
     - pattern window
     - WO
     - 256 words of 32 bits, word (address >> 2) & 255
   * - 0x3000 to 0x33FC
     - base-matrix window
     - WO
     - 128 words of 64 bits, low half then high half commits, as for PLOAM.
       Either half is refused while ``encoder_en`` = 1. A high half is also
       refused when a valid entry's row exceeds 11, or (``ROTATORS`` = 1) when
       an odd word holds more than one valid entry.

The counters are 16 bits and saturate at 0xFFFF. A write of any value clears
a counter.

The PLOAM and base-matrix windows share one register for the low half. A high
half commits its word with the last low half written to either window, so
firmware writes the two halves of a word one after the other.

A ``PROFILE`` at its reset value (K = 0) is not a valid profile. Firmware
writes every profile that a map uses, and its four pattern words, before it
enables the engine. A profile and its pattern words must not change from the
evaluation of a burst that uses them to the end of that burst.

Formats
=======

Bandwidth-map record
--------------------

.. list-table:: ``bwm_record[63:0]``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 16:0
     - start time in core cycles of the corrected frame (0 to 124,999), used
       on a burst's first record
   * - 33:17
     - grant in 64-bit words (1 to 97,000): report word, if flagged, plus
       payload words of this allocation
   * - 41:34
     - Alloc-ID index
   * - 45:42
     - burst profile (0 to 15), from a burst's first record
   * - 46
     - PLOAM flag, first record only: send a PLOAM message in this burst if a
       slot is ready
   * - 47
     - report flag: send this Alloc-ID's report word first in the allocation
   * - 48
     - new burst: 1 starts a burst, 0 continues the previous record's burst
   * - 63:49
     - reserved, 0

XGEM descriptor
---------------

.. list-table:: Descriptor (``xgem_data`` with sof = 1)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 13:0
     - payload length L in bytes, 0 to 16,383
   * - 15:14
     - key index
   * - 31:16
     - XGEM Port-ID
   * - 49:32
     - options
   * - 63:50
     - ignored

The block stores the descriptor with bit 63 set as its mark. Payload words are
sent as they were received, the bytes past L in the last word included.

FS burst
--------

The FS burst is, in order:

1. FS header,
2. PLOAM message, 8 words, when the burst's PLOAM flag is set and slot
   ``next`` is ready,
3. for each allocation in record order, the report word when its report flag
   is set, then payload words, so that report plus payload equals the grant,
4. FS trailer.

.. list-table:: FS header
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:54
     - ONU-ID (``ONU_ID``)
   * - 53
     - PLOAM present
   * - 52:45
     - 0
   * - 44:32
     - HEC over bits 63:45 (below)
   * - 31:0
     - 0

The FS trailer is BIP-64, the XOR of every FS word from the header through
the last payload word, before scrambling and without parity.

.. list-table:: Report word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:32
     - report data, the report store's word at the allocation's Alloc-ID index
   * - 31:24
     - Alloc-ID index
   * - 23:0
     - 0

XGEM header and HEC
-------------------

.. list-table:: XGEM header
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:50
     - PLI, payload bytes of this frame or fragment
   * - 49:48
     - key index
   * - 47:32
     - XGEM Port-ID
   * - 31:14
     - options
   * - 13
     - LF, 1 for the last or only fragment
   * - 12:0
     - HEC

The header is followed by ceil(PLI/8) payload words. PLI = 0 is a header alone.
A fragment carries PLI = 8 x its payload words, except the last fragment, whose
PLI is the remaining bytes. Every fragment repeats the key index, Port-ID and
options of its frame.

An idle frame of n words (1 to 2,048) has PLI = 8 x (n - 1), Port-ID 0xFFFF,
key index 0, options 0 and LF = 1, and its payload words are 0. Idle fill of m
words is sent as idle frames of 2,048 words while more than 2,048 remain, then
one frame of the rest. A single word of room left in an allocation becomes an
idle header with PLI = 0.

The HEC of 51 input bits d[50:0] is 13 bits h[12:0].

- h[12:1] is the remainder of d(x) x x^12 modulo g(x) = x^12 + x^10 + x^8 +
  x^5 + x^4 + x^3 + 1, with d[50] the highest power.
- h[0] makes the parity of the 51 input bits and h[12:0] even.

For the XGEM header d = bits 63:13. For the FS header d = {bits 63:45, 32
zeros}, and the HEC sits in bits 44:32.

Scrambler
---------

The scrambler is additive, with the polynomial x^58 + x^39 + 1. Its sequence is
s(0) to s(57) = 1 and s(n) = s(n - 39) xor s(n - 58). Word k of a burst's
scrambled words is XORed with s(64k) to s(64k + 63), s(64k) on bit 63. k counts
every FS and parity word on the line in order, from k = 0 for the FS header,
and restarts with every burst.

PLOAM store
-----------

The store has 64 words of 64 bits in eight slots. Slot m (0 to 7) is words 8m
to 8m + 7 in send order. Firmware writes a slot through the PLOAM window while
its flag is clear and then sets ``PLOAM_READY[m]``. The assembler keeps a
pointer ``next`` (0 after reset). In a burst with the PLOAM flag it sends slot
``next`` if that slot is ready, clears its flag and advances ``next`` by one
(mod 8). If slot ``next`` is not ready, the burst carries no PLOAM (FS header
bit 53 = 0) and ``next`` stays. The message words are sent as written.

Base-matrix store
-----------------

Words 2j and 2j + 1 hold the entries of information column j (0 to 56), four
16-bit entries a word. Entry e of a word lies in bits 16e + 15 to 16e, and
entries fill word 2j first.

.. list-table:: Base-matrix entry
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15
     - valid
   * - 14:12
     - 0
   * - 11:8
     - row i, 0 to 11
   * - 7:0
     - shift s

Information words are grouped by four into circulant blocks, block j being
words 4j to 4j + 3 with word 4j in bits 255:192. For each valid entry (i, s) of
column j, r(i) is XORed with rot(block j, s), where rot(x, s)[k] = x[(k + s)
mod 256]. Then p(0) = r(0) and p(i) = r(i) xor p(i - 1). The parity words are
p(0) bits 255:192 first through p(11) bits 63:0, 48 in all. A codeword sends
the first 42 - X, and the last 6 are always punctured. Information words
beyond the codeword's K are zero.

Pattern store
-------------

Profile p uses words 4p to 4p + 3 of the pattern store.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 4p
     - preamble bits 31:0
   * - 4p + 1
     - preamble bits 63:32
   * - 4p + 2
     - delimiter bits 31:0
   * - 4p + 3
     - delimiter bits 63:32

Words 64 to 255 are writable and never read.

Queue map
---------

Queue q serves Alloc-ID index ``QMAP[q]`` while ``QEN[q]`` = 1. If two enabled
queues map the same index, the lowest q serves it. An allocation whose index no
enabled queue serves, or whose queue has nothing stored, is idle-filled.

Resets
======

Each reset is asserted asynchronously at its port and released through a
two-flop synchronizer, so a domain leaves reset at the second edge of its
clock after the port reset rises. While ``test_mode`` = 1 both synchronized
resets are held inactive.

``core_rst_n`` alone
--------------------

From the first ``core_clk`` edge after ``core_rst_n`` falls up to and including
the edge at which the core leaves reset:

- ``xgem_ready`` is 0, so no XGEM word transfers. Words that transferred
  before are lost with the queues.
- ``bwm_*``, ``rpt_*`` and ``rng_strobe`` are ignored.
- ``phy_valid``, ``phy_burst_en`` and ``phy_data`` are 0. A burst on the line
  is cut.
- An AHB access waits for the core a bounded time and then gets ERROR (AHB
  accesses and resets).

After the core leaves reset every register holds its reset value (``CTRL`` = 0,
so the engine and the encoder are disabled), the counters are 0, the frame
counter is unlocked and free-runs from 0, both tables are free, every queue is
empty, every PLOAM flag is clear and ``next`` is 0. The PLOAM, report,
base-matrix and pattern stores keep their words and are used as they are.
What the tables and queues held is discarded. After the reset the packet
engine must start every queue with a descriptor and must not send the rest of
a frame cut by the reset, because the block takes the first word of each
queue as a descriptor.

The bridge sees the core's reset through a two-flop synchronizer in ``hclk``.
How an access fares around a core reset is given in AHB accesses and resets.

``hresetn`` alone
-----------------

While the fabric domain is in reset no transfer reaches the core. While
``hresetn`` is low the master drives IDLE, as AHB-Lite requires, and from the
first ``hclk`` edge after ``hresetn`` falls ``hreadyout`` is 1, ``hresp`` is 0
and ``hrdata`` is 0. A transfer that starts after ``hresetn`` has risen is held
until the slave has left its reset (AHB accesses and resets). The core keeps its
configuration and its traffic.

A request that was raised to the core is not withdrawn by the reset. It stays
high until the core's acknowledge arrives and falls then, as in normal
operation, so the core executes that access exactly once and its answer is
discarded. An access that had not raised its request is dropped and never
executed. The bridge's address, data and direction registers have no reset and
load only while the request and the synchronized acknowledge are both low, so
they never change under the core. The first access after the reset waits, with
``hreadyout`` low, until the earlier handshake has closed.

Both resets
-----------

Each domain behaves as described above, with one difference at the bridge.
Once the slave is in reset and has seen the core in reset in three consecutive
``hclk`` cycles, it lowers a raised request without waiting for the
acknowledge. The request had reached the core before that core reset ended, so
the core refuses it and never executes it, and the access itself was cut by
``hresetn``. The refusal's acknowledge is over before the slave can raise its
next request. Both hold because ``core_clk`` is faster than ``hclk``. A memory
write that the core carried out before its reset stays written.

The slave raises no request in the first two cycles after it leaves reset, so
the refusal of a request that it lowered in the reset has closed before the
next request rises.

This is also where the request and the acknowledge get their first values
after power-up. A simulation that starts from unknown values therefore needs
both resets asserted together for at least four ``hclk`` cycles. From power-up,
``hreadyout`` and ``hresp`` are known from the third ``hclk`` edge of the
slave's reset.

The through bus keeps its three-cycle latency through both resets.

AHB accesses and resets
-----------------------

This is the rule of release 1.1. A transfer starts at its start edge, the
``hclk`` edge at which the slave samples its address phase (``hsel``,
``htrans[1]`` and ``hready`` all 1). Data-phase cycle n ends at the n-th
``hclk`` edge after the start edge. The slave is in reset from the first
``hclk`` edge after ``hresetn`` falls up to and including the second edge after
``hresetn`` rises, or the third when the first synchronizer stage resolves late.
The bridge sees the core in reset at an ``hclk`` edge when the output of its
two-flop synchronizer is low before that edge: from the third ``hclk`` edge
after ``core_rst_n`` falls (the fourth when the first stage resolves late)
until the edges given below after it rises.

- A transfer that starts after ``hresetn`` has risen while the slave is still
  in reset, as every transfer that starts in the first two ``hclk`` cycles
  after ``hresetn`` rises does, is held with ``hreadyout`` low and ``hresp`` 0
  until the slave has left its reset. It is then served like any later
  transfer. ERROR is never the answer because the slave is in reset. A size or
  alignment fault is the exception: it gets the two-cycle ERROR in data-phase
  cycles 2 and 3, as at any other time, even while the slave is still in reset.
- A transfer raises its request to the core at the first edge, from the end of
  data-phase cycle 2 on, at which the slave has been out of reset for two
  cycles, the earlier handshake has closed and the bridge sees the core out of
  reset. The first transfer after ``hresetn`` rises therefore raises its
  request at the third edge after the last edge of the slave's reset at the
  earliest: the end of data-phase cycle 4 for a transfer sampled at the
  second-last edge of that reset, cycle 3 for one sampled at the last, and one
  cycle later when the first synchronizer stage resolves late.
- While the bridge sees the core in reset, a transfer that has not raised its
  request waits with ``hreadyout`` low. If the bridge still sees the core in
  reset at the end of data-phase cycle 8, or at any later edge before the
  request is raised, the transfer gets the two-cycle ERROR in the next two
  cycles and is never executed. If it sees the core out of reset at the end of
  cycle 8, the transfer is served, and its request rises there or once the
  earlier handshake has closed.
- Once its request is raised, a transfer ends with the core's answer when the
  acknowledge arrives: OKAY for an access that the core carried out, ERROR for
  one that it refused. Without a core reset in between, the answer comes
  within the bounds given under Registers, for the first request after a core
  reset as well. A request that was high through a core reset is always
  refused, so a core reset too short for the rule below still ends the
  transfer with ERROR once the core is out of reset, and the access is never
  executed.
- If the bridge sees the core in reset at three edges in a row while a raised
  request waits, and the last of them is at the end of data-phase cycle 8 or
  later, the transfer gets the two-cycle ERROR at once. Its request stays high
  until the core, once out of reset, refuses it, so it is never executed after
  the reset, and the next transfer raises no request before that refusal has
  closed. An acknowledge that the core raised before its reset reaches the
  slave before the third of those edges, so an access that the core
  acknowledged before its reset ends with the core's answer. A core reset that
  falls at the very ``core_clk`` edge of the acknowledge can go either way: the
  access is carried out with ERROR, or answered OKAY without its memory write
  (as in release 1.0).

``hresetn`` must be low across at least one rising ``hclk`` edge, so that the
master sees it too. The first reset edge is the first edge at which the slave
sees its reset, which is the first edge after ``hresetn`` falls unless the fall
comes within the synchronizer's clear time of that edge. A transfer sampled at
the first reset edge began before ``hresetn`` fell. It is dropped at that edge without being executed, and
``hreadyout`` stays 1. A transfer can also see the slave in reset at the third
edge after its start edge only if it started while ``hresetn`` was still low,
which AHB-Lite does not allow. It is dropped at that edge without being
executed, and ``hreadyout`` returns to 1 with ``hresp`` 0.

The bound of eight cycles follows from the two synchronizers. The core leaves
reset at the second ``core_clk`` edge after ``core_rst_n`` rises, 1 to 2 ns
later, or at the third when the first stage resolves late, so within 3 ns. The
bridge sees this from the second ``hclk`` edge after it, or from the third, so
within another 7.5 ns, and the slave raises the request at the next edge. A
``core_rst_n`` that rises at or before the start edge therefore lets the
request rise by the end of data-phase cycle 5, three cycles inside the bound.
With any ``core_clk`` at least as fast as ``hclk`` the same count gives three
cycles of each clock and a request by the end of cycle 7. For the request to
rise at the end of cycle 8, the bridge must see the core out of reset by then,
so the first synchronizer stage in ``hclk`` must take the core's reset at the
end of cycle 6 (15 ns after the start edge) at the latest. The earliest the
bridge can see the core out of reset is 3.5 ns after ``core_rst_n`` rises (one
``core_clk`` period and one ``hclk`` period). At the ports, for a transfer that
starts while ``core_rst_n`` is low and that nothing else holds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``core_rst_n`` rises
     - Outcome
   * - before the start edge, as for a transfer that starts in the first
       ``hclk`` cycle after ``core_rst_n`` rises
     - served, request by the end of data-phase cycle 5
   * - up to 7 ns after the start edge
     - served
   * - from 7 ns to 13 ns after the start edge
     - served, unless a synchronizer stage resolves late, when ERROR is
       possible
   * - from 13 ns to 14 ns after the start edge
     - served or ERROR, as the clocks' phase decides
   * - more than 14 ns after the start edge, or not at all
     - ERROR in data-phase cycles 9 and 10, no register changed

Release 1.1 changes these outcomes of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.0
     - Release 1.1
   * - Transfer sampled in the last two edges of the slave's reset, as the
       first transfer after ``hresetn`` rises is
     - two-cycle ERROR
     - held, then served
   * - Transfer that starts while the bridge sees the core in reset
     - ERROR at once
     - waits up to the end of data-phase cycle 8, served if the core is seen
       out of reset by then
   * - Transfer in the first two ``hclk`` cycles after the core leaves reset
     - OKAY or ERROR
     - served
   * - Transfer waiting for the earlier handshake when the bridge starts to
       see the core in reset
     - ERROR at once
     - as the row above, counted from its own start edge
   * - Transfer whose request is raised when the core is reset
     - waits until the core leaves reset, then ERROR
     - ERROR once the bridge has seen the core in reset at three edges in a
       row, from the end of data-phase cycle 8 on, else ERROR once the core
       has left reset and refused the request
   * - Transfer sampled at the first edge of an ``hclk`` reset
     - two-cycle ERROR, with ``hreadyout`` low in reset
     - dropped, ``hreadyout`` stays 1
   * - First request after an ``hclk`` reset
     - raised as soon as the earlier handshake has closed
     - also not before the slave has been out of reset for two cycles

The rule of release 1.0, kept here for integrations that use that release:

- An access that begins while the bridge sees the core in reset gets ERROR.
- An access already on its way to the core waits, with ``hreadyout`` low,
  until the core leaves reset, and then gets ERROR. Its request is not
  executed after the reset. A memory write that the core had carried out
  before the reset stays written, and a register write is undone by the reset.
- An access that begins within two ``hclk`` cycles after the core leaves reset
  can still get ERROR. Later accesses are served.
- A transfer that starts while the slave is still held, as in the two ``hclk``
  cycles after ``hresetn`` rises, gets the two-cycle ERROR.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Requests
     - Outcome
   * - Table write and table read
     - Never on one table. The writer fills only a free table. A map that
       begins while both tables are held is dropped whole (``map_overrun``).
   * - ``bwm_last`` and strobe
     - A ``bwm_last`` captured at the same edge as a strobe is tagged with the
       raw frame number before that strobe.
   * - Queue write and queue read
     - Ingress writes on even cycles and the read side on odd cycles, so they
       never meet on a macro.
   * - PLOAM write and ready
     - A write to either half of a word of a ready slot is refused with
       ERROR. The assembler reads only ready slots, so it never reads a slot
       being written. A set of ``PLOAM_READY`` in the cycle in which the
       assembler clears the same flag is lost (the clear wins), and a set of
       a flag that is already set does nothing. The assembler looks at the
       flag of slot ``next`` when it builds the FS header, so a flag set later
       serves a later burst.
   * - Report update and report read
     - The assembler reads an allocation's report word when it takes the
       allocation from the engine, between the burst's hand-over and the
       word's place in the FS burst. An update captured up to the cycle of
       that read is in the word and a later one is not, so an update of that
       index inside this window may go either way (the order is free). While
       updates come at most every second cycle no update is lost. An update
       that meets a read waits one cycle, and a read of the index whose update
       is waiting or arriving returns the new word. Faster updates are outside
       the interface, and one of them can be lost.
   * - Base-matrix write and encoder
     - A write while ``encoder_en`` = 1 is refused, so the encoder never reads
       a column being written. While ``encoder_en`` = 0 the encoder reads no
       entries and sends every parity word as 0, so ``encoder_en`` must not
       change during a burst.
   * - Pattern write and burst load
     - One port, and the output stage has it first. It reads the profile's
       four words in the 10 cycles after the hand-over. A write to the words
       of a profile whose burst is between its evaluation and its end is
       forbidden (Registers). A write to other words waits for a free cycle of
       the port.
   * - ``EQD`` write and strobe
     - Both change the pending offset. The strobe's offset is computed with
       the ``EQD`` in force when it is computed, and a write adds old e minus
       new e unless the strobe's computation already used the new value, so N
       reaches the target of the new value in either order. A write while
       unlocked only sets the value that the lock uses.
   * - Strobe or ``EQD`` write and a busy burst
     - The pending offset changes as usual, but no correction is applied from
       a burst's hand-over until the cycle after its last word, sent or
       silenced.
       A burst that is already handed over therefore fires on the uncorrected
       counter, and the correction follows the line. The edges are given in
       the specification (Correction pause).
   * - Counter clear and event
     - An event in the cycle of the clearing write is counted after the clear,
       so no event is lost.
   * - ``engine_en`` cleared and scheduled bursts
     - Closed tables are freed uncounted and nothing more is handed over. A
       burst that was already handed over still fires and is built, and is
       sent or silenced by Transmitter disable.
   * - Bridge and resets
     - See AHB accesses and resets. An access that has not raised its
       request and still sees the core in reset at the end of data-phase
       cycle 8 gets ERROR, and a request left high across a core reset is not
       executed. An ``hclk`` reset never
       changes an access that the core has begun.

Origin of the figures
=====================

We do not have the ITU-T texts here. The figures below that follow the 50G-PON
TC layer are taken as generally known for its upstream path, and every bit
mapping is our own.

.. list-table::
   :header-rows: 1

   * - Follows the 50G-PON TC layer
     - Our own choice
   * - 125 us frame, 49.7664 Gb/s upstream line rate
     - 7-of-9 cadence of 64-bit words at 1.0 GHz, times in core cycles
   * - (17280, 14592) LDPC mother code with 256-bit circulants, shortening and
       puncturing by burst profile
     - layout of the base-matrix store, K and X ranges, parity word order
   * - XGEM header fields and widths (PLI 14, key index 2, Port-ID 16,
       options 18, LF 1, HEC 13), idle Port-ID 0xFFFF, BCH(63,12) generator
       of the HEC with a parity bit
     - bit order of the HEC input and of the parity bit
   * - FS header fields (ONU-ID 10 bits, PLOAM present, HEC 13 bits), FS
       trailer as a BIP
     - FS header padded to 64 bits, trailer as BIP-64 over 64-bit words,
       PLOAM message in 8 words, report word layout
   * - scrambler polynomial x^58 + x^39 + 1
     - all-ones seed at every burst, bit alignment of the sequence
   * - equalization delay, allocations with start time, grant, burst profile,
       PLOAM and report flags, preamble and delimiter by profile
     - record layout, Alloc-ID index in place of the Alloc-ID, grant in words,
       descriptor layout, ``EQD`` in core cycles and the counter rules
