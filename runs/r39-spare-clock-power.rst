==========================================================
r38 to r42: workload power against spare flops on ungated leaves
==========================================================

Release 2.0 puts every spare flop's clock on an ungated ``core_clk`` leaf
(review row P5). An ungated spare flop takes 1.2 uW in its own clock pin and
loads an always-toggling leaf with its pin and its leg, and long legs make the
tree builder and the clock-pin slew step use larger leaf buffers. Sign-off's
power check (``signoff run --only power``) on each layout, ``make gds`` at 8
threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - ``power_mw`` (goal 89.24)
   * - r38 (commit 0908853)
     - release 1.3's lattice (one module per 312 um2), 93 modules, flops on
       the nearest register's leaf, gated or not
     - 89.235
   * - r39 (commit 40695f3)
     - the same lattice with the denser points at the PHY registers and the
       register file, 115 modules, every flop on an ungated leaf
     - 89.831
   * - r40 (branch ndr, not merged)
     - r39 with every clock net on the tree's double-spaced rule
     - 89.837, no gain; dropped
   * - r41
     - lattice of one module per 1,250 um2, fill to two modules within
       40 um of each register, 73 modules
     - 89.450
   * - r42 (commit b3b240f)
     - the same lattice, fill to one module within 40 um, 56 modules
     - 89.429 (whole sign-off)

Between r38 and r39 the clock tree rose from 2.78 to 3.18 mW and the spare
cells from 0.05 to 0.14 mW (``scripts/power_groups.py``): the leaf drivers
that feed spare flops took 0.25 mW in r38, where most were gated leaves, and
0.88 mW in r39, where all are ungated and many became ``BUFx8``. Each module
costs about 9 uW of workload power under P5 (r39 against r41).

Two other attempts gave nothing. The layout tool's power recovery
(``repair_timing -recover_power``) resized no cell on the global-route
database (r38), and the double-spaced rule on all 1,702 clock nets changed
the tree's power by -0.02 mW (r40).

Release 2.0 keeps P5 and the 50 um reach, and takes the sparser lattice and
the one-module fill of r42, which still holds every register, PHY register
input and register-file output within the reach and release 1.4's change
beside every PHY register and ``CTRL`` bit. Its power against the goal is the
open item of this release (README).

The whole sign-off of r42 (``signoff run``, 12 threads, in a copy of the
build, ``runs/excerpts/r42-signoff.txt``) passed 27 checks, with setup
+38.4 ps at SS and hold +10.1 ps at FF, and failed three: ``rebuilt`` and
``record``, since the views and the record of release 2.0 were not built, and
``goals`` on ``power_mw`` at 89.429 mW, 0.19 mW over the goal.

``.ci/run`` on a clean checkout of commit 26ba418 passed in 17 min 57 s
(8 threads, beside that sign-off).
