==================================================
r31: port registers moved on the routed wires
==================================================

Run r31 is the layout of commit 77effae, built from synthesis to GDS at 8
threads on a replaced build machine. Before it, the flow of commit df096c4 was
built again there from synthesis at 8 threads: its final DEF is the same file
(MD5 2482cc7c02354464745c2b1701d13a12) as run r30's, so the new machine
repeats the old one's layouts.

Cause
=====

In r30 ``u_output.phy_data[4]`` arrived 26.1 ps before the core_clk mean at
SS (sign-off's ``port_skew_ns``, goal 20 ps). A probe of the routed database
of df096c4 (a scratch script, not kept), with the parasitics extracted as the
ECO stage does, listed the leaves around the register (SS, against a mean of
298.5 ps):

.. list-table::
   :header-rows: 1

   * - Leaf of core_clk (no clock gate)
     - Sinks
     - Distance from the register
     - Mean arrival against the clock's mean
   * - ``clknet_leaf_145_core_clk`` (its own, a ``BUFx12``)
     - 3
     - 42.3 um
     - -28.5 ps
   * - ``clknet_leaf_144_core_clk``
     - 26
     - 49.4 um
     - -15.9 ps
   * - ``clknet_leaf_137_core_clk``
     - 30
     - 58.3 um
     - +1.7 ps
   * - ``clknet_leaf_139_core_clk``
     - 37
     - 66.2 um
     - +0.7 ps

The leaves nearer the register belong to clock gates, whose sources differ.
The clock-tree stage's mover reaches 25 um and works on placement estimates,
so it saw no better leaf. Its own leaf keeps a large buffer with three sinks
(the register, ``u_encoder.issue_shift[9]`` and the spare flop
``spare_043_flop``), and arrives early.

Change
======

The ECO stage of commit 77effae, after the macro leads are trimmed and before
the hold ECO, moves each port register more than 12 ps from its clock's mean
at SS on the extracted routed wires to another leaf of the same source within
70 um: the nearest whose mean is within 5 ps of the clock's mean, or else the
one nearest the mean if that is at least 5 ps nearer (specification, Release
1.3, Balanced tree and port registers). Both nets lose their wires with the
ECO's and are routed again. A first version with the clock-tree stage's reach
of 25 um, on the same routed database, found no leaf and moved nothing.

Stage log (``build/layout/5_3_eco.log``)::

    port registers 5_3_before_eco: core_clk ss, farthest outside the stations -28.4 ps at u_output.phy_data[4]$_SDFF_PP0_/CLK
    port registers 5_3_eco: u_output.phy_data\[4\]$_SDFF_PP0_ moved from clknet_leaf_145_core_clk (-28.4 ps) to clknet_leaf_137_core_clk (leaf mean +1.7 ps, 58.3 um away)
    port registers 5_3_eco: core_clk ss, farthest outside the stations +12.3 ps at u_output.phy_data[4]$_SDFF_PP0_/CLK

The 58 um of new wire make the register 10.6 ps later than its leaf's mean.

Results
=======

Sign-off figures from ``signoff run --only slack,electrical,clocks,power``
(``runs/excerpts/r31-signoff-quick.txt``), the rest from ``make
project-checks`` (``runs/excerpts/r31-project-checks.txt``), all of which pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2 (r24)
     - r30
     - r31
   * - Setup at SS
     - at least 25 ps
     - +37.8 ps
     - +40.5 ps
     - +40.8 ps
   * - Hold at FF, both modes
     - at least 5 ps
     - +12.6 ps
     - +11.2 ps
     - +11.2 ps
   * - Workload power
     - at most 89.24 mW
     - 89.24 mW
     - 89.235 mW
     - 89.236 mW
   * - Farthest port register at SS
     - at most 20 ps
     - 25.9 ps
     - 26.1 ps (missed)
     - 12.5 ps
   * - Hold repair cells, at macro inputs
     - 1,900 and 150
     - 2,359 and 638
     - 824 and 12
     - 823 and 12
   * - Standard-cell leakage at TT
     - at most 33.47 uW
     - 33.47 uW
     - 32.98 uW
     - 33.09 uW
   * - Register arrival spread at FF
     - at most 30 ps
     - 42.4 ps
     - 23.3 ps
     - 26.8 ps
   * - Macro leads in range, lockup hop
     - 14 of 14, 20 um
     - 4 of 14, 198 um
     - 14 of 14, 0.5 um
     - 14 of 14, 0.5 um
   * - Spares: area, farthest register
     - 2%, 50 um
     - none
     - 1.20%, 39.3 um
     - 1.20%, 39.3 um
   * - Scan
     - 16 chains within one flop
     - 1,110 to 1,111
     - 1,110 to 1,111, flushed
     - 1,110 to 1,111, flushed

The moved register is now the latest core_clk register at FF (190.5 ps), so
the spread at FF grows by 3.5 ps. The leakage rises by 0.11 uW, since the
threshold-voltage stage starts from a slightly different ECO. The power goal
still holds, by 0.004 mW.

With this the port-skew goal is met, and ``signoff/pending`` is empty and is
removed (commit b9df156, with the views rebuilt from this layout).

Weaknesses
==========

- The choice of leaf takes no account of the wire to it: 58 um cost 10.6 ps
  here. A nearer leaf that is early by less than the wire's delay would have
  been as good; the rule is kept simple since the result lies 7.5 ps inside
  the goal.
- The power goal is met by 4 uW only.
