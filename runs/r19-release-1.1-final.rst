=================================================
r19: release 1.1 at its release commit, 32aa685
=================================================

After r18 the release 1.1 bench gained its last cases (a read that waits past
cycle 8 for an old request's refusal, a second core reset during that wait,
a core reset too short for the bound after the request rose, and reads after
``hresetn`` that must end at the same edge). r19 repeats r18 on that commit,
32aa685: ``make signoff`` in one fresh clone (63 minutes) and ``make
eco1-release`` in another (34 minutes), 8 threads each, side by side. The
summary is in ``excerpts/r19-signoff.txt``.

::

    SIGNOFF PASS penichel_utc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS penichel_utc_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS scan_shift: 16 chains, 1109 to 1116 flops, 18973 bits checked after 2296 shifts
    SIGNOFF PASS penichel_utc_eco1: 31 passed; not applicable: antenna, levels, faults   (release run)

Both releases passed with their figures equal to the record (record 20 of 20
each), the frozen check of 1.1 passed 7 of 7 and its goals 13 of 13, and the
project's checks passed on both layouts. Both clones rebuilt the 1.0 DEF and
the ECO's DEF byte for byte as before. Release 1.1 is this commit.

Commit b651443 then added a read-back of a register word with bit 31 set to
the 1.1 bench: an extra mutant draw had found that no read returned bit 31. The
design, bench, coverage and mutant checks of release 1.1 passed with it (30 of
30, 19 of 20); the whole sign-off was not run again for it. CI (``.ci/run`` on
a clean clone of b651443, empty environment) passed in 7 min 42 s.
