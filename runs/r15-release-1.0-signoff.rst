=============================================
r15: release 1.0, make signoff from a checkout
=============================================

Before the release 1.1 work, ``make signoff`` ran in a fresh clone of commit
2acdd94, whose RTL, constraints and layout flow are those of release 1.0
(acfc7b5). It rebuilt the block from RTL to GDS, built the hand-off views and
ran the whole sign-off and the project's checks, 58 minutes on 8 threads. The
summary is in ``excerpts/r15-signoff.txt``.

Result
======

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS penichel_utc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS scan_shift: 16 chains, 1109 to 1110 flops, 18787 bits checked after 2284 shifts
    PASS bus_plan: 10 segments, every station found and every slack met (routed, parasitics from penichel_utc.spef)

The routed DEF is byte for byte the DEF of r11 and r13 (same MD5), and every
figure equals the record: setup slack +86.4 ps at SS, hold slack +8.3 ps at
FF, IR drop 1.64% at worst, power 90.8 mW, line rate 49,777.8 Mb/s. The lock
check ran and passed in this clone, which r13 could not do. This is the
database from which release 1.1 starts (r16).
