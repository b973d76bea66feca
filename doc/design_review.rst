=============
Design review
=============

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan, recomputed its budgets and kept
only faults that it could show with a failing case. Rows R1 to R8 are its
findings. Rows R9 to R12 are four further cases found while the interfaces
were settled, with the rules that close them. Row R15 comes from a review of
the landed design, and its change was worked through cases before its RTL was
written. Every fix is part of the
specification (``spec.rst``, ``interface.rst``), and the last column names the
bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 16 7 29 26 18

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Bursts at the start of a frame were dropped
     - high
     - The engine switched to the new table only at corrected count 0 and read
       record 0 about two cycles later. A start time of 40 was then nearer than
       the 64-cycle lead and the burst was dropped, so every start time below
       about 66 failed in every frame.
     - The look-ahead reads the next frame's table once the current table's
       last burst is handed over, and compares 18-bit frame-extended times. A
       map closes at least 128 cycles before its first start time.
     - bench run ``frames`` (start times 0, 63 and 124,990, then 20 in the next
       frame)
   * - R2
     - A fragment's rest blocked every other Alloc-ID
     - high
     - With one queue in grant order, the 12-word rest of a frame of
       allocation A (index 3) sat at the head, so allocation B (index 7) was
       idle-filled. The buffer filled in about 4 us and ingress stopped until
       A's next allocation a frame later.
     - Eight queues, one a macro, each serving the Alloc-ID index in its
       ``QMAP`` field, with a ready for each queue. A rest stays at the head
       of its own queue.
     - bench run ``frames`` (rest held across a frame, full queue beside
       accepting ones)
   * - R3
     - The east region was far denser than the outline
     - high
     - The east region held the encoder, output stage, engine, both tables,
       the pattern store and the base-matrix store, 67% at first synthesis
       against 53% overall and about 75% after scan and repair, around the
       wire-bound encoder.
     - The tables, the pattern store and the table side of the engine move to
       the east end of the north strip, beside the ``bwm_*`` pins.
     - first placed run, utilization by region and congestion map
   * - R4
     - A whole descriptor slot per frame starved small frames
     - medium
     - A frame of n payload words took 1 + ceil(n/2) slots. At n = 3 a
       codeword needed 378 cycles against the line's 347, and at n = 1 the
       cadence had a hole within the first codeword.
     - A frame is its descriptor word and its payload words (refined by R12).
     - bench run ``workload`` (frames of one to three payload words)
   * - R5
     - A jump of the corrected counter skipped the start compare
     - high
     - A strobe two cycles early moved N from 84,997 to 85,000, past a fire
       value of 84,998, so the burst never started and its words stayed in
       the pipeline. An ``EQD`` change near the wrap skipped the frame start.
     - N never jumps by more than 2. Offsets are applied one cycle at a time,
       only while no handed-over burst waits or is on the line, and events
       fire when N reaches or passes their value.
     - bench run ``frames`` (strobes two cycles early and late, ``EQD`` change
       at the wrap)
   * - R6
     - A reset in mid-handshake corrupted a register or ran a refused access
     - high
     - An ``hclk`` reset cleared the bridge's address and data while the
       request was crossing, so the core wrote the wrong register. A 2 ns core
       reset let the core run a request that the ``hclk`` side had already
       answered with ERROR.
     - Address, data and direction registers have no reset and load only with
       request and acknowledge low. An ``hclk`` reset leaves a raised request
       to finish its handshake, unless the core is held in reset as well. A
       request found high when the core leaves reset is not executed and gets
       ERROR.
     - bench run ``resets``; unit bench of ``ahb_regs`` (each reset at every
       handshake phase, and both resets together)
   * - R7
     - A late map was used a frame late
     - high
     - ``bwm_last`` came two cycles after the corrected frame start, so the
       engine took the map at the next frame and sent its bursts 125 us late,
       in other ONUs' slots.
     - Every closed table carries a frame tag, and the engine drops and counts
       a table that is not for the current or the next frame (made exact by
       R9).
     - bench run ``maps`` (map closed after its frame started)
   * - R8
     - Report updates and reads met on a one-port store
     - medium
     - Updates came every cycle for 256 cycles while a burst needed report
       word 7. With writes first the report came 146 cycles late and the line
       ran dry in mid-burst. With reads first an update was lost.
     - One update every two cycles at most, reads at most every two cycles,
       an update that meets a read waits one cycle, and a read of the index
       being updated returns the new word.
     - bench run ``reports``
   * - R9
     - A frame-parity tag cannot mark a map stale
     - high
     - With the look-ahead the engine accepts the current and the next frame,
       so both parities are accepted and a one-bit tag always matches one of
       them. A map for frame F that the engine reaches only in frame F + 1
       matched F + 2 and went out 250 us late. A lost map also stalled every
       later map while the engine waited for the missing parity.
     - Tags are the two low bits of the raw frame number at ``bwm_last``.
       Tables are taken in closing order, and d = (tag - corrected frame) mod 4
       decides: 0 current, 1 next, 2 or 3 stale, discarded whole and counted
       ``table_stale``.
     - bench run ``maps`` (stale tags, lost map)
   * - R10
     - A paused correction could be postponed without limit
     - high
     - An ``EQD`` step of 300 cycles met a run of bursts whose hand-overs each
       came at the previous fire. Corrections pause while a burst waits, so
       the offset was never applied and every burst left 300 cycles off its
       slot.
     - At hand-over a burst with \|P\| > 8 is dropped and counted
       ``drop_offset``. Otherwise it fires with the remaining offset, at most 8
       cycles off, and P is held until the fire.
     - bench run ``frames`` (``EQD`` steps while bursts wait)
   * - R11
     - Whole frames could not pass a 4 KB queue
     - high
     - A frame of 16,383 bytes (2,048 words) never fits a 512-word queue. Sent
       whole, it never completed, the queue stayed full and its Alloc-ID sent
       idle frames from then on. A frame sent before it was stored starved the
       encoder when the packet engine paused.
     - Only stored words are sent. At the head of a queue the assembler sends
       min(rest of the frame, stored words, room less one header) as a frame or
       fragment, and the rest stays at the head. Frames over 4,088 bytes are
       always fragmented.
     - bench runs ``features`` (6,000-byte frame) and ``frames`` (rest across a
       frame)
   * - R12
     - Slot-aligned frames still read too slowly at strong puncturing
     - medium
     - With frames starting on a slot boundary, frames of two payload words
       read 3 words in 2 slots, 0.75 words a cycle. At K = 228 and X = 22 the
       line needs 228 words in 298.9 cycles, 0.763 words a cycle, so the FIFO
       lost about 4 words a codeword and ran dry within 8 codewords.
     - Frames are packed by word. A descriptor takes the next free word, a
       gather register per queue holds a half slot, and a pad completes a
       half slot only after 4 idle cycles of its queue.
     - bench run ``workload`` (X = 22, small frames)
   * - R13
     - A correction during a burst moved the next start
     - medium
     - Burst B ends at its computed end E, and B+1 starts at E. A strobe five
       cycles early left P = +5 while B was on the line. The counter gained 5
       counts in B's time on the line, reached E before B's last word left,
       and B+1 fired on a busy line, one or more cycles later than t + 4.
     - Corrections also pause while a burst is on the line, from hand-over
       until ``phy_burst_en`` falls, on a line-busy flag from the output
       stage.
     - unit bench of ``alloc_engine`` (EQD write and early strobe during two
       long bursts); bench run ``frames``
   * - R14
     - Short allocations that alternate between queues leave holes
     - medium
     - Allocations of 2 to 20 words that alternate between two queues cost
       the read head's switch of about 6 cycles each. At 4 words with a
       report the assembler gives 0.46 words a cycle against the 0.763 that
       the line needs at X = 22, so the line FIFO runs dry within the burst.
     - Open. The assembler decodes allocations ahead and switches early, which
       keeps the line rate for allocations of 24 words or more, on one queue,
       or with no queue. A second read head in the prefetch buffer would close
       it; until then the limit stands in the specification.
     - unit bench of ``burst_assembler`` (rate table); no top-level run, since
       the bench keeps to allocations the specification supports
   * - R15
     - Shortened codewords with strong puncturing were slower than the line
     - high
     - Profile K = 5, X = 22, one burst of 400 FS words (80 codewords). The
       encoder held its input from a codeword's last word to its last parity
       word and absorbed a block only once it was gathered, so a codeword took
       34 cycles at ``ROTATORS`` = 2 against a line time of 32.1. The burst fell
       about 150 cycles (118 words) behind the 32-word line FIFO. At
       ``ROTATORS`` = 3 it took 32 cycles, 0.14 inside.
     - Line words leave from the gather registers, up to four words behind the
       input. The next codeword's first block waits in the gather during the
       drain and enters absorption with the last parity word. A codeword takes
       at most 4 x ceil(K/4) + 2 + (42 - X) cycles, and every K and X keeps
       pace, with 3.0 cycles of margin at worst (K = 1, X = 22, ``ROTATORS`` =
       3).
     - unit bench of ``ldpc_encoder`` (cycles per codeword for every K at
       X = 22 and X = 0, reset with words waiting); bench run ``stress``

Two areas were not reached by the review. Static IR drop has the macro powers
but no estimate of the cells' power yet, and the clock skew of the west-edge
port registers, which lie farthest from the clock root, depends on the tree.
The first routed run reports both.
