=====================================================
r17: release 1.1, the whole sign-off and its record
=====================================================

The whole sign-off of release 1.1 (``make eco1-record`` at commit f4c8ec0, that is ``signoff
run signoff/penichel_utc_eco1.toml --record``) ran on the ECO's layout of
r16, 12 threads, 22 minutes. It wrote the 18 main figures of
``penichel_utc_eco1`` into ``runs/signoff.csv``. The summary is in
``excerpts/r17-signoff.txt``.

::

    PASS  frozen       7 of 7 items passed, 206 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1097 s
    SIGNOFF PASS penichel_utc_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r15)
     - Release 1.1 (r17)
   * - Setup slack, SS
     - +86.4 ps
     - +86.4 ps
   * - Hold slack, FF (func and shift)
     - +8.3 ps
     - +7.6 ps
   * - Clock-pin slew, port-register skew, clock skew
     - 40.3, 14.1, 131 ps
     - 40.3, 14.1, 131 ps
   * - IR drop, worst rail
     - 1.64%
     - 1.64%
   * - Power
     - 90.8 mW
     - 90.8 mW
   * - Synthesized cells, placed cells
     - 53,362, 70,278
     - 53,450, 70,312
   * - Line rate, burst and stress
     - 49,777.8 Mb/s
     - 49,777.8 Mb/s
   * - Coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Cells added, removed, resized, moved
     -
     - 69, 35, 0, 0 (bounds 81, 53, 0, 0)
   * - Nets routed again
     -
     - 141 (bound 206)

The frozen check compared the layout with release 1.0's routed DEF: ports,
pins, pin order, outline, placement and clock tree show no change beyond the
listed exceptions (35 removed cells under placement, 6 new flops under the
clock tree). The RTL comparison proved 17,626 of 17,767 registers and every
output and macro pin, and left the same 141 header-check bits to random runs
as in release 1.0; ``make eco1-equivalence`` proves them (r16). The mutant
survivor is 110 in the encoder, as in release 1.0 (``make mutant-proof``).
The committed views of ``views/1.1`` equal the ones built (rebuilt, 4 of 4).
