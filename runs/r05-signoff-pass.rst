Power grid rework and the first passing sign-off (r04, r05)
===========================================================

r03 failed on the power grid alone once the configuration listed the crossings and unread
inputs: 241 DRC markers in the M5-to-M8 via stacks and a static drop of 2.85% (VDD) and
3.53% (VSS). The markers were M6 pads of 1.54 um under the 1.6 um M8 straps (M6.W.2 allows
0.64 um) and V7 arrays one row longer than the V6 arrays under them (V7.M7.EN.1). The drop
built up at the two register files, each under a single M8 pair and fed through long M5 runs,
and in a 14 um band of rows above the last M8 pair. Commit 7f055ab limits each stack to 8 rows
of cuts (0.6 um pads, equal V6 and V7 arrays) and halves the M8 and M9 pitch to 10.8 um, which
costs no signal track since both layers carry only power. Every M9 strap is a block pin along
its length, 27 a rail.

r04, a whole run on commit 70ebfb4 with the old grid, was stopped after 25 minutes: the bench
required ``scan_out`` to be 0, which holds in the RTL but not in a netlist with stitched
chains, so the workload failed on the final netlist and power and IR could not run. Commit
2eaacbd removes that check; the scan-shift check covers ``scan_out`` in the netlist.

r05 ran the whole sign-off on the layout of commit 7f055ab (RTL of commit 914a27d), in both
modes at SS, TT and FF, in 40 minutes on 8 threads, and recorded ``runs/signoff.csv``. The
verdict was SIGNOFF PASS (excerpt in ``excerpts/r05-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - DRC markers beyond a stock block's
     - 241
     - 0 (on the command's sample of 96 of 480 windows)
   * - Static drop VDD / VSS
     - 2.85% / 3.53%
     - 1.62% / 1.64%
   * - Setup slack, func, SS
     - +96 ps
     - +94 ps
   * - Hold slack, FF
     - +1.4 ps
     - +5.6 ps
   * - Clock skew / port skew / clock-pin slew at TT
     - 50 / 11.6 ps / 43.5 ps
     - 58 / 16.2 ps / 43.6 ps
   * - Placed cells / utilization
     - 67,286 / 59.4%
     - 67,344 / 59.4%

The project's own checks passed on the same layout (``excerpts/r05-project-checks.txt``):
scan shift through 16 chains, the four-state run, SLVT at 1.68% of cells, three flops on
every through-bus bit, and the bus plan (``excerpts/r05-bus-plan.txt``, worst segment +106 ps
from the table read register to the engine).

Not covered: the DRC deck ran on the sample of windows that the command draws, so 80% of the
die was not checked by the deck; the router's own check found no marker anywhere. Hold at FF
is +5.6 ps, a thin margin. The IR figure counts each macro's limit power on top of its own
Liberty power (73.9 mW of macros, against about 29 mW in the requirements), so it is
pessimistic.
