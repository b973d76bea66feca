========================================================
r49: a burst accepted in the cycle of an engine_en clear
========================================================

Cause
=====

The engine decides a hand-over in one cycle (``handover_next``, which needs
``enabled``) and accepts it in the next (``accept``, from the registered
``handover_now``, which does not look at ``enabled``). When an ``engine_en``
clear reached the engine at the edge between the two, the burst was accepted
in a cycle with ``enabled`` low. In that cycle the walk's and the length
unit's abandon conditions were true through ``!enabled``, because the burst
became handed over (``walk_handed``, ``length_handed``) only at the end of the
cycle. So the accepted burst lost its walk and its length, while the same
accept had cleared ``last_length_valid`` since the burst's length was not
yet known. Only a handed-over length sets it again, and every later
hand-over waits for it, so nothing was handed over again until a core
reset: later maps' bursts were missing from the line, and from the third
later map on ``MAP_OVERRUN`` counted each map, because both tables stayed
held. Any burst whose walk or length was still running at its hand-over
could be caught: a long burst in a map closed 128 cycles ahead, or a burst
evaluated shortly before its hand-over.

Fix
===

Commit b450049 treats a burst that is accepted in a cycle as handed over in
that cycle: ``walk_kept`` and ``length_kept`` are the handed-over flags or an
accept of the walk's or the length's burst, and the abandon conditions and
the handed-over flags use them. An ``engine_en`` clear in the cycle of the
hand-over therefore leaves the accepted burst's walk and length running, its
length completes and sets ``last_length_valid``, and once ``CTRL`` = 3 again
the next maps are scheduled. The specification's Lead times section says
that the walk and the length survive a clear that reaches the engine in the
cycle of the hand-over.

``alloc_engine_lead_tb`` sweeps the clear over nine edges, from the one
four cycles before the hand-over edge of a 139-allocation burst in a map
closed 128 cycles ahead to four after it, with a one-allocation burst 200
cycles after its end and, once ``engine_en`` is set again, a map of one
burst of four allocations, with the allocation port always ready and at
7 of 9 cycles. Each case passes when the long burst is either sent whole or
freed uncounted, the one-allocation burst is freed uncounted, and the later
map's burst is sent; a closing case for each sweep passes when the long
burst is freed for the earlier clears and sent for the later ones, with
one turn. On the RTL before the fix (2e160d1) the clear captured at the
hand-over edge itself (N = S - 64) fails with both consumers: the long
burst is sent and the later burst is missing. All 177 cases pass on
b450049. ``make unit-fault`` gains ``accepted_burst_dropped``, which puts
back the previous abandon conditions, and the bench catches it; the other
eight damaged copies are caught as before. The locked top-level bench and
the other unit benches pass.

Layout r49
==========

``make gds views`` at 8 threads from commit b450049, restarted once from
the threshold-voltage stage after the first run was stopped by a process
signal (the stages before it were kept, as their inputs had not changed).
Synthesis reported 58,335 cells (sign-off's count 58,321, against 58,425 in
r48). The flow's last stage read setup +34.1 ps at SS and hold +12.5 ps at
FF, with 762 hold cells after removal (647 in r48). The abstract came out
the same file; the timing models were rebuilt (commit cea273f).

The whole sign-off of r49 as a ``--record`` run (10 threads, beside the
project's checks at 4) ended SIGNOFF PASS with 29 checks passed, every
goal met (``runs/excerpts/r49-record.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3689 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS penichel_utc_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup read +32.3 ps at SS and hold +12.3 ps at FF (r48: +33.9 and +12.4),
workload power 89.132 mW against the goal of 89.24 mW (r48: 88.863), IR drop
1.74% on VDD and 1.56% on VSS, and the farthest port register 13.3 ps from
its clock's mean. By the power check's instances (``scripts/power_groups.py``)
the balanced clock tree takes 2.969 mW against 2.675 in r48, with 13 fewer
buffers, and registers and logic take 0.08 mW less; the tree is the part of
the rise, and the goal holds by 0.108 mW. Every project check passed: scan
shift over 16 chains of 1,152 to 1,153 flops, four-state, SLVT 1.18% (775 of
65,672 standard cells), through-bus flops, bus plan (the west station to
``tbus_out`` at 91% on M5/M6 against its 90% floor), cell roles (762 hold
cells, leakage 25.98 uW, 46 spare modules in 0.47% of the area, farthest
register 39.6 um, PHY register input 15.6 um, register-file output 23.0 um
from a complete free module), clock leads (spread 20.4 ps at FF, lockup hop
0.3 um) and pin order. ``make model-compare`` put the rebuilt models at most
0.06 ps optimistic against flat timing, and ``make equivalence-final``
proved the routed netlist equivalent to the RTL.

The mutant draw changed with the RTL. Survivors 6, 13 and 22 are those of
r48. Survivor 103 is ``!walk_kept`` stuck at 1 in ``walk_abandon``: a
handed-over burst's walk dropped at an ``engine_en`` clear. The top-level
bench never clears ``engine_en`` while a burst's walk runs;
``alloc_engine_lead_tb`` catches the same change (``make unit-fault``,
``handed_walk_dropped``). Survivor 107 is r48's survivor 106 (the
first-record probe's age) and survivor 111 the encoder's row-2 clock gate.
Mutant 93, the same change as r48's survivor 93 (the probe's age reset at a
stale table), was set aside by the command's own rule, without proof, and
redrawn; it stays argued unobservable and unproved (run record r47). The
draw caught 27 of 30 mutants, and 17 of 20 in control with one proved
equivalent.

Release run
===========

Commit 05d4faf holds this record. ``make signoff`` from a clean checkout of
it with an empty build folder, at 8 threads beside CI and ``make release``
on r49's build, rebuilt the layout of r49 bit for bit (the same DEF, GDS and
netlist) and ended SIGNOFF PASS with 30 checks passed, its ``record`` check
among them, and every project check passing, exit 0 after 92 minutes
(``runs/excerpts/r49-clean-signoff.txt``). CI passed on a clean checkout of
05d4faf in 20 min 23 s beside both runs.

``make release`` on r49's build at 05d4faf (6 threads) ended its sign-off
SIGNOFF PASS with 30 checks passed, its ``record`` check among them, and
every project check after it passed, exit 0 after 113 minutes
(``runs/excerpts/r49-release.txt``).
