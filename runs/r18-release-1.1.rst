=====================================================
r18: releases 1.0 and 1.1 from a clean checkout
=====================================================

Two fresh clones of commit 57f1d9c, each with its build folder empty, ran side
by side on 8 threads each: ``make signoff`` in one (63 minutes) and ``make
eco1-release`` in the other. Each rebuilt release 1.0 from RTL to GDS, ran
the ECO of release 1.1 on it and built both releases' views. The summary is
in ``excerpts/r18-signoff.txt``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, release 1.0
     - SIGNOFF PASS, 30 passed, not applicable frozen, antenna, levels,
       faults; record 20 of 20
   * - ``make signoff``, release 1.1
     - SIGNOFF PASS, 31 passed, not applicable antenna, levels, faults;
       frozen 7 of 7, goals 13 of 13, record 20 of 20
   * - Project checks on each layout
     - all pass: scan shift (1,109 to 1,110 flops a chain in 1.0, 1,109 to
       1,116 in 1.1), four-state outputs, SLVT 1.02%, three flops on each of
       the 144 through-bus bits, bus plan
   * - ``make eco1-release`` (the release bars on 1.1, after r17's record)
     - SIGNOFF PASS, 31 passed, not applicable antenna, levels, faults, with
       its project checks passing

Both clones rebuilt the 1.0 DEF byte for byte as in r11, r13 and r15, and the
ECO's DEF byte for byte as in r16 and r17, so the frozen exceptions, which name
cells by their instance names, held. The figures equal the records: setup
+86.4 ps at SS in both releases, hold +8.3 ps (1.0) and +7.6 ps (1.1) at FF,
IR drop 1.64%, power 90.8 mW, 69 cells added, 35 removed and 141 nets routed
again.

Proofs on release 1.1
=====================

The repeatable proofs of r14 were run on release 1.1 in the project's build
folder:

- ``make model-compare FINAL_DIR=build/eco1/final VIEWS_DIR=build/eco1/views
  MODEL_DIR=views/1.1``: PASS. Over 668 port ends the models are 10.1 ps
  (SS) and 6.3 ps (FF) pessimistic in the median, at most 0.21 ps
  optimistic, and optimistic at the two port resets by up to 263 ps (SS),
  the same figures as release 1.0; the AHB ports' arcs moved by less than
  the table's rounding.
- ``make mutant-proof ENCODER_RTL=build/eco1/src/rtl/ldpc_encoder.sv``: PASS,
  12,334 of 12,334 points, 51 minutes on one thread under load. The encoder
  of release 1.1 is the same file as release 1.0's.
- ``make eco1-equivalence``: the ECO's routed netlist is equal to the
  patched RTL (r16).

CI
==

``.ci/run`` on a clean clone of commit 0cf0f70, in an empty environment: the
test command passed in 7 min 28 s on 8 threads, with the release 1.1 bench
among its steps, while ``make signoff`` ran beside it.
