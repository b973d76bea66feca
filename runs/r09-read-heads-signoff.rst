=====================================================
r09: whole sign-off of the read-head RTL (clock slew)
=====================================================

Run r09 is the whole sign-off on the routed layout of commit 5e56c4d, the RTL
with a read head on every queue (item F1) and the flow of r06, at the frozen
outline. It ran with 6 jobs in about 45 minutes. The summary is in
``excerpts/r09-signoff.txt``.

Result
======

SIGNOFF FAIL with 27 checks passed and two failed::

    FAIL  clocks       14 of 16 items passed, 1724 s
            fail slew/func/TT: 62.894 ps (at most 60), u_prefetch.g_queue[5].u_head.g_entry[2].entry_register[105]$_DFF_P_/CLK; 1 of 17739 pins over
    FAIL  record       12 of 18 items passed, 0 s
            fail synth_cells: 53306, recorded as 50067 (within 1e+03)

The record check compares with the figures recorded for r05 and was expected to
fail after an RTL change; the closing run records the new figures. Every other
check passed, among them the new goals (stress line rate 49,777.8 Mb/s, die
44,423.5 um2, core aspect 2.000), slack (setup +79.9 ps at SS, hold +8.4 ps at
FF), ir, drc, lvs, gatesim, equiv, coverage and mutants.

Cause and fix
=============

The head entries of each queue (3 x 128 flops) stand in the macro channels,
which the new RTL crowds. The tree stage's slew was 52.9 ps at SS at worst
before timing repair, but legalizing the repair buffers pushed entry flops of
queue 5 away from their leaf buffer, and that pin read 95.5 ps at SS after the
stage and 82.8 ps at the end. The tree stage now makes the driver of every
clock pin over 60 ps at SS one size stronger after legalization, up to three
times, and legalizes again (commit 6e7643f).

.. list-table:: Largest clock-pin slew at SS in the flow
   :header-rows: 1

   * - Layout
     - After the tree stage
     - Final
     - Setup / hold at the end (ps)
   * - r09 (5e56c4d)
     - 95.5 ps, 19 pins over 65 ps
     - 82.8 ps
     - +74.6 / +9.1
   * - with stronger drivers
     - 58.1 ps, none over 65 ps
     - 52.6 ps
     - +69.7 / +7.2
