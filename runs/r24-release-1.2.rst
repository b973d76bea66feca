=====================================
r24: release 1.2 signed off
=====================================

Run r24 signs off release 1.2 from clean checkouts, each building the layout
from synthesis at 8 threads:

- ``signoff run --record`` on the layout of commit a3adff3: SIGNOFF PASS, 29
  passed (record not compared), 31 min 37 s. Its figures went into
  ``runs/signoff.csv`` (commit ea16596).
- Commit 837cb88 then kept the synchronizers and the lockup latch at their
  synthesis flavor (review row J8), which changed 13 cells.
- ``make signoff`` at commit ea16596: SIGNOFF PASS, 30 passed, the record
  within its bounds, and every project check passed, 38 min 37 s.
- ``make release`` at commit ea16596, in a second clone at the same time:
  SIGNOFF PASS with the release bars, 30 passed, and every project check
  passed, 38 min 43 s.
- ``signoff run --record`` at commit ea16596, in a third clone after the two
  runs above: SIGNOFF PASS, 29 passed (record not compared), 28 min 33 s. Its figures
  differ from those of a3adff3 only in setup (+37.8 against +36.8 ps), hold
  (+12.6 against +12.9 ps) and power (89.243 against 89.242 mW), and replace
  them in ``runs/signoff.csv``.

The layout, views and figures of the three clones at ea16596 were the same. The summaries
are in ``runs/excerpts/r24-*.txt``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r17)
     - Release 1.2 (r24)
   * - Setup at SS (``setup_slack_ns``, goal 25 ps at least)
     - +86.4 ps
     - +37.8 ps
   * - Hold at FF, both modes (``hold_slack_ns``, goal 5 ps at least)
     - +7.6 ps
     - +12.6 ps
   * - Workload power (``power_mw``, goal under 90.79 mW)
     - 90.79 mW
     - 89.24 mW
   * - Leakage in the sign-off's power, macros included
     - 1.92 mW
     - 1.84 mW
   * - Static IR drop
     - 1.64%
     - 1.64%
   * - Port-register skew to the mean
     - 14.1 ps
     - 25.5 ps
   * - Clock skew over the block, clock-pin slew at TT
     - 131 ps, 40.3 ps
     - 160 ps, 41.4 ps
   * - Placed standard cells, utilization
     - 70,312, 61.8%
     - 62,300, 60.0%
   * - Coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - Mutants caught, all and control
     - 100%, 95%
     - 100%, 95%

``make cell-roles`` (project checks of ``make signoff``) on the release layout:

::

    Hold repair                                      2359   1.21%
      macro inputs                                    638
      scan hops                                       107
      port inputs                                     558
      register to register                           1056
    LVT                                              5831   9.36%
    RVT                                             55132  88.49%
    SLVT                                             1337   2.15%
      leakage                                         33.47 uW
    hold repair cells                                  2359       4131  within
    standard-cell leakage (uW)                        33.47      73.12  within
    SLVT share (%)                                     2.15         28  within

Against the baseline of r21 (10,329 hold cells, 121.87 uW), hold repair is at
22.8% and leakage at 27.5%, within the bounds of 40% and 60%.
``make cell-roles-fault`` caught a hold buffer given an inverter's master.

Other checks on the release layout
==================================

- ``make model-compare``: PASS. The models read the port resets 8.3 ps
  (``core_rst_n``) and 5.1 ps (``hresetn``) below flat timing at SS and 4.1
  and 2.6 ps at FF; over 670 setup ends the median is -10.15 ps at SS and
  -6.56 ps at FF, and no end is more than 0.12 ps above flat timing. Both
  fault targets were caught.
- ``make equivalence-final``: the routed netlist is equal to the RTL, no point
  open.
- The abstract differs from release 1.1's by the four lines of the RVT implant
  layers' blockages, listed in ``signoff/pending``.
- These three ran on the layout of commit 5098958 in the working folder, the
  same layout as the release commit's.

The clock-structure review (rows J1 to J11) measured the layout of commit
a3adff3, which differs from the release layout only in the 13 cells of J8.
