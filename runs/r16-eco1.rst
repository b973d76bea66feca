==========================================
r16: release 1.1, the ECO on the routed 1.0
==========================================

Release 1.1 holds an AHB transfer that starts in the slave's reset tail or
while the bridge sees the core in reset, instead of answering ERROR. It is a
functional ECO on the routed database of release 1.0 (r15); the patches are
``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``, and ``make eco1`` is the
stage. Figures are from the stage's summary (``build/eco1/layout/
eco1_summary.txt``) and from partial sign-off runs on its final files; the
whole sign-off of release 1.1 is r17.

The new cases on the 1.0 RTL
============================

The patched testbench was run against the unpatched RTL (the ECO's copy with
only ``tb.patch`` applied). The ``resets`` run fails, the other eleven pass:

::

    BENCH ERROR @8705: AHB hreadyout 0 hresp 1 for a transfer held in the slave's reset
    BENCH ERROR @8708: AHB hreadyout 1 hresp 1 for a transfer held in the slave's reset
    BENCH ERROR @8710: read at hclk edge 1 after hresetn rose got AHB_ERROR

The unit bench of the register block failed on the 1.0 RTL with ``BENCH FAIL
76132000: read in core reset got ERROR after 2 wait cycles``. On the patched
RTL all twelve runs pass.

First patch and review
======================

The first RTL patch went through the stage as well, before its review was
done: 57 cells added, 25 removed, 119 nets routed again, timing unchanged.
The review (rows E1 to E11) then asked for a reset tail before the first
request, an ERROR for a raised request during a long core reset, and the
drop of a transfer sampled at the first reset edge. The revised patch adds two
flops and changes ``bridge_req`` and the bridge clock gate's enable, so the
stage learned to take a clock-gate enable as a cone end (a ``gate`` line in
``registers.txt``) and to stop when a new register reaches an end that the
list leaves out.

The revised patch
=================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r15)
     - Release 1.1
     - Bound
   * - Cells added
     -
     - 69: 61 cone gates, 6 scan flops, 1 inverter for ``test_mode``, 1 hold
       buffer
     - 81
   * - Cells removed
     -
     - 35 (the old next-state, launch and enable logic)
     - 53
   * - Cells resized, moved
     -
     - 0, 0
     - 0, 0
   * - Nets routed again (frozen check)
     -
     - 141: 69 new, 36 released nets whose pins changed, 1 moved by the
       router, 35 removed
     - 206
   * - Setup slack, func SS
     - +86.4 ps
     - +86.4 ps
     -
   * - Hold slack, func FF
     - +8.3 ps
     - +7.6 ps
     -
   * - Hold slack, func TT
     - +15.2 ps
     - +14.4 ps
     -
   * - Setup / hold slack, shift SS
     - +735.6 / +25.0 ps
     - +803.8 / +25.1 ps
     -
   * - Hold slack, shift FF
     - +8.3 ps
     - +7.6 ps
     -
   * - Scan chain 0
     - 1,109 flops
     - 1,116 flops (others 1,109 to 1,110)
     -

The first run of the revised patch left ``htrans[1]`` to ``start_q`` at
+4.4 ps of hold in the layout tool (14.0 ps in release 1.0). The new flops
share ``start_q``'s clock leaf, which now arrives 3.5 ps later, the swept
gates unloaded the data path (3.6 ps faster), and the port reference moved.
The repair step now pads hold to 5 ps at the ends that the change moved, which
added one buffer there (+15.8 ps). Sign-off reads hold 0.3 to 0.5 ps below the
layout tool, which the margin covers. The new flops' D pins have +28 ps or
more at FF, the new scan hops +16.5 ps or more.

Checks on the ECO's files
=========================

- Frozen (ports, pins, pin order, outline, placement, clock tree against the
  1.0 DEF): fails with no exceptions (35 removed cells, 6 new flops on the
  ``hclk`` tree) and passes, 7 of 7, with them listed.
- ``make eco1-equivalence``: the routed netlist is equal to the patched RTL.
  ``make eco1-equivalence-fault`` (``hresp`` with a wrong next state) is
  caught.
- Sign-off ``slack``, ``electrical``, ``clocks``, ``routing``,
  ``placement``, ``equiv``: pass.
- ``make eco1-project-checks``: scan shift, four-state, SLVT share, through
  bus and bus plan pass.
- ``make eco1-views``: the abstract is byte for byte release 1.0's; the three
  timing models are committed under ``views/1.1``.
- Bench on the patched copy: 12 runs pass, coverage 99.6% of lines and 98.9%
  of branches, mutants 30 of 30 and 19 of 20 (the survivor is 110, proved by
  ``make mutant-proof``).

The stage takes under two minutes from the released database, and a rerun
gives the same DEF, netlist, SPEF and GDS, at 4 threads and at 8.

Not checked here
================

The equivalence proof gave no answer on an ECO whose clock-gate enable kept
the old launch logic, since that gate only reloads the bridge registers while
the core ignores them; the stage's own guard stops such a register list
instead. The layout tool's own ECO commands were tried and not used
(``tools/README.rst``).
