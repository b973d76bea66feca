==================================================
r35, r36: first layouts of the compact floorplan
==================================================

Release 2.0's first floorplan (commit 2e5eaa4) keeps release 1.x's order of
regions on the compact core: the queue band on the south edge with an 8 um
west column, 12 um channels and a 12 um middle gap, the stores and tables on
the north edge, and a 62.8 um east region (specification, Release 2.0). Pins
follow release 1.4's pin table edge by edge. Both runs are ``make gds`` at
8 threads from the rolled-in RTL's netlist (53,424 cells at sign-off).

r35
===

Global placement at a target density of 0.74 found 12,738 um2 of cells on
18,310 um2 of free rows (0.70 the least feasible density), and detailed
placement put the design at 70.3% of the core. Global routing ended with 63
overflowed gcell edges, 57 of them on M6, at 26.6% of the resources used.
The tightest spot is the middle gap at the south edge (123.1, 0.0), where the
clock and reset pins sat on the gap's east side, over the halo of the fifth
queue. Detailed routing cleared the overflow with no violation left.

.. code-block:: text

   M4              613381        213261           34.77%             1 /  0 /  5
   M6              677070        293891           43.41%             1 /  0 / 57
   [INFO GRT-9011] Tightest area (123.1, 0.0) (125.4, 2.3) um: 96% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r34)
     - r35
   * - Die
     - 44,423.5 um2
     - 37,623 um2
   * - Utilization at detailed placement
     - 61.8% (r24)
     - 70.3%
   * - Setup at SS, flow, final stage
     - 
     - +34.7 ps
   * - Setup at SS, sign-off
     - +40.8 ps
     - +41.2 ps
   * - Hold at FF, sign-off
     - +11.2 ps
     - +10.1 ps
   * - Workload power (``power_mw``)
     - 89.237 mW
     - 89.266 mW (goal 89.24, missed)
   * - Static drop, VDD and VSS
     - not kept a rail (r11: 1.62%, 1.64%)
     - 1.74%, 1.56%
   * - Hold cells after removal
     - 823 (release 1.3)
     - 576

The whole sign-off (``signoff run``, 8 threads, in a copy of the build) gave
27 checks passed and three failed: ``rebuilt`` and ``record``, since the
views and the record of release 2.0 did not exist yet, and ``goals`` on
``power_mw`` at 89.266 mW, 0.026 mW over the goal (``runs/excerpts/r35-signoff.txt``).
By role the memories take 44.9 mW and the cells 15.4 mW beside the 29 mW of
the memories' stated power (``runs/excerpts/r35-power-groups.txt``). The
routed netlist of r35 is equivalent to the RTL (``make equivalence-final``,
4 threads, 33 s, ``runs/excerpts/r35-equivalence-final.txt``).

r36
===

The south edge's pins followed the middle gap's centre, which put the clock
and reset pins on its east side, at the tightest spot of r35. r36 maps them
by the gap's sides (commit 65dbd42), so they sit at x 111.4 to 112.6 um,
inside the gap. Its first ``make gds`` was killed by the kernel in the
threshold-voltage stage, at 26 GB, while r35's sign-off ran beside it; run
again alone from that stage, it reached GDS with setup +34.1 ps and hold
+9.1 ps at the final stage, 771 hold cells and 24.74 uW of standard-cell
leakage at TT.

The bus plan of r36 (``runs/excerpts/r36-bus-plan.txt``) shows the hop from
the middle station to the west station at +9.1 ps of hold at FF, the block's
worst hold path, with 246 cells on its 144 bits, which review row Q5
predicted.

What was not run: a sign-off of r36 beyond its power check.
