=====================================================================
r43 to r46: the engine's lead times, laid out, signed off, and power
=====================================================================

Cause
=====

A later burst of a late map was lost at its hand-over. The scanner read one
record every four cycles (request, then three cycles for the read data), and
a burst could be handed over only once the record after its last one had
been read. Before the next burst's first record it also waited about 50
cycles for the length of the burst before. In a map closed 132 cycles before
a one-allocation first burst at N = 433, a second burst of 80 allocations at
the first one's end (N = 463) opened its slot at N = 198 and would have been
counted near N = 518. It was not ready 16 cycles before its start and was
dropped late, although it had passed the late check at its evaluation. The
same reading gave the first burst of a map its limit of 4n + 22 cycles (review
row R15).

An ``EQD`` write whose pulse ended at the edge at which the lock loads N was
lost. The lock loaded N from the target of the old value, and the write's
difference was taken only while the counter was locked.

Fix
===

Commit 4e99e03 changes the allocation engine (specification, Lead times):

- A burst is handed over whether or not its records are all counted. Until
  they are, its stream reads only records that the walk has passed, so none
  of them is its last.
- After the evaluation of its first record the walk requests one record a
  cycle in the cycles that the stream leaves free. Reads that the walk no
  longer wants (past the next first record) are dropped by an epoch bit.
- Once the stream has caught up with the walk, the walk hands each record to
  the stream as soon as the next record shows that it is not the last, so
  every record is read once.
- The length computation holds its own inputs and runs beside the walk of the
  next burst; its result goes to the slot that started it.
- An ``EQD`` write in the lock cycle is taken as a correction, like one while
  locked.

The unit bench ``alloc_engine_lead_tb`` holds the cases: a later burst after a
one-allocation first burst with 21 to 256 records in a late map, in a map
closed 3,000 cycles ahead and in two maps, each with and without a third
burst at the second one's end; first bursts of 26 to 255 allocations in a map
closed 128 cycles ahead; the follower of such a first burst; and the ``EQD``
write one edge before, at and after the lock. Each runs with ``alloc_ready``
always high and high on 7 of every 9 cycles. On the engine before the change
45 of 105 cases failed, among them every item of the change request
(burst 2 of 81 to 256 records dropped at N = 521 to 1221, the first burst of
28 or more allocations dropped, the ``EQD`` case firing 200 cycles early). On
the new engine 118 cases pass. Five cases fail and are left out of ``make
unit`` (``make unit-limits``): the follower of a first burst of 128, 160,
180, 200 and 255 one-word allocations with the consumer at 7 of 9 cycles from
the hand-over on. There the walk keeps pace with the consumer after the
stream has caught up, and a one-word allocation lasts 9/7 cycles on the line,
so the walk ends only a few cycles before the follower's evaluation is due
(128 + 1 allocations: walk done at N = 563, follower evaluated at N = 570
with 56 cycles to its start, dropped). With ``alloc_ready`` always high they
pass. The specification lists the case as a limit.

``make unit-fault`` gained two damaged copies: a hand-over that waits for the
record count and an ``EQD`` write in the lock cycle left out. The bench fails
on both. The locked top-level bench passes on the new RTL.

Layout
======

``make gds`` at 8 threads from commit 8090fb8. The change adds about 500
cells (53,938 synthesized against 53,438; 53,924 at sign-off), most of them
the length inputs, the record held for the stream and the walk's counters.
The spare lattice took 50 modules (0.54% of the standard-cell area). The
flow's final stage read setup +34.4 ps at SS and hold +9.9 ps at FF, with 603
hold cells after removal.

Sign-off
========

The whole sign-off (``signoff run``, 10 threads, in a copy of the build,
``runs/excerpts/r43-signoff.txt``) passed 27 checks and failed three:
``rebuilt`` and ``record``, since the views and the record of release 2.0 do
not exist yet, and ``goals`` on ``power_mw``.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 2696 s
           note: survivor 13 (all): rtl/engine_countdown.sv:34: 'step == 3'(k)' stuck at 0 as the condition of 'next = candidate[k];', in the logic of u_engine.u_wait_distance.next
   FAIL  goals        10 of 11 items passed, 0 s
           fail power_mw: 89.377 (at most 89.24)

The crossing waiver from the core reset synchronizer now names its one
destination, the core-ready synchronizer (commit 8090fb8), and the check
found no other crossing from it.

Survivor 13 is new in this draw. It stops the distance to the last
handed-over burst from stepping by 2 while the counter corrects upwards. While
a burst waits, corrections pause, so its fire is not affected. After the
fire the distance would lag by two for each such cycle until the next
hand-over, and the overlap test of the next burst would read its lead that
much short. Those corrections run only while the line is free and no burst
waits, and each advances N by 2, so the next burst's start lies at least
64 cycles plus twice their number past the end of the burst before. The lag
can't make it overlap, so no bench can catch this mutant. This is reasoning;
the mutant check did not prove it equivalent. Survivor 108 in the clock gate
of the encoder's row 2 is the one of earlier draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r34)
     - r42
     - r43
   * - Synthesized cells (sign-off)
     - 53,443
     - 53,424
     - 53,924
   * - Setup at SS, sign-off
     - +40.8 ps
     - +38.4 ps
     - +38.8 ps
   * - Hold at FF, sign-off
     - +11.2 ps
     - +10.1 ps
     - +9.9 ps
   * - Workload power (goal 89.24 mW)
     - 89.237 mW
     - 89.429 mW
     - 89.377 mW
   * - Static drop, VDD and VSS
     - within 2.5%
     - 
     - 1.74%, 1.56%
   * - Spare modules
     - 104 free of 113
     - 56
     - 50

Bus plan
========

``scripts/bus_plan.tcl`` on the routed DEF with its extracted SPEF
(``runs/excerpts/r43-bus-plan.txt``). The clock-tree stage sets the middle
station's lead to 25 ps at FF (commit cf3d620), and the table in the bus plan
document is this run's.

.. code-block:: text

   Through bus            east to middle station                 144 flops -> 144 flops  M5/M6      100% M5/M6 100%          312     529.1      33.5
   Through bus            middle to west station                 144 flops -> 144 flops  M5/M6      100% M5/M6 100%          213     456.8      22.6
   Through bus            west station to tbus_out               144 flops -> 144 pins   M5/M6       90% M5/M6 90%           288     219.4      67.2
   PASS bus_plan: 10 segments, every station found and every slack met (routed, parasitics from penichel_utc.spef)

Not checked on r43: the project checks (scan shift, four-state, SLVT, cell
roles, clock lead, pin order), the views and the model comparison. They run
on r45, the release layout.

Power, r44 and r45
==================

r43's workload power splits as follows (``scripts/power_groups.py`` on the
sign-off's per-instance power; ``power_mw`` adds 29.0 mW that the
configuration gives the memories): memories 44.885 mW, registers 7.681,
balanced clock tree 2.760, repair buffers 1.954, logic 1.917, memory branches
0.407, port buffers 0.369, station branches 0.186. The spare flops on
ungated leaves stay the cause of the excess over release 1.4 (run record
r39). Two changes, each with its reason, went into the next layouts:

- The global-route stage's power recovery resized only cells on paths with
  more than 45 ps of setup slack, while the later stages end at their floor
  of 35 ps anyway (r43: +34.4 ps at the final stage, +38.8 ps at sign-off).
  r44 took the margin to 37 ps (commit 78bdcaf with that one line changed,
  not committed) and r45 to 35 ps (commit bae9b06).
- The engine's new registers (the record held for the stream, the length
  unit's inputs) loaded through enables on the free-running clock. r45 puts
  them behind clock gates of their own, as the slot and job fields are
  (commit 5266510).

``signoff run --only power`` at 8 threads on each layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``power_mw`` (goal 89.24)
     - Final stage setup, hold; hold cells
   * - r43 (8090fb8)
     - none
     - 89.377 (whole sign-off)
     - +34.4 ps, +9.9 ps; 603
   * - r44 (78bdcaf + margin)
     - recovery margin 37 ps
     - 89.294
     - +34.0 ps, +9.9 ps; 592
   * - r45 (bae9b06)
     - recovery margin 35 ps, clock gates on the engine's new registers
     - 89.287
     - +34.6 ps, +9.4 ps; 963

Against r43, r45's registers fell by 0.124 mW and its repair buffers by
0.102 mW, but its hold cells rose from 603 to 963 (+0.054 mW) and its logic
by 0.072 mW. The new placement put 630 hold cells on input-port paths, where
r43 had 340, and 62 in front of the memories, where r43 had none. The cause
of that shift was not found. Workload power stays about 0.05 mW over its
goal and is listed as pending (``tb/pending``).

r45's record run, a whole sign-off, failed ``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 680 s
           fail slew/func/SS: 1 pins over; worst _056328_/A 0.3236 ns (at most 0.32)

The pin is a load of the x1 inverter that the port ``test_mode`` drives.
Both modes hold ``test_mode`` by case analysis, so no repair of the flow
times that net's slew, while sign-off checks it. r43 had the same inverter
and passed; r45's placement lengthened its net. The global-route stage now
gives the x1 inverters and buffers on the port's nets their x2 size (commit
55e0ff9, one cell in r46); the nets are static, so this costs leakage alone.

r45's project checks passed except the bus plan, whose held share on the
through bus's last segment (west station to ``tbus_out``) fell just under its
floor of 90% (``runs/excerpts/r45-bus-plan.txt``). r43 and r46 read 90% and
pass.

r46 (commit 55e0ff9) is the layout of record: setup +34.4 ps and hold +9.1 ps
at the flow's final stage, 966 hold cells after removal. Its project checks
all pass (``runs/excerpts/r46-checks.txt``).

Sign-off of r46
===============

The record run (``make record``, 12 threads, commit 55e0ff9,
``runs/excerpts/r46-record.txt``) is a whole sign-off that writes the figures
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 515 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail power_mw: 89.291 (at most 89.24) [open: ...]
   SIGNOFF OPEN penichel_utc_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Setup reads +31.1 ps at SS and hold +8.1 ps at FF, static drop 1.74% (VDD)
and 1.56% (VSS), port registers within 9.0 ps of their clock's mean. The
project's checks, the equivalence proof of the routed netlist (equivalent)
and the model comparison (models at most 0.20 ps optimistic) pass on the same
layout (``runs/excerpts/r46-checks.txt``).

The mutant draw of r46 left survivors 13 (above), 108 (the encoder's row-2
clock gate, as before) and a new one, 29, in the clock gate of the record
held for the stream: its load on a burst's first record stuck off. That load
matters only when a burst's stream starts from the walk before the walk has
read past the first record, which needs the burst handed over while the
stream of the burst before still takes every read. Cases with a follower of
four allocations were added to ``alloc_engine_lead_tb``; they pass on the
mutant too, so survivor 29 has no test yet.

``make signoff`` ran once as one target in a clean checkout of b951795 with
an empty build folder (8 threads, 72 minutes, ``runs/excerpts/r46-clean-signoff.txt``).
Its layout equals r46's (the same DEF and netlist, by checksum), and it ended
SIGNOFF OPEN with 29 passed, ``record`` among them, and every project check
passing. ``make release`` on r46's build in the working checkout at the same
time (``runs/excerpts/r46-release.txt``) ended SIGNOFF FAIL, 29 passed, on
``goals`` alone: a release allows no pending row. Its project checks were
still running when this record was written.
