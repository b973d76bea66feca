A read head on every queue (r07)
================================

The review of the landed design found that short allocations on alternating queues left
holes inside a burst (item F1, row F1 of the design review). The single read head of the
prefetch buffer needed 4 to 6 cycles after each change of queue before the next
allocation's first word. Commit c798730 gives every queue its own show-ahead head of three
slots, which captures its own macro's output and is never flushed, and the assembler reads
the queue of the current allocation with no select. This record holds the synthesis and a
placement trial of that RTL against the RTL of commit 11509ed (the frozen RTL of 914a27d).

Both were synthesized with the project's script on 4 threads, and placed with the flow on
4 threads through detailed placement, on the frozen 291.60 x 145.80 um core. (The trial was
made before the floorplan stage kept the frozen outline by itself, commit c94b8f1, and set
the core by hand.)

.. list-table::
   :header-rows: 1

   * - Figure
     - 11509ed
     - c798730
   * - Synthesized cells / registers
     - 50,081 / 15,467
     - 53,320 / 17,738
   * - Synthesized area with macros (um2)
     - 22,258.1
     - 23,050.8
   * - Cell area at the floorplan (um2)
     - 8,682
     - 9,475
   * - Starting utilization on the frozen core
     - 53.0%
     - 54.9%
   * - Placed utilization
     - 56.9%
     - 59.5%
   * - Setup WNS / TNS, SS, placement parasitics
     - +67.0 ps / 0
     - +60.4 ps / 0
   * - Hold worst slack
     - +13.3 ps
     - +13.3 ps

The change adds 3,239 cells, 2,271 of them registers: 24 head entries of 128 bits in place
of 3, less the four pair read registers and the old head. The worst path of both runs lies
elsewhere (the assembler's BIP register, +60.4 ps after the change). The paths that the
change adds or moves, from the same placed trial:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
   * - Head-word choice register to the assembler's working registers
     - +155.8 ps
   * - Head entries to the assembler
     - +176.0 ps
   * - Head valid through the sequencer and the pop to the queue counts
     - +149.0 ps
   * - Current queue through the head choice and the pop to the queue counts
     - +125.8 ps
   * - Pop to the head's pointers, count and choice register
     - +178.0 ps
   * - Read decision to the macro address registers
     - +568.6 ps
   * - Before the change: head FIFO to the assembler's working registers
     - +143.7 ps

Unit benches: the assembler bench with the real buffer in front of it gives 226 FS words
in 226 cycles for 16 allocations of 14 words on queues 0 and 1 (312 cycles before the
change) and no empty cycle in any of its short-allocation cases. The buffer bench gives
1,200 words in 1,200 cycles for runs of 1 to 4 pops from random queues. All 11 runs of the
top-level bench pass in the simulator before and after the change, with ``burst_mbps``
49,777.8 in both.

The sign-off command's lock, design, bench, coverage and mutant checks pass on commit
7f748b5. The mutant check leaves one new survivor: the head valid of queue 0 stuck at 1
(``prefetch_fifo``, ``head_valid``). The buffer's unit bench kills it (a pop from queue 0
while the model holds no word, in cycle 20), but the top-level bench does not, because none
of its allocations reads a queue in the three cycles between the queue's first slot
counting as stored and that slot reaching the head. A top-level case that does so is still
owed.

Not checked here: the clock tree, routing and sign-off of the new RTL, which follow in the
closing run. The bus plan's segment "prefetch read to read head" named the pair read
registers, which are gone; its source becomes the head entries and the head-word choice
registers.
