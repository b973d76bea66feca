=======================================
r28: spare cells after the plan review
=======================================

Run r28 builds the spare plan of release 1.3 again after the review of run
r25 (specification, Release 1.3, Spare cells), with the clock structure still
that of release 1.2. It changes four things: the spare flops join the leaves
of ``core_clk`` after the tree is built instead of before it, a NAND2 takes
the place of the AND2 as the register bit's reset, a register with fewer than
two modules within 40 um gets one of its own, and the reach is derived again
from the Liberty tables. The layout was built to GDS at 4 threads.

Spare flop clocks
=================

In r25 the spare flops were on ``core_clk`` when the tree was built, so the
tree builder balanced them like any sink and spent 77 buffers and 0.33 mW of
workload power on flops that clock nothing. A tied clock would leave an
unclocked register, which the timer reports (``There is 1 unclocked
register/latch pin``, seen in a short session with an SDFHx1 on a TIELOx1)
and sign-off's constrained check fails.

``flow/spare_clocks.tcl`` now takes the spare clock pins off the net just
before ``clock_tree_synthesis`` and joins each to the leaf of its nearest
``core_clk`` register right after it. The clock-tree stage gained three
lines (a ``source`` and the two calls).

::

    spare clocks: 113 spare flops taken off the clock net
    [INFO CTS-0010]  Clock net "core_clk" has 17600 sinks.
    spare clocks: spare_112_flop on clknet_leaf_2__019220_, 0.3 um from u_prefetch.g_queue\[4\].u_head.g_entry\[2\].entry_register\[2\]$_DFF_P_
    spare clocks: 113 spare flops joined to core_clk leaves, 1.9 um from the nearest register on average, 19.6 um at most

The tree has 1,400 cells, 14 fewer than release 1.2's and 91 fewer than
r25's, and sign-off's workload power is 89.20 mW, under release 1.2's 89.24
mW.

Module and fill rule
====================

The register bit's reset is now D = NAND(reset_n, next) with the true value
on QN, so ``inv1`` only serves the select and a register bit with a 2:1
select leaves the repeater pair free. The module keeps 12 cells and 1.21 um2.
After the lattice, every register with fewer than two modules within 40 um
gets a module at the nearest free place, which may be at a channel's end or
in a row at the die edge.

::

    spares: module 95 for u_prefetch.g_queue\[7\].u_head.head_select\[3\]$_SDFF_PP0_, 31.8 um away, 52.3 um from its second module before
    spares: 113 modules of 12 cells (95 on the lattice, 43 lattice points of 138 dropped), 136.7 um2, 6 channels kept clear
    spares: registers by modules within 50 um (4 for four or more): 3 2 4 17932

Reach
=====

A short timer session on the RVT SS Liberty files timed a one-gate fix: a
launching SDFHx1, an x1 RVT driver, the spare gate and the capturing SDFHx1,
each leg a 10-segment RC line with the platform's layer values and the late
derate of 1.05. The cost is the loss of setup slack against the same path
without the fix. The share counts the 17,765 register D pins of release
1.2's sign-off (func, SS) with slack of at least the cost plus 25 ps.

.. list-table::
   :header-rows: 1

   * - d
     - NAND2 on M4
     - AO22 on M4
     - NAND2 on M6
     - Slew at D (NAND2, M4)
     - D pins that fit (NAND2, M4)
   * - 12.5 um
     - 54.5 ps
     - 80.2 ps
     - 50.5 ps
     - 54 ps
     - 96.0%
   * - 25 um
     - 104.8 ps
     - 135.2 ps
     - 98.2 ps
     - 93 ps
     - 84.2%
   * - 50 um
     - 190.6 ps
     - 222.6 ps
     - 174.9 ps
     - 172 ps
     - 67.1%

The plan of r25 gave two legs at 50 um 110 ps and counted SI pins in its
share. The reach stays 50 um, now stated with its true cost. The median
register lies 9.0 um from its nearest module, and with each D pin's own slack
in this run's sign-off and its own nearest module, a NAND2 fix fits 97.4% of
the D pins (a comparison of the final DEF with the timing report, made in the
session and not kept as a script).

``scripts/band_tracks.py`` counts the M6 and M7 tracks over each prefetch
macro that no shape of the routed DEF blocks, power-grid via pads and signal
wires included. It stops on a DEF without the eight placed macros (seen on
release 1.2's floorplan DEF).

::

    release 1.2 (r24)  all   5482 of 10496 (52.2%)   1543 of 2082 (74.1%)
    power grid only    all   9008 of 10496 (85.8%)   1910 of 2082 (91.7%)
    r28                all   5415 of 10496 (51.6%)   1491 of 2082 (71.6%)

Checks
======

- ``make cell-roles``: FAIL on two release bounds that wait for the clock
  structure changes, 170 hold cells at macro inputs (bound 150) and leakage
  34.24 uW (bound 33.47 uW). The spare figures are within their bounds:

::

    Spare area, of the standard-cell area           136.7 um2 of 11521.6 um2 (1.19%)
    Farthest register from a complete module         39.3 um (u_prefetch.g_queue[2].u_head.g_entry[1].entry_register[1]$_DFF_P_, module 007)
    Register to nearest module, median                9.0 um, 90% within 29.6 um
    Registers with under two modules in reach           0
    Spare inputs tied within their module            2260 of 2260
    Spare outputs without a load                     1356 of 1356
    Spare flops clocked by core_clk                   113 of 113

The first run of ``make cell-roles`` printed the median as 0.7 um, because a
counter of the table overwrote the register count. The script was mended and
run again.

- ``make cell-roles-spare-fault``: the first run started while the script
  was being rewritten, stopped on a Tcl parse error and printed MISSED. Run
  again on the mended script, it was caught:

::

    FAIL cell_roles: farthest register from a spare module (um) 419.9 over the bound 50
    caught: cell_roles fails on every spare module moved to one corner

- ``make scan-shift``: PASS, 16 chains of 1,110 to 1,111 flops, 18,813 bits.
- ``make check-floorplan``: PASS (17,763 scan flops, 113 spare flops), both
  faults caught.
- ``signoff run --only structure,equiv,constrained,clocks,slack,electrical,power -j 4``
  (15 min): SIGNOFF PARTIAL with all seven passed. No check was seen to
  misjudge a spare.

Figures against release 1.2 and r25
===================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - r25
     - r28
   * - Spare modules, share of standard-cell area
     -
     - 96, 1.01%
     - 113, 1.19%
   * - Farthest register from a module
     -
     - 39.8 um
     - 39.3 um
   * - Clock tree cells (``make cell-roles``)
     - 1,414
     - 1,491
     - 1,400
   * - Clock power, sign-off
     - 3.37 mW
     - 3.62 mW
     - 3.31 mW
   * - Workload power (``power_mw``), sign-off
     - 89.24 mW
     - 89.57 mW
     - 89.20 mW
   * - Internal and switching power of the spare cells at TT
     -
     - 0.116 mW
     - 0.051 mW
   * - Standard-cell leakage at TT, workload activity
     - 33.47 uW
     - 35.20 uW
     - 34.24 uW
   * - Leakage of the spare cells
     -
     - 0.09 uW
     - 0.10 uW
   * - Hold repair cells (macro inputs, register to register)
     - 2,359 (638, 1,056)
     - 1,629 (136, 762)
     - 1,845 (170, 1,054)
   * - RVT / LVT / SLVT
     - 55,132 / 5,831 / 1,337
     - 55,311 / 6,020 / 1,429
     - 55,831 / 5,792 / 1,469
   * - Setup at SS, sign-off
     - +37.8 ps
     - +33.2 ps
     - +38.1 ps
   * - Hold at FF, sign-off
     - +12.6 ps
     - +11.8 ps
     - +11.4 ps
   * - Farthest port register from the mean at SS
     - 25.5 ps
     - 20.7 ps
     - 26.4 ps

The spares now cost 0.05 mW in their own flops and nothing in the tree, and
the power target of release 1.3 is met on this layout. Hold cells and
leakage move with the placement, as r25 and its probe showed, and stay over
their release 1.3 bounds until the clock-structure changes arrive.

Not checked here
================

- Leakage (34.24 uW against 33.47 uW), the hold cells at macro inputs (170
  against 150) and the port-register skew (26.4 ps against 20 ps) miss their
  release 1.3 targets on this layout.
- The threshold-voltage stage does not leave out ``spare_*``; the spare flops
  stayed RVT because no timed path passes through them.
- DRC, LVS, routing, antennas, IR drop, placement, equivalence to the RTL and
  the views were not run or rebuilt. No metal-only change was made.
