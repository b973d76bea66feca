==================================================================
r47 and r48: first-record flags, the summing walk and power gating
==================================================================

Cause
=====

The engine of r43 found a burst's first record only when its walk reached it,
and after a hand-over that walk got only the table-port cycles that the
burst's own stream left free. Once the stream had caught up, the walk went at
the pace at which the assembler took allocations. Three faults followed.

- A burst behind a long burst was evaluated late. In a map closed 128 cycles
  ahead with bursts A and B of 80 one-word allocations back to back and a
  one-allocation burst Z at B's end, A was handed over with 54 of its records
  walked, and B with 44. Z was evaluated at S - N = 59 and dropped. The same
  held for 1 / 140 / 1 and behind 214 allocations of report words alone.
- The length unit took about 50 cycles, and the next burst was evaluated only
  once the walk had ended and the unit was free. Bursts in pairs 96 cycles
  apart need one length every 48 cycles, so one burst in about 18 was lost.
- A burst's record count was known only from its walk. An ``engine_en``
  clear stopped the walk, the burst's stream never learned its last record,
  and the line stayed in the burst.

Fix
===

Commit df07d27 changes the engine (specification, Lead times):

- The writer keeps bit 48 of every record in a 256-bit register beside each
  table, cleared when a map starts in the table. A two-stage search of these
  flags gives the next first record, and the difference the record count, by
  the time a burst's first record has been read. Records ahead of a table's
  first burst are counted one a cycle as before.
- A burst's stream knows its last record from the hand-over. The walk only
  sums grants for the length. It reads from the burst's last record down, in
  cycles that first-record reads and the stream leave free, and a stream read
  below the walk's lowest record counts in the same sum, so the sum is
  complete when the two meet. A handed-over burst keeps its walk and length
  through an ``engine_en`` clear.
- First-record reads go ahead of the stream, which keeps four allocations
  queued.

Commit 892476f gives the length unit radix-4 division by K with the parity
product formed on the way and radix-8 division by 7: 20 cycles from start to
done against 32 to 51. Its unit bench ``engine_length_tb`` compares 11,860
results with a reference written from the specification's formula.

The lead-time bench ``alloc_engine_lead_tb`` gained the cases of the three
faults, the former limit cases, and a one-allocation burst one cycle before
and at the computed end of bursts of 26, 64 and 128 allocations, whose
overlap test needs the stream's part of the sum. On the engine before the
change (7dca418) 19 of its 157 cases fail; on the new engine all pass, and
``make unit-limits`` is gone. ``make unit-fault`` damages the engine twice
more: a handed-over burst's walk dropped at the clear, and stream reads left
out of the sum. The bench fails on both. A first-record read that waits for
the stream was tried as a third damage and passed the bench, so it is not in
the list. The locked top-level bench passes.

Layout r47
==========

``make gds`` at 8 threads from commit df07d27. Synthesis reported 58,119
cells against 53,899, most of the growth in the 512 flags, their write decoding and
the search. The flow's last stage read setup +34.2 ps at SS and hold +11.4 ps
at FF, with 861 hold cells after removal (966 in r46).

The whole sign-off of r47 as a ``--record`` run (10 threads, beside the
project's checks at 4) ended SIGNOFF OPEN with 28 checks passed and
``goals`` open on ``power_mw`` alone (``runs/excerpts/r47-record.txt``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3296 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail power_mw: 89.451 (at most 89.24)
   SIGNOFF OPEN penichel_utc_compact (not signed off): 28 passed; open: goals

Setup read +35.2 ps at SS and hold +10.3 ps at FF, against +31.1 and +8.1 ps
in r46. Every project check passed (scan shift over 16 chains of 1,152 to
1,153 flops, four-state, SLVT 0.73%, through-bus flops, bus plan, cell roles,
clock leads with a spread of 22.5 ps, pin order), and the project's
equivalence proof of the final netlist concluded EQUIVALENT.

The workload power rose 0.16 mW over r46. By the power check's instances
(``scripts/power_groups.py``), registers went from 7.56 to 7.64 mW, the
balanced clock tree from 2.76 to 2.83 mW and logic from 1.99 to 2.03 mW.
The new registers were not the cause alone: several groups of registers in
the engine loaded in every cycle although their value matters only now and
then, among them the offset computation's stages, whose difference from the
counter changes every cycle.

The mutant draw left five survivors. Survivor 6 (bit 6 of 3K stuck at 0 in
the length unit) can't show while every profile of the top-level bench has a
K whose triple has that bit clear (K = 228 gives 684); ``engine_length_tb``
catches it (``make unit-fault``, ``triple_bit_lost``). Survivor 22 (bit 7 of
the second table's address stuck at 0) needs a map of more than 128 records
in that table, which the top-level bench does not write there;
``alloc_engine_lead_tb`` catches it (``table_address_bit_lost``). Survivor 106
(the first-record probe's age falling from 2 to 0 while the scanner waits)
delays a first-record read after a slot frees by up to two cycles. That read
is still within the 14 cycles that the lead times allow, and in every path
that we traced the evaluation happens earlier than a single-candidate engine
would make it, so no map that keeps the rules changes; a case at the exact
boundary that would show it was not built. This is reasoning, not a proof.
Survivor 13 is the one of r43, and survivor 110 the encoder's row-2 clock
gate of earlier draws.

Power gating, r48
=================

Commit 4664a94 puts clock gates on the engine's registers that loaded in
every cycle although only some cycles' values are used:

- the offset computation's stages, loaded only in the busy cycles of the
  computation (the values that the final stage reads are the same, since
  each stage was loaded in every busy cycle before as well),
- the evaluation registers, loaded only while a first record is awaited,
- the first-record search, loaded only in the two cycles in which it settles
  after its probe moves,
- the walk's burst fields (at its start) and its sum and lowest record (when
  they change),
- the length unit's datapath, clocked only while it computes.

The unit benches and the top-level bench pass, the sign-off's ``equiv`` and
``rtl`` checks pass on the new netlists, and the project's equivalence proof
of r48's final netlist concluded EQUIVALENT. ``make gds`` from commit
124bdd8 at 8 threads (r48) gave 58,425 synthesized cells; the flow's last
stage read setup +34.3 ps and hold +12.6 ps, with 647 hold cells.

The whole sign-off of r48 as a ``--record`` run (``runs/excerpts/r48-record.txt``)
passed every check and met every goal:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2764 s
   PASS  mutants      2 of 2 items passed, 3017 s
   FAIL  goals        11 of 12 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row penichel_utc_compact:goals:power_mw: remove the row
   figures: ... power_mw=88.863 ... setup_slack_ns=0.033857 hold_slack_ns=0.012396 ...

The only failure is the pending row of the power goal, which now has nothing
under it, so the row was removed. By the power check's instances, registers
fell from 7.64 to 7.17 mW and the balanced clock tree from 2.83 to 2.68 mW.

The mutant draw moved little. Survivors 6, 13, 22, 106 and 110 are r47's, and
survivor 93 is new: the take's distance test stuck true in the logic of the
probe's age, so a stale table that is not taken also resets the age. The age
matters only while a table is scanned and every take resets it, so we argue
that no output changes; the check did not prove it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
     - r47
     - r48
   * - Synthesized cells (sign-off's count)
     - 53,885
     - 58,517
     - 58,425
   * - Setup at SS, hold at FF (sign-off)
     - +31.1 ps, +8.1 ps
     - +35.2 ps, +10.3 ps
     - +33.9 ps, +12.4 ps
   * - Workload power (goal 89.24 mW)
     - 89.291 mW
     - 89.451 mW
     - 88.863 mW
   * - Hold cells
     - 966
     - 861
     - 647
   * - Leakage at TT; SLVT
     - 27.64 uW; 1.66%
     - 23.37 uW; 0.73%
     - 25.89 uW; 1.15%
   * - Spare modules
     - 54
     - 46
     - 49
   * - Register arrival spread at FF
     - 18.4 ps
     - 22.5 ps
     - 18.3 ps
   * - Scan chains
     - 1,114 to 1,115
     - 1,152 to 1,153
     - 1,152 to 1,153
   * - Models against flat timing
     - at most 0.20 ps optimistic
     - not run
     - at most 0.22 ps optimistic

Not run on r47 or r48: ``make mutant-proof`` (the encoder's row-2 clock gate
survivor), which did not conclude in 3,600 s on r46's RTL either. The
hold-cell count fell with the new placement; the port class, 630 cells in
r46, is 368 in r48, and we did not trace why.

Clean sign-off
==============

``make signoff`` ran once as one target from a clean checkout of dd5184a,
the commit that holds r48's record, with an empty build folder
(``runs/excerpts/r48-clean-signoff.txt``). The final DEF, GDS and netlist
equal r48's bit for bit. It ended in 81 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3993 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS penichel_utc_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check passed beside it. CI (``.ci/run``) passed on a clean
checkout of the same commit in 20 min 38 s at 8 threads, run beside the
sign-off. ``make mutant-proof`` ran beside both on one thread and ended at
its 3,600 s time-out again, so the encoder's row-2 survivor stays unproved.

``make release`` then ran on the same build (``runs/excerpts/r48-release.txt``)
and ended SIGNOFF PASS with 30 checks passed, its figures equal to the
record's, and every project check passing, in 68 minutes.
