=====================================
r32: release 1.3 signed off
=====================================

Run r32 signs off release 1.3. Its layout is that of run r31 (commit
77effae), built again from synthesis at 8 threads in a clean checkout of
commit b9df156, which adds the rebuilt views and removes the empty pending
list: the final DEF is the same file (MD5 2d91b1ffbaf11fb156dd91042efce636)
and the views built there equal the committed ones.

- ``make record`` at commit b9df156 (layout from synthesis, then ``signoff
  run --record``): SIGNOFF PASS, 29 passed (record not compared), 68 min 29 s
  in all. Its figures replace release 1.2's in ``runs/signoff.csv`` (commit
  cd02971).
- ``make signoff`` at commit cd02971, in the same checkout (cd02971 changes
  only ``runs/`` and the picture, no input of the layout): SIGNOFF PASS, 30
  passed, the record within its bounds (20 of 20 items), and every project
  check passed, 88 min 32 s.
- ``make release`` at commit cd02971, in a second clean checkout on a copy of
  the same build folder, side by side with the run above: SIGNOFF PASS with
  the release bars, 30 passed, and every project check passed, 87 min 25 s.
- ``make record`` at commit cd02971, in a third clean checkout on a copy of
  the build folder, started while the two runs above were in their last
  checks: SIGNOFF PASS, 29 passed (record not compared), 56 min 30 s. The
  figures that it wrote make the same file as the committed
  ``runs/signoff.csv``, so the record and the release runs of commit cd02971
  both pass on the same figures.

The three runs side by side took longer than one alone (the record run of
b9df156 needed 50 min for the sign-off itself). The summaries are in
``runs/excerpts/r32-*.txt``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2 (r24)
     - Release 1.3 (r32)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS (``setup_slack_ns``)
     - at least 25 ps
     - +37.8 ps
     - +40.8 ps
   * - Hold at FF, both modes (``hold_slack_ns``)
     - at least 5 ps
     - +12.6 ps
     - +11.2 ps
   * - Workload power (``power_mw``)
     - at most 89.24 mW
     - 89.243 mW
     - 89.236 mW
   * - Farthest port register at SS (``port_skew_ns``)
     - at most 20 ps
     - 25.5 ps
     - 12.5 ps
   * - Clock skew over the block (``clock_skew_ns``)
     -
     - 160 ps
     - 107.5 ps
   * - Standard-cell leakage at TT (``make cell-roles``)
     - at most 33.47 uW
     - 33.47 uW
     - 33.09 uW, spares included
   * - Hold repair cells, at macro inputs (``make cell-roles``)
     - 1,900 and 150
     - 2,359 and 638
     - 823 and 12
   * - Macro leads in range at FF and SS (``make clock-lead``)
     - 14 of 14
     - 4 of 14
     - 14 of 14 (FF 51.1 to 60.5 ps)
   * - Register arrival spread at FF (``make clock-lead``)
     - at most 30 ps
     - 42.4 ps
     - 26.8 ps
   * - Lockup latch to its next flop
     - 20 um
     - 198 um
     - 0.5 um
   * - Spares: area, farthest register (``make cell-roles``)
     - 2%, 50 um
     - none
     - 1.20% (113 modules), 39.3 um
   * - Scan (``make scan-shift``)
     - 16 chains within one flop, flushed
     - 1,110 to 1,111
     - 1,110 to 1,111, flushed
   * - Wire length (``wire_length_um``)
     -
     - 664,700 um
     - 646,880 um
   * - Timed endpoints
     -
     - 74,918
     - 75,084

Open
====

- Workload power meets its goal by 0.004 mW.
- The moved port register's clock pin has the block's worst clock slew at TT,
  44.4 ps against the limit of 60 ps (release 1.2: 41.4 ps), from its 58 um
  of clock wire.
- The metal-only change that the spares serve is designed but not tried.
