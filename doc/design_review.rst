=============
Design review
=============

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan, recomputed its budgets and kept
only faults that it could show with a failing case. Rows R1 to R8 are its
findings. Rows R9 to R12 are four further cases found while the interfaces
were settled, with the rules that close them. Rows marked F are findings of a
later review of the landed design, closed by RTL changes after freeze (F1,
F2), by rules at the ports (F3), by flow changes (F4, F5, F7) or by a test
(F6). R15 was found by a probe while the stress run was written, and R16 by a probe of
``engine_en`` clears at the hand-over edge of release 2.0's engine. Rows E1 to E11 are the findings
of the review of the release 1.1 change, made on its written rule and its RTL
before the RTL landed, in two rounds. Rows G1 to G5 are findings of a review of
release 1.0, closed in release 1.1. Rows H1 to H4 are findings of a review of
release 1.1, taken up in release 1.2, and rows J are the findings of the review
of release 1.2's change to the clock structure, made on its layout and closed
in release 1.3. Rows K are the findings of the review of release 1.3's plan
(spare cells and clock structure), made on the plan with release 1.2's layout
and a first layout with spares. Rows L are the findings of the review of the
release 1.4 change (``tx_disable``), made on its written rule and its RTL patch
before the patch landed; rows L6 to L9 are its second part, on the metal side,
made on the mapping and a first routed ECO. Rows N are findings of the review
of release 1.3, closed in release 1.4. Rows P are findings of the review of
release 1.4, closed in release 2.0, and rows Q are the findings of the review
of the release 2.0 floorplan plan, made before its first layout (see the end
of this page).
Every fix is part of the specification (``spec.rst``, ``interface.rst``), and
the last column names the bench run or flow run that covers it.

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
     - Closed by F1. Every queue has its own read head, so a change of queue
       costs no cycle, and the limit is gone from the specification.
     - see F1
   * - F1
     - Short allocations on alternating queues left holes inside a burst
     - high
     - Profile K = 228, X = 22, allocations of 14 words served in turn by
       queues 0 and 1, both full of 64-byte frames. Each change of the single
       read head's queue cost 4 to 6 cycles, 5.5 on average. The assembler
       gave 226 FS words in 312 cycles for 16 such allocations and 450 in 625
       for 32, about 0.72 words a cycle against the 0.778 that the encoder
       needs at that profile, so a long enough burst empties the line FIFO.
       Allocations of 2 words over eight queues gave 194 words in 642 cycles.
       A hole moves every later word past the grant, so the burst is lost.
     - Every queue has its own show-ahead read head of three slots, which
       reads its own macro on every read cycle that its written slots and free
       entries allow and is never flushed. The assembler reads the queue of
       the current allocation, which the buffer shows in the same cycle. Any
       mix of allocation sizes and queues gives one FS word a cycle, report
       words alone in a row excepted (see Limits). Closes R14.
     - unit bench of ``prefetch_buffer`` (a new queue in any cycle, 1,200
       words in 1,200 cycles from random queues); unit bench of
       ``burst_assembler`` with the real buffer in front (14-word allocations
       on two queues, 2-word and 1/2-word allocations over eight queues, one
       queue three times in a row, random grants with report words, reset in
       mid-traffic, no empty cycle); bench run ``stress``; bench run
       ``long`` (frames that reach an empty queue while its two-word
       allocations are read, so a stored slot is not yet at the head)
   * - F2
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
   * - F3
     - Tiny frames from a slowly filled queue read below the line rate
     - low
     - One 16-byte SDU every 200 cycles into queue 3, then a grant of 100
       words from it. Each frame is 3 words and a pad, read at 0.75 words a
       cycle against 0.763. That case alone leaves no hole, since the line
       FIFO covers one codeword, but three queues filled so and three grants
       of 360 words (five codewords) leave 3 holes.
     - No RTL change. ``interface.rst`` (Smallest SDU) states that the packet
       engine keeps the line rate with SDUs of 17 bytes or more and of 1 to 8
       bytes, and with SDUs of 0 and 9 to 16 bytes only when the next frame of
       the queue follows within three cycles. Below that, every word is still
       sent and each hole is counted in ``line_underrun``.
     - bench run ``features`` (both cases, holes counted)
   * - F4
     - The outline was recomputed on every run
     - medium
     - The floorplan stage sized the core at 53% from the synthesized area.
       The RTL of F1 (53,320 cells) would have drawn a die larger than the
       frozen 295.92 x 150.12 um.
     - The floorplan stage builds the frozen die and core and prints the
       starting utilization that the netlist gives (54.9% with F1). The
       floorplan check fails when the die or the core differs.
     - ``make check-floorplan`` in CI, which also fails on a copy of the
       placed design with a die one row taller
   * - F5
     - Two through-bus segments carried far more repeaters than their length
       needs
     - medium
     - The routed bus plan of r05 gave 652 repeaters from ``tbus_in`` to the
       east station and 340 from the west station to ``tbus_out``, for 144
       bits. The placer had spread the station flops over the whole die, and
       ``tbus_in``, with no delay beyond the mean clock arrival, got four
       hold buffers a bit against the tree at FF.
     - Each station is a fixed column at its pins' height (middle one in the
       band's gap), the bus is routed on M5 and M6, the east station is
       clocked from four levels up the tree (listed as an offset) and the
       middle one from two. The bus plan states each segment's layer pair,
       its share of wire there, repeaters, setup at SS and hold at FF.
     - run r06; ``make bus-plan`` on every routed run (144 repeaters from
       ``tbus_in``, the port buffers)
   * - F6
     - A mutant in the engine's wait countdown survived
     - low
     - A step of 2 stuck in the distance to the previous burst's end was
       taken to be unreachable from the ports. It is reachable: a step of 2
       after a burst has left the line, with the next burst's records still
       being read when the counter has passed the end.
     - No design change. The ``offsets`` run drives an ``EQD`` step of -500
       while a burst waits and a next burst of 30 allocations 200 counts after
       its end. The mutant then counts ``drop_overlap`` 1 and ``drop_offset``
       3, where 0 and 4 are due.
     - bench run ``offsets``; mutant check (no survivor in that module)
   * - F7
     - Hold margin at FF was thin
     - low
     - Hold slack at FF was +5.6 ps in r05, and the layouts of r06 read
       -4.1 ps at the queue macros' enables and addresses once their routed
       wires were extracted.
     - A scripted ECO on the routed database reads the extracted wires at each
       corner, as sign-off does, and adds buffers only where hold misses. The
       worst hold paths at FF are reported by class in each mode.
     - ``make hold-report``; run records r06 and r11
   * - R15
     - A first burst of many allocations in a late-closed map is dropped
     - medium
     - Found while the stress run was written. A map closed 130 cycles before
       its first start loses a long first burst as ``drop_late``. The engine
       reads all the records of a burst, about 4 cycles each, before its
       hand-over, and the specification's lead times budget only the first
       record. The probe put the boundary at 27 allocations; the bench case
       of release 1.1 measured it at 28 (a first burst of n allocations needs
       4n + 22 cycles).
     - Closed in release 2.0. First-record flags beside each table give the
       next burst's first record and each burst's record count, so a burst
       is evaluated without reading the records of the one before it, and a
       burst's stream knows its last record from the hand-over. The walk
       only sums grants, from the last record down, and counts its own
       stream's reads below it; the length unit takes 20 cycles
       (specification, Lead times). First bursts of 26 to 255 allocations
       in a map closed 128 cycles ahead are sent, so are bursts at the ends
       of long bursts, 100 one-allocation bursts in pairs 96 cycles apart,
       and a burst handed over before an ``engine_en`` clear.
     - bench run ``maps`` of release 1.1 (G4); unit bench
       ``alloc_engine_lead_tb``
   * - R16
     - An ``engine_en`` clear at a hand-over stops every later hand-over
     - high
     - The engine accepts a hand-over one cycle after deciding it, and the
       accept did not look at ``engine_en``. A clear that reached the engine
       between the two let the burst be accepted while its walk and length
       were abandoned, and the next hand-over waits for that length, so
       nothing was handed over again until a core reset.
     - Closed in release 2.1. A burst accepted in a cycle counts as handed
       over in that cycle, so its walk and length run on through the clear
       (specification, Lead times). A sweep of the clear over nine edges
       around the hand-over of a burst whose length is pending, followed by
       a map that must be sent, fails at one edge on release 2.0's engine
       and passes now.
     - unit bench ``alloc_engine_lead_tb`` (177 cases); ``make unit-fault``
       (``accepted_burst_dropped``); run record r49
   * - E1
     - A request raised too early after both resets is closed by an old
       refusal
     - high
     - Both resets released together with a request high. The slave drops
       the request in its reset, the first transfer after ``hresetn``
       raised its request one or two edges later, and the core's refusal of
       the dropped request then closed it: ERROR, while the core still
       carried out the access. 48 of 560 power-up runs and 10 of 234
       mid-traffic runs failed.
     - No request rises in the first two cycles after the slave leaves
       reset (``reset_tail_q``). Both resets stated in the rule.
     - bench run ``resets`` (both resets around an access in flight); the
       review's sweeps, 2,240 and 23,040 runs clean
   * - E2
     - The 1.0 bench asserts the 1.0 rule
     - medium
     - The RTL patch alone fails the bench's first-access and phase checks,
       and nothing tests the bound or a held transfer.
     - The bench patch updates those expectations, listed in the ECO's
       README, and adds the cases of the new rule.
     - every bench run on the patched copy; fails on the 1.0 RTL
   * - E3
     - A raised request holds the bus for a whole core reset
     - medium
     - A write raised its request and the core was reset for 200 ns: ERROR
       came after 88 cycles, and a longer reset holds the bus longer.
     - A raised request gets ERROR once the core has been seen in reset at
       three edges in a row past data-phase cycle 8; the request stays high
       until the core refuses it.
     - bench run ``resets`` (long core reset with a request raised); the
       review's burst sweep, longest data phase 22 cycles
   * - E4
     - The bound's port figures were wrong
     - low
     - The table gave 7 to 14 ns as either outcome; without a late
       synchronizer stage every phase is served up to 13 ns. The
       ``Bridge and resets`` row said eight cycles of reset.
     - Table and row corrected, with the late-stage case stated.
     - bench run ``resets`` (core reset ending inside and beyond the bound)
   * - E5
     - The slave's reset tail ignored a late first stage
     - low
     - With the first synchronizer stage resolving late the slave is in
       reset for one more edge than the rule said.
     - Rule text; the RTL already held such a transfer.
     - bench run ``resets`` (``hresetn`` released at two phases)
   * - E6
     - ``hreadyout`` low while ``hresetn`` is low
     - low
     - A transfer sampled at the first reset edge was held for three cycles
       with ``hresetn`` low. At power-up ``hreadyout`` and ``hresp`` are
       unknown for two edges.
     - A transfer sampled at the first reset edge is dropped. The power-up
       case is stated: known from the third edge of the slave's reset.
     - bench run ``resets``; the project's four-state check
   * - E7
     - A raised request after a short core reset ends with ERROR
     - medium
     - A core reset too short for the ERROR decision still makes the core
       refuse the request; the rule promised OKAY.
     - Rule text: a raised request ends with the core's answer, ERROR after
       any core reset.
     - bench run ``resets`` (short core reset during a raised request)
   * - E8
     - Two statements covered a transfer at the first reset edge
     - low
     - The held-transfer rule included the first reset edge, which the next
       paragraph drops.
     - Rule text.
     - review
   * - E9
     - Request times held only when nothing else waits
     - low
     - The first request after ``hresetn`` comes a cycle later with a late
       stage, and a request at the end of cycle 8 may still wait for the
       earlier handshake.
     - Rule text.
     - review
   * - E10
     - An acknowledge that meets a core reset can go either way
     - low
     - A core reset at the acknowledging edge can split the acknowledge and
       the memory write (as in release 1.0).
     - Rule text states it; no RTL change.
     - review
   * - E11
     - An ``hresetn`` pulse that covers no ``hclk`` edge
     - low
     - A master that resets synchronously misses the pulse, and its transfer
       dropped at the first reset edge completes as OKAY without effect.
     - Rule text: ``hresetn`` must be low across a rising ``hclk`` edge.
     - review
   * - G1
     - The release tag was not in the repository
     - medium
     - The README and release notes named a tag ``v1.0`` that the repository
       lacks.
     - Each release is named by its commit in the README, the release notes
       and ``runs/``.
     - README, release notes
   * - G2
     - Two results rested on steps run by hand
     - medium
     - The equivalence proof of mutant survivor 110 (r12) and the comparison
       of the timing models with flat timing (r13) could not be repeated.
     - ``make mutant-proof`` and ``make model-compare``, each with a fault
       target, run on 1.0 and 1.1.
     - run record r14
   * - G3
     - Unproved compare points of the RTL comparison were not stated
     - medium
     - The sign-off's RTL comparison leaves 141 of 55,173 points to random
       simulation, ``u_assembler.bip[*]`` among them.
     - Cause found and stated with the known limits (run record r14).
     - run record r14
   * - G4
     - R15 had no bench run
     - low
     - The late-map limit had no case at its boundary.
     - A case at the boundary in the ``maps`` run. It showed the limit one
       allocation off (27 pass at 130 cycles, 28 are lost), and the limit
       was corrected.
     - bench run ``maps``
   * - G5
     - The bus plan's pair column mixed held and measured pairs
     - low
     - Only 28 to 53% of three segments' wire lay on the pair that the plan
       gave, and only the through bus is held to its pair.
     - The table separates the pair the router is held to from the pair that
       carries most wire.
     - ``make bus-plan``, ``doc/bus_plan.rst``
   * - H1
     - The timing models were optimistic at the port resets
     - medium
     - The models read 263 ps (``core_rst_n``) and 174 ps (``hresetn``) more
       setup slack at SS than flat timing, because the bound on these ports
       ignores clock latency and the model writer took the latency off.
     - The views step adds the latency back to these ports' setup tables, row
       by row; the comparison bounds every port, with a fault on a reset.
     - ``make model-compare`` (r20; release 1.2 in r24)
   * - H2
     - About 10,000 hold buffers, and +7.6 ps of hold at FF
     - medium
     - Release 1.1 had 10,513 hold repair cells, most at macro inputs and on
       scan hops.
     - Macro clock lead, scan chains cut along the tree, RVT delay cells as
       hold cells (specification, Release 1.2).
     - ``make cell-roles`` (r21, r22), sign-off goal on ``hold_slack_ns``
   * - H3
     - No threshold-voltage recovery
     - medium
     - Every cell LVT or SLVT with +86.4 ps of setup at SS.
     - Recovery stage by slack with a 35 ps setup floor (specification,
       Release 1.2).
     - ``make cell-roles`` (r23), sign-off goals on ``setup_slack_ns`` and
       ``power_mw``
   * - H4
     - Scan chain 0 was six flops longer than the others
     - low
     - 1,116 flops against 1,109 to 1,110.
     - The six flops are in the RTL from release 1.2 and are stitched with
       the rest; the re-cut keeps the stitched lengths (1,110 and 1,111).
     - ``make scan-shift``, ``check-floorplan``
   * - J1
     - The macro clock lead falls short of 60 ps on 9 of the 14 macros
     - medium
     - Lead at FF 25 to 48 ps on the prefetch lanes 0, 1, 3, 4 and 5, the
       tables, the encoder store and the pattern store; 617 hold cells stay at
       macro inputs, 500 of them on lanes 0, 1, 4 and 5. Every climb stopped two
       levels under the root, and the branch to each macro buffer adds 23 to
       46 ps where the script allows 10.
     - Release 1.3: each macro has a buffered branch of its own from an early
       trunk on the root net, and its lead is timed at its clock pin against
       its launching registers and held to a range derived for it at FF and
       SS (specification, Release 1.3, Macro clock branches). From r30 two
       memories of one kind share the long part of a branch for power, each
       with its own last buffer, delay buffers and lead.
     - ``make clock-lead`` (r26, r29, r30)
   * - J2
     - The macro buffers load two upper nets of a balanced tree
     - medium
     - The 3,079 registers under ``clknet_leaf_2_core_clk`` arrive 17 ps (FF)
       and 25 ps (SS) after the rest; register arrival spread 42.4 ps at FF
       against 22.8 ps in release 1.1; the farthest port register is +25.9 ps
       from the mean at SS (limit 30 ps, release 1.1 +14.5 ps).
     - Release 1.3: no early branch hangs on the balanced tree, and the
       port-register mover works in rounds that follow the leaf means (J10).
       The farthest port register is bound at 20 ps by a sign-off goal and
       the arrival spread at FF at 30 ps by ``make clock-lead``. In r29 the
       spread at FF is 26.1 ps, but the farthest port register is 25.7 ps
       from the mean at SS, over the goal: ``u_output.phy_data[4]`` is on a
       leaf with three sinks, which the mover's estimate before routing did
       not catch (26.1 ps in r30). From r31 the ECO stage moves port
       registers again on the extracted routed wires; the register moved to
       a leaf 58 um away, and ``port_skew_ns`` is 12.5 ps with a spread at FF
       of 26.8 ps.
     - sign-off goal on ``port_skew_ns``, ``make clock-lead`` (r26, r29,
       r31)
   * - J3
     - Hold cells at macro inputs outlive the threshold-voltage stage
     - medium
     - Hold is repaired before the stage makes the launching registers and data
       paths slower; 360 of the 661 hold cells on the worst hold paths into
       macros would leave over 5 ps without their own delay.
     - Release 1.3: a removal stage after the threshold-voltage stage takes
       out every hold cell whose endpoints keep 5 ps and a 6 ps guard in
       both modes, and routes the joined nets again.
     - ``make cell-roles`` (r27, r29)
   * - J4
     - The lockup latch feeds a core_clk flop 198 um away
     - medium
     - The walk gives chain 0 a first core_clk flop far from the latch; the
       functional path from the latch's hclk edge keeps +39.9 ps at SS.
     - Release 1.3: chain 0's core part starts at the flop nearest the latch.
       The hop is bound at 20 um.
     - ``make clock-lead`` (r26, r29)
   * - J5
     - Scan wire grew by about 60%
     - low
     - 42.9 mm to 68.1 mm of flop-to-flop distance, while cells on hops fell
       from 2,320 to 244.
     - Release 1.3: the walk takes the branch whose nearest chain flop is
       closest, which keeps the hops under one leaf.
     - ``scan order`` lines of the clock-tree stage's log (r26)
   * - J6
     - In shift mode OpenSTA leaves the hops behind clock gates untimed
     - low
     - With ``scan_en`` = 1 the gates' rising clock arc is disabled by the
       constant, so 13,419 of 17,748 hops report no path in shift.
     - Release 1.3: the shift constraints hold the scan flops' SE pins at 1
       rather than ``scan_en``, so every hop is timed, and both shift clocks
       are related, so the two crossing hops are timed for setup and hold.
     - ``make hold-report`` and its fault target, sign-off ``slack`` (r27)
   * - J7
     - The macro climb can stop at the root or a clock gate without a message
     - low
     - Not reached in this layout; later steps change the tree without timing
       the lead again.
     - Release 1.3: no branch climbs the tree any more. The stage stops with
       a message on a macro behind a clock gate, without a launching
       register or under its lower end, and the leads are reported after
       every later stage.
     - ``macro lead`` lines of the stage logs (r26)
   * - J8
     - Synchronizers and the lockup latch became RVT
     - low
     - Six synchronizer flops, four reset-synchronizer flops and the lockup
       latch went to RVT, which resolves metastability more slowly.
     - The threshold-voltage stage keeps these 13 cells at their synthesis
       flavor.
     - ``flow/vt_recover.tcl`` log (kept: synchronizer 13)
   * - J9
     - The east station's early branch moved up the tree
     - low
     - Its four-level climb lands one level under the root; the station is
       126 to 131 ps ahead of the mean at SS (specification: about 120 ps),
       and its buffers' inputs see 127 to 136 ps of slew at TT.
     - Release 1.3: the station has a branch of its own on the root net; the
       specification gives the new figures.
     - review measurements
   * - J10
     - The port-register mover overshoots
     - low
     - A leaf's mean is not updated as registers move onto it; the farthest
       port register went from +24.4 to +29.3 ps at that step (+25.9 ps in
       the final layout).
     - Release 1.3: registers move in rounds of at most four onto a leaf, and
       the tree is timed again after each round.
     - ``4_cts.log`` (r26)
   * - J11
     - Smaller points in the scripts
     - low
     - The station climb's missing-driver message, the re-cut keeping only
       chain 0's head, the name-based synchronizer check, and 112 SLVT
       inverters in the ``scan_en`` tree.
     - Release 1.3: the station climb is gone with its message, every chain
       keeps its own head, synchronizers are found by structure, and the
       ``scan_en`` tree is recovered by the threshold-voltage stage now that
       shift timing sees it (no SLVT cell left there).
     - ``flow/cts.tcl``, ``5_4_vt.log`` (r26, r27)
   * - K1
     - The spare reach left out the spare gate's own delay
     - high
     - The plan gave 50 ps for a 50 um leg; NAND2x1 in RVT at SS alone takes
       83 to 132 ps into 10.5 fF, so a one-gate fix at 50 um costs about
       190 ps, not 110.
     - The fix cost is timed on the Liberty tables with the driver, the spare
       gate, both legs and the capture setup. The reach stays 50 um with the
       share of D pins that such a fix fits stated (67% at 50 um, 96% at
       12.5 um; median distance 9 um).
     - specification, Spare cells (r28)
   * - K2
     - The slack share counted scan inputs
     - medium
     - "88% of register data pins have 155 ps" included the SI pins; the D
       pins alone give 78.2%.
     - Shares are counted on D pins only.
     - specification, Spare cells (r28)
   * - K3
     - Clocking every spare flop before the tree broke the power target
     - high
     - 96 spare sinks took 78 more tree buffers; ``power_mw`` 89.57 mW
       against 89.24 mW (r25).
     - The spare flops leave ``core_clk`` before the tree is built and join
       the leaf of their nearest register after it, so no tree buffer serves
       them. A tied clock was tried on a small case: the timer reports an
       unclocked register, which sign-off's constrained check fails.
     - r28 (``power_mw`` 89.20 mW on that layout)
   * - K4
     - The spares' leakage share was understated
     - high
     - The spare tree's LVT buffers leaked about five times the spares' own
       0.09 uW, and the layout with spares read 35.20 uW against 33.47 uW.
     - Removed with K3; the leakage bound counts the spares (``make
       cell-roles``).
     - ``make cell-roles`` (r28, r29)
   * - K5
     - Some registers saw only one module within the reach
     - medium
     - 13 registers had one complete module within 50 um, among them the
       south end of the channel between queues 6 and 7.
     - A register with fewer than two modules within 40 um gets one at the
       nearest free place, channel ends and edge rows included (113 modules).
     - ``make cell-roles`` (r28)
   * - K6
     - The lead target was not defined against the launching registers
     - medium
     - Timed against its launching registers, the encoder store's lead at FF
       in release 1.2 was 1.2 ps where 25 to 48 ps had been read.
     - Each macro's range is derived at FF and SS from its own launching
       registers, and the lead is timed the same way.
     - ``make clock-lead`` (r26, r29)
   * - K7
     - The walk order alone could not bring the lockup latch within 20 um
     - medium
     - The latch stays where placement put it, near the south-west corner.
     - Chain 0's core part starts at the chain flop nearest the latch.
     - ``make clock-lead`` (r29)
   * - K8
     - Shift timing had no mechanism for the gated hops
     - low
     - With the case on ``scan_en`` a hop into a gated flop reports no path.
     - The case moves to the scan flops' SE pins (J6).
     - ``make hold-report`` (r27)
   * - K9
     - Smaller errors in the spare module
     - low
     - ``inv1`` had two jobs; M6 and M7 over the band were taken as free; a
       wrong claim on the inverter pair's reach.
     - The register bit's reset is a NAND2, so ``inv1`` serves only the
       select; the free M6 and M7 tracks over the band are measured
       (52% and 74%); the claim is removed.
     - specification, Spare cells (r28)
   * - L1
     - The correction pause is defined on ``phy_burst_en``, which a silenced
       burst does not show
     - medium
     - A strobe two cycles early leaves P = +2 while a burst is on the line,
       and ``CTRL[2]`` is set at edge w in its data words, with the last word
       at a later edge e. By the specification (Correction pause) and the
       interface row on a strobe and a busy burst, ``phy_burst_en`` falls at
       w + 1, so the step to edge w + 2 may carry a correction. By the
       Transmitter disable rule (the pause follows a silenced burst as if it
       were sent) and by the RTL, where ``line_busy`` follows the sequencer,
       the first step that may carry one is to edge e + 2. A burst that is
       silent whole never raises ``phy_burst_en``, so the pause has no edge f
       at all.
     - No RTL change. The Correction pause takes f from the burst's last
       word (the edge after the one at which its last word is taken, sent or
       silenced), which is where ``phy_burst_en`` falls while ``CTRL[2]`` is
       0, and the interface row refers to it.
     - test to add: bench run ``frames``, strobe two cycles early while a
       burst is cut by a set in its data words, first correction two edges
       after its last word
   * - L2
     - The latency of a set is cited to a section that does not exist
     - low
     - The Set row derives the silence from edge w + 1 from the
       specification, Release 1.4, which has no such section. The figure is
       right: ``CTRL[2]`` is a register that takes its value at w, and only
       gates lie between it and the PHY registers, so their first zero is at
       w + 1. Worked at every point of a burst, the first word at f = w
       included (that word is sent).
     - The specification gets a Release 1.4 section with this path (the
       ``CTRL[2]`` register, the silence gates and the hold register of the
       output stage, then the PHY registers), or the reference is dropped.
     - bench run ``features``, set at the first word (that word sent, silent
       from the next edge), and sets in the preamble, at the first empty
       slot, in the data and at the last word
   * - L3
     - "Silenced whole from" contradicts a cut burst
     - low
     - A set at w in the data words of a burst leaves the words up to edge w
       on the line, yet the row on a burst that the bit meets says that the
       burst "is silenced whole from the first edge" at which the bit has
       been 1 since the edge before. Read as whole, the burst shows no word,
       which is a second outcome.
     - The row says "silenced from the first edge ... up to its last word",
       and keeps "silent whole" for a burst whose first word comes with the
       bit already 1.
     - bench run ``features``, set in the data
   * - L4
     - Other rules still say that a handed-over burst is sent and that
       ``phy_burst_en`` covers every burst
     - low
     - One write clears ``engine_en`` and sets ``tx_disable`` between a
       hand-over and its fire. The interface row on ``engine_en`` cleared
       says that this burst "still fires and is sent whole", the Transmitter
       disable rule says it is silent whole. The Burst start section keeps
       ``phy_burst_en`` high through the last word of every burst, and
       ``BURSTS_SENT`` is described as bursts sent, though it also counts
       silenced ones.
     - The three texts name the exception: the burst is sent or silenced by
       the Transmitter disable rule, ``phy_burst_en`` covers the burst while
       ``CTRL[2]`` is 0, and ``BURSTS_SENT`` counts the bursts that the output
       stage finished, silenced ones included.
     - bench run ``features``, one write that clears ``engine_en`` and sets
       ``tx_disable`` between a hand-over and its fire
   * - L5
     - A driver written for release 1.3 can silence the line
     - low
     - Release 1.3 ignores writes to reserved bits, so a driver may enable
       the engine with ``CTRL`` = 0x7 or all ones. In release 1.4 every burst
       is then silent, while the engine, the queues and ``BURSTS_SENT`` run as
       normal, so nothing in the block shows the loss.
     - The release notes and integration notes of release 1.4 state that
       firmware writes ``CTRL[2]`` as 0 unless it means to silence the line,
       and the register section asks for reserved bits to be written as 0.
     - no bench case, since this is a rule for firmware; the release notes
       carry it
   * - L6
     - The [frozen] table of release 1.4 fails on M1, which the change keeps
       as a mask
     - high
     - Sign-off run eco2-full fails its frozen check on ``layer/M1`` with 49
       changes, each a new V1 via on a cell pin (``_017475_`` at 132.597
       133.533, ``_000199_`` at 104.949 122.697 and 47 more). The GDS
       comparison of the two releases finds the M1 mask the same (0 polygons
       of difference), and the router left no wire on M1, so the layers claim
       holds and the table contradicts the specification (Release 1.4,
       Layers). The run read the configuration without an except list. The
       except list added since has not yet been run, so whether it clears
       the layer items is not shown.
     - Closed. The except list names the 49 nets, each with its reason in
       the configuration, and the frozen check passes with it (``layer/M1``:
       frozen.except allows 49 changes); M1 stays in the table's layers and
       ``make eco2-masks`` holds the mask.
     - sign-off frozen check (run r33, partial run); ``make eco2-masks``
   * - L7
     - A side load on ``start`` takes 30 ps from the worst path of release
       1.4
     - medium
     - The silence register's NOR2 (``spare_081_nor2_1``) reads ``start``
       over a 12.2 um leg. The net's wire goes from 0.14 to 1.53 fF and its
       slew at SS from 42 to 93 ps behind the INVxp67 that drives it, so
       ``u_output.preamble_left[7]`` falls from 60.0 to 29.6 ps in a timer
       session of this review on both releases' final DEF and SPEF (func
       mode, SS). The layout tool's final timing of the ECO stage has it at
       24.1 ps, under the 25 ps goal, where release 1.3 had 33.9 ps at worst.
       Sign-off times it at 43.5 ps. The mapper does not weigh a side load
       against the path that already runs through the net.
     - Accepted. Sign-off times the path at 43.5 ps, over the goal of 25 ps,
       and the block's worst setup stays release 1.3's 40.8 ps. The mapper
       already weighs the D logic's nets of release 1.3 twenty times, which
       brought the leg from 20.9 to 12.2 um (run r33); it still does not time
       a side load against the path through the net, and that stays listed.
     - sign-off slack check (run r33, 43.5 ps at SS); the ECO stage's
       final timing
   * - L8
     - Three of the six silence gates stand in series on the PHY data paths
     - medium
     - The specification (Release 1.4, Onto the spares) says that the gates
       stay off the late path. That holds for the two gates taken into the
       register-driven input of ``current_set``. The gates on ``_022696_``,
       ``_022722_`` and ``_022738_`` sit between the phase decode and the
       PHY registers. In the same timer session ``phy_data[34]`` falls from
       101.0 to 52.8 ps and ``phy_data[41]`` from 117.3 to 62.4 ps. The gate
       on ``_022738_`` stands at its loads with legs of 86.6 um from the
       driver and 77.2 um from the silence inverter, beyond the 50 um reach.
       The ECO stage's final timing has ``phy_data[34]`` at 24.8 ps and
       sign-off at 41.2 ps.
     - Accepted. The paths keep 41.2 ps at sign-off, over the goal. The
       specification now names the gates in series with their cost, and the
       run record lists every leg over the reach.
     - sign-off slack check (run r33, 41.2 ps at SS); run record r33
   * - L9
     - The count of nets routed again is off by one and its goal is given
       twice
     - low
     - The specification derives 50 nets and a goal of 50. Sign-off measures
       51 (``nets_rerouted``), since the router also rerouted ``_000199_``,
       whose pins stayed, and the goal added to the sign-off configuration
       since is 55. Its new except list names 14 nets of release 1.3 where
       the mapping changes the pins of 16, without the scan hop nets
       ``_000662_`` and ``_005553_``.
     - Closed. The specification derives 55 (50 and a tenth for the
       router's neighbours) and names the extra net; the goal is that
       figure. The two scan hop nets keep their M1 vias (the hop's new pin is
       the spare flop's SI on the same net), so the frozen check has nothing
       to allow on them and the except list names only nets that change.
     - sign-off frozen check (run r33, ``nets_rerouted`` 51)
   * - N1
     - Workload power met its goal by 4 uW
     - medium
     - Release 1.3 read 89.236 mW against 89.24 mW, and the change adds
       switching and wire.
     - The specification (Release 1.4, Power) derives the change's own power
       (a few uW with the bit at 0) and the goal of 89.26 mW holds it;
       sign-off reads 89.237 mW.
     - sign-off goal on ``power_mw`` (run r33)
   * - N2
     - The spare plan let the change touch M1
     - medium
     - ASAP7's pins are on M1 and a router may add M1 shapes for pin access.
     - Release 1.3's 237,030 M1 routing shapes are all V1 landing pads; the
       change routes on M2 to M7 and its V1 pads lie inside the pins, so the
       M1 mask is unchanged (changed-mask list) and the frozen table keeps
       M1 with the moved vias' nets listed.
     - ``make eco2-masks``; sign-off frozen check (run r33)
   * - N3
     - A used spare flop was not under the shift constraints
     - medium
     - Release 1.3's shift SDC holds SE at 1 on every scan flop but the
       spares.
     - The constraints patch of release 1.4 holds SE at 1 on the two used
       spare flops, and sign-off's shift-mode reports time both new hops of
       each (run record r33).
     - ``eco/eco2/constraints.patch``; sign-off slack check in shift mode
   * - N4
     - A spare flop was the earliest core_clk register at FF
     - low
     - ``spare_043_flop`` arrived at 163.7 ps with a spread of 26.8 ps.
     - The used flops are on ungated core_clk leaves and keep them; their
       hold with the new drivers and the setup and hold of every new path
       are listed in the run records (worst hold of a new hop at sign-off
       17.1 ps, shift mode at FF).
     - run records r33 and r34; sign-off slack check
   * - N5
     - The README was no longer short
     - low
     - It carried two layout pictures and full tables for releases 1.3 and
       1.2.
     - The README keeps one small picture and release 1.4's targets; the
       earlier tables moved to the release notes.
     - ``README.md``, ``doc/release_notes.rst``
   * - P1
     - ``make signoff`` of release 1.4 was not run as one target
     - medium
     - Its parts ran on two commits (0180a96 and 7fa8825), in a clean
       checkout whose build folder was copied from the working tree (run
       r34). No single run shows that the release commit rebuilds from a
       clean checkout and signs off with every project check.
     - For release 2.0, ``make signoff`` is run once as one target from a
       clean checkout with an empty build folder, on the commit that holds
       the record, after a ``--record`` run and with a ``--release`` run on
       the same commit. The release is that commit.
     - run at dd5184a: the layout rebuilt bit for bit, SIGNOFF PASS with
       30 passed and every project check passing; the release run on the
       same build SIGNOFF PASS (run record r47). Release 2.1: run at
       05d4faf, the layout of r49 rebuilt bit for bit, SIGNOFF PASS with 30
       passed and every project check passing (run record r49)
   * - P2
     - The README gave only the job targets of release 1.4
     - medium
     - The requirements' targets (outline and utilization, routing layers,
       IR drop per rail, Vt mix, line rate, burst start, through bus, bus
       plan, timing at SS and FF) stood only in the release notes, with
       figures of earlier releases. A reader of the README could not see
       the current release against the requirements.
     - The README gives one table of the requirements' targets with release
       2.0's figures and release 1.4's beside them, naming the run of each
       figure, and then the job targets of release 2.0.
     - ``README.md`` (Targets), figures of r35, r36 to r42 and r34
   * - P3
     - Release 1.3's spare reach was measured from registers only
     - low
     - Every register was within 39.3 um of a complete module, yet release
       1.4's mapping needed legs of 72 to 87 um beside the output stage,
       where the gates go in front of the PHY registers and no free spare
       was nearer (run r33, review row L8).
     - The spare plan of release 2.0 takes the release 1.4 change as its
       test case. Reach is also measured from the PHY registers' inputs and
       the register file's outputs, and the lattice is denser there
       (specification, Release 2.0, Spare lattice).
     - ``make cell-roles`` on the release 2.0 layout
       (registers 36.6 um, PHY inputs 20.5 um, register file 12.1 um, r39)
   * - P4
     - The project's equivalence proof of release 1.4's netlist did not
       conclude
     - low
     - The proof of the ECO's netlist against the patched RTL ended
       INCONCLUSIVE at its 1,800 s budget twice (run r33), and the target
       was dropped. Release 1.4 rests on the sign-off's ``equiv`` and
       ``rtl`` checks alone.
     - For release 2.0 the project's proof of the final routed netlist
       against the RTL (``make equivalence-final``) must conclude, as it
       did for releases 1.0 to 1.3.
     - ``make equivalence-final`` (equivalent in 33 s at 4 threads, run
       r35)
   * - P5
     - A spare flop on a gated clock leaf could not be used
     - low
     - Release 1.3 clocked each spare flop from the leaf of its nearest
       register. For release 1.4 the spare flop beside the register file
       sat on a leaf behind the bridge's command gate, so its clock stopped
       with the gate and it was rejected (run r33).
     - Every spare flop's clock joins an ungated ``core_clk`` leaf
       (specification, Release 2.0, Spare lattice), and the project's spare
       check fails on a spare flop on a gated leaf. The check is seen to
       fail once on a damaged copy of the layout.
     - ``make cell-roles`` and its fault on a spare flop moved to a gated
       leaf (``make cell-roles-gated-fault`` caught)
   * - Q1
     - The plan breaks the requirements' 53% starting utilization and its
       targets do not say so
     - high
     - (9,224 + 13,857) / 35,869.1 = 64.3% against 53%. At 53% the core
       would need 43,549 um2, over the 37,760 um2 ceiling, so both cannot
       hold.
     - The targets of release 2.0 name the replaced target: the derivative's
       outline sets the utilization, at 64.3% on 496 rows, and the
       floorplan check holds the placed design between 60% and 78%.
     - Specification (Release 2.0, Targets); ``make check-floorplan``: placed
       70.5% (r36)
   * - Q2
     - The east region's density is taken on its gross area, and the
       encoder's share has no source
     - medium
     - The base-matrix store and the halos leave 7,887 um2 of rows, so the
       plan's 5,880 um2 of cells is 74.6% of them, the placement target with
       no margin. The registers placed there alone are 6,130 scan flops,
       2,234 um2.
     - Judge the east region at global placement and global route, and
       widen it or move the base-matrix store if it overflows.
     - Global placement at a density of 0.74 and global and detailed routing
       with no overflow and no violation in r35 and r36; setup at SS
       +41.2 ps at sign-off (r35)
   * - Q3
     - Under the north-edge macros the strip is open below M5 only in a
       7.92 um gap, and the plan counts the north strip as open end to end
     - medium
     - 165 M4 and 780 M6 tracks, 834 after the M6 via pads, cross the report
       store's column and the table block. Channels 3 and 4 send 1,100 wires
       if the read heads stand west of the assembler; the corridor holds
       about twice the buffer-to-encoder bus, not ten times.
     - The plan sends the payload of channels 3 and 4 west on M6 over the band
       and up the gap and channels 1 and 2, and the buffer-to-encoder bus
       over the tables on M6. Counts corrected in the specification (Tracks
       over the macros).
     - Global route without overflow (r35, r36); bus plan of r36: read heads
       to their registers 38% on M5/M6, setup +67.5 ps at SS
   * - Q4
     - The band's M6 and M7 margins leave out the via pads of the grid
     - low
     - The pads block about 14% of M6 and 8% of M7, and in release 1.2 only
       52% of M6 over a macro stayed free: about 685 tracks, not 1,168. The
       144 through-bus wires still fit 4.7 times over.
     - Margins corrected in the specification.
     - Bus plan of r36: through bus 97% to 100% on M5/M6 on every segment
   * - Q5
     - Shorter through-bus hops take hold slack away, and the plan reasoned
       the other way
     - medium
     - At FF the middle-to-west hop loses 2.6 ps and the east-to-middle hop
       3.3 ps. With the middle station 40 ps ahead and 5% clock derate, the
       review's model reads -4.9 ps on the middle-to-west hop against the
       5 ps target.
     - The clock-tree stage sets the middle station's lead to 25 ps at FF
       (the east station's stays 60 ps), so that both of its hops keep their
       hold; the specification (Release 2.0, Through-bus stations) says so.
     - Bus plan of r49 on the routed, extracted layout: hold at FF +33.1 ps
       east to middle and +24.0 ps middle to west, with 311 and 187
       repeaters and inverters on 144 bits; 762 hold cells after removal in
       r49
   * - Q6
     - The drop estimate scales with die power density, while the cells'
       current density rises 1.30 times
     - low
     - Release 1.0's 1.62% and 1.64% become about 2.11% and 2.14%, 0.36%
       under the limit rather than 0.6%.
     - Estimate corrected; a denser M5 pitch in the east region is the
       fallback above 2.3%.
     - Sign-off static drop in r35: 1.74% (VDD) and 1.56% (VSS)
   * - Q7
     - The base-matrix store's branch keeps its two repeaters, and its lead
       is not derived again
     - low
     - With a repeater every 75 um, a 175 um branch has repeaters at 75 and
       150 um like a 200 um one. The store kept only 0.5 ps over the lower
       end of its lead at FF in release 1.3.
     - Repeater statement corrected; the lead is read on the routed
       database.
     - ``make clock-lead`` at the final stage of r36: the store's lead 56.8 ps
       at FF, 106.7 ps at SS, inside its range


The change for F1 alters the path between the buffer and the assembler, so it
was reviewed against the specification before its RTL was written, by working
cases through a written description of the change. Cases worked: the F1 case
at both read phases, allocations of 1 and 2 words over eight queues, 3,000
random allocation streams over 2, 3 and 8 queues, a next allocation on the
same queue, a fragment's rest held while other queues are read, stored counts
at a full queue, queue-map changes, a core reset with reads in flight, idle
fill, and report and PLOAM words. Faults found:

- The pop and the head word crossed between the macro channels and the
  assembler in both directions within one cycle (medium). The head word's
  choice got a register of its own beside the entries. In the placement trial
  of run r07 on the frozen outline the paths of the read heads have at least
  +125.8 ps at SS.
- The area was underestimated, and the starting utilization on the frozen
  outline rises above 53% (low). The outline stays frozen, and the block runs
  at 54.9% starting utilization (run r07).
- Text of the specification still described the old read head (low). It was
  edited with the change.

The change for F2 alters the encoder's pipeline, and was reviewed the same way
before its RTL. Cases worked: K = 5 and K = 228 at X = 22, K = 1 to 3 at
X = 22, back-to-back bursts with a profile change, the staircase and the drain
with the next block staged, a weight-8 column, a core reset in mid-codeword,
and every K from 1 to 228 with every X from 0 to 22 at ``ROTATORS`` = 2 and 3
(worst margin +3.0 cycles at ``ROTATORS`` = 3, K = 1, X = 22). Faults found:

- Statements of the specification became false (medium): the held input, the
  turnaround figures, the list of slow profiles and the line FIFO's gaps. They
  were edited with the change.
- The new control flops had no stated reset values (low). Every pending flag
  is reset, and the unit bench resets the block with words waiting.
- The note's first-codeword figures contradicted its own table (low). The unit
  bench measures them.

Two areas were not reached by the review. Static IR drop has the macro powers
but no estimate of the cells' power yet, and the clock skew of the west-edge
port registers, which lie farthest from the clock root, depends on the tree.
The first routed run reports both.

Rows Q are the findings of the review of the release 2.0 floorplan plan. The
review was made on the requirements, the specification and the floorplan plan
alone, by a reviewer with no part in the plan, who saw no layout. It was not
made before the first layout, as the release asked: the first two trial
layouts (r35 and r36) ran while the plan was under review. Its findings
changed the plan's text and figures (Q1, Q3 to Q7) and named the checks that
cover them, but no layout setting. The cases that it worked without a fault:
the outline arithmetic and the pin counts and pitch on every edge; through-bus
setup at SS (at least 687 ps of slack on its model); the burst-start path,
whose four-cycle pipeline is unchanged; spares (79 to 92 modules, 0.8% to
0.9% of the cell area, the farthest point 38 um from one, on a lattice model);
and the area of the west column, the channels and the middle gap.
