First routed layout and whole sign-off (r03)
=============================================

The first pass to GDS ran the flow of commit b4f318b on the RTL of commit 914a27d, with the
bench as it stood before commit of its four later runs (offsets, counters, long, collisions),
which were in the working tree and ran here. The whole sign-off then ran once on that layout,
in both modes, at SS, TT and FF, in 46 minutes on 8 threads and about 16 GB.

.. list-table:: Flow stages (8 threads)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - Detailed placement (ideal clocks)
     - +67.0 ps
     - 0
     - +13.3 ps
   * - Clock tree, after repair
     - +60.4 ps
     - 0
     - -8.9 ps
   * - Global route, after repair
     - +72.0 ps
     - 0
     - +9.3 ps
   * - Routed, extracted
     - +93.9 ps
     - 0
     - +3.7 ps

Global routing left no overflow against the real capacity, and detailed routing ended with 0
markers. The sign-off figures: setup slack +96 ps and hold +1.4 ps (FF), clock skew 50 ps,
port skew 11.6 ps, worst clock-pin slew 43.5 ps at TT, 50,067 cells from synthesis and 67,286
placed (about 11,000 hold buffers, mostly on the macros' data and address pins), 59.4%
utilization, 90.8 mW on the workload (73.9 mW of it the macros' stated power), coverage 98.2%
of lines and 96.1% of branches, 29 of 30 mutants and 20 of 20 control mutants caught.

The verdict was SIGNOFF FAIL (excerpt in ``excerpts/r03-signoff.txt``):

- structure and crossings: two unread inputs and 89 crossings had no entry. Both inputs are
  unread by design (``htrans[0]``, ``xgem_side[3]``), and the crossings are the bridge's
  synchronizers and qualified data and the reset synchronizers; the configuration now lists
  them with their reasons (commit bb059c8), and a rerun of those two checks passed.
- drc: 180 markers of M6.W.2 and 61 of V7.M7.EN.1, all in the power grid's via stacks from M8
  down to M5 under the 1.6 um M8 straps. The fix goes into the grid script.
- ir: 2.85% on VDD (at the PLOAM store on the north edge) and 3.53% on VSS (at a macro clock
  buffer near the north edge), against 2.5%. The grid feeds the block too thinly there.
- record: no row in ``runs/signoff.csv`` yet.

The project's own four-state check failed on an earlier trial layout of the same session,
synthesized before commit 914a27d: ``hreadyout`` went unknown at the first access, because
the bridge's request and acknowledge had no defined value after both resets. Commit 914a27d
fixes that in the RTL, and this layout contains the fix; the check is rerun on the next
layout (r04). Not judged here: the hold margin at FF (+1.4 ps) is thin and is watched in the
next run.
