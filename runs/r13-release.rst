======================================
r13: release 1.0 from a clean checkout
======================================

Run r13 rebuilt the block from a clean checkout of commit adc91e3, in an
empty environment (only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``TMPDIR`` set), and ran the sign-off command with its release bars. The
summary and the project's checks are in ``excerpts/r13-release.txt``.

What ran
========

- ``make release THREADS=8``: synthesis, the layout to GDS with the hold ECO,
  the hand-off views with their read-back, and the project's checks. The
  target at adc91e3 also asked the sign-off command to record its figures,
  which the command refuses at a release (``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``). The
  target now leaves ``--record`` out (commit 0ff7fdb), and the release bars
  were run in the same checkout with that command line:
  ``signoff run signoff/penichel_utc.toml -j 8 --release``.
- The routed DEF of this checkout is byte for byte the DEF of r11 (same MD5),
  and the flow's final timing reads the same: setup +82.2 ps, hold +8.6 ps.

Result
======

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 2096 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS penichel_utc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals the one recorded by r11: setup slack +86.4 ps at SS, hold
slack +8.3 ps at FF, IR drop 1.62% and 1.64%, 53,362 synthesized cells,
bench and stress line rate 49,777.8 Mb/s. The committed abstract and timing
models equal the ones built here (rebuilt, 4 of 4). The project's checks all
passed: scan shift through 16 chains, four-state outputs, SLVT 1.02%, three
flops on each of the 144 through-bus bits, and the bus plan. The lock check is
not applicable in a checkout outside the project's own folder.

Timing models against flat timing
=================================

Each functional model was timed in a wrapper with the port constraints of the
functional hand-off SDC, and compared port by port with flat timing of the
routed netlist and its SPEF under the same constraints (no derates in either,
636 port ends, setup and hold).

.. list-table::
   :header-rows: 1

   * - Corner
     - Median, model minus flat
     - Most pessimistic
     - Most optimistic
   * - SS, setup / hold
     - -10.1 / -10.5 ps
     - -21.4 / -21.9 ps
     - +0.12 / -0.14 ps
   * - FF, setup / hold
     - -6.3 / -6.6 ps
     - -12.1 / -12.4 ps
     - +0.01 / +0.02 ps

The models are on the safe side at both corners. The comparison was made by
hand with the timer, and its scripts are not in the repository. Run r14
repeats it with ``make model-compare`` and finds that these 636 port ends
leave out the scan ports and the two port resets, where the models are
optimistic under the hand-off SDC.

Not checked
===========

- The DRC deck ran on 96 of the die's 480 windows, as in r11.
- The shift model was read back but not compared with flat timing.
