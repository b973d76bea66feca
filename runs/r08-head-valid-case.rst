A bench case for the read head's valid flag (r08)
=================================================

The mutant check after the read-head change (run r07) left one survivor in control logic:
the valid flag of queue 0's read head stuck at 1 (``prefetch_fifo``, ``head_valid``). The
buffer's unit bench caught it, but no allocation of the top-level bench read a queue in the
three cycles between its first slot counting as stored and that slot reaching the head. A
head that showed a word as valid without holding one was therefore never popped.

Commit f1c536f adds the case to the ``long`` run, once the fragments of the long frames have
drained queue 0. A burst of 150 allocations of 2 words from queue 0 (K = 228, X = 22) is
handed over while the queue is empty, and frames of one and three payload words are released
into it one at a time, 9 to 21 cycles apart, from 8 cycles after the hand-over on. The
allocations that find nothing stored send idle frames, and the first that finds a frame
stored sends it, whole or as the first fragment. The burst is checked word by word against
the frames, and all 19 released frames must leave in it. The later parts of the run start
2,000 cycles later.

A probe of the assembler and the buffer, compiled with the bench for this record only, saw 12
of the 19 frames decided on while their first slot was stored but not yet at the head. Each
of these allocations waited one or two cycles for the head, one more waited the same way for
the second slot of a three-word frame, and the line kept its cadence (no hole). In the mutant
check the run fails on mutant 96 with 7 errors, the first two being:

.. code-block:: text

   BENCH ERROR @64196: burst 768: XGEM header 000610ba1f58f63c at FS word 17 does not fit frame (port 00001073, 2 bytes, 0 words sent, room 2)
   BENCH ERROR @64351: queue 0 sent 2 of the 19 frames released during its burst

The head had given a stale word of an earlier frame, which the assembler took as a
descriptor.

.. list-table:: Sign-off command, 4 threads
   :header-rows: 1

   * - Figure
     - 5e56c4d
     - f1c536f
   * - Mutants caught, over all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20 (1 more proved equivalent)
     - 20 of 20 (1 more proved equivalent)
   * - Survivors
     - 96 (head valid of queue 0)
     - none
   * - ``long`` run, core cycles
     - 73,980
     - 75,980
   * - All twelve runs, ``rtl_simulation_s``
     - 16.5 s
     - 20.7 s

Every run ends with BENCH PASS. The draw of mutants is the same on both commits. The time
before is from the mutant check on 5e56c4d, the time after from a check of the lock, the
design and the bench on f1c536f (22.5 s and 24.6 s in two more checks of the same bench). The
machine was shared, and the ``frames``, ``offsets`` and ``counters`` runs, which did not
change, took 10% to 51% longer than before, so most of the difference is load. The ``long``
run took 1.54 s before and 1.55 to 1.71 s after.

Not run here: coverage, the gate-level runs and the rest of sign-off.
