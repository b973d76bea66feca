=============
Release notes
=============

Release 1.3
===========

Release 1.3 is commit cd02971. It is the function of release 1.1 laid out
again, a drop-in replacement in the same outline and with the same pins and
abstract, with spare cells in its base layers for a later metal-only change.
From clean checkouts of that commit ``make signoff`` and the release run gave
SIGNOFF PASS (30 passed) with every project check, and a record run of the
same commit passed with the figures that ``runs/signoff.csv`` holds (run
r32). The figures are those of the layout of commit 77effae (run r31), which
commit cd02971 rebuilds as the same DEF.

What changes
------------

- Spare cells: 113 modules of 12 RVT cells (a scan flop for a register bit
  with its reset, three NAND2, two NOR2, an AO22 as the 2:1 select, three
  inverters of drives 1, 2 and 4, a tie-high and a tie-low), 1.20% of the
  standard-cell area, every register within 39.3 um of a complete module.
  Every spare input is tied within its module, every output is open, and the
  spare flops are clocked from the leaf of their nearest register. Every
  spare cell is named ``spare_NNN_KIND`` (specification, Release 1.3, Spare
  cells).
- Each memory and each through-bus station has a buffered clock branch from an
  early trunk on the root net (two memories of one kind share its long part,
  each with a last buffer of its own), and each memory's clock lead lies
  within the range derived for it at FF and SS (``make clock-lead``). The
  balanced tree carries no early branch, and the register arrival spread at
  FF is 26.8 ps (release 1.2: 42.4 ps).
- The routed hold ECO first moves a port register that the routed wires leave
  more than 12 ps from its clock's mean to a leaf nearer it, so the farthest
  port register is 12.5 ps from the mean at SS (release 1.2: 25.9 ps).
- A stage after the threshold-voltage stage removes the hold cells that are
  no longer needed: 823 hold cells, 12 at memory inputs (release 1.2: 2,359
  and 638).
- Shift timing holds the scan flops' SE pins at 1, so every scan hop is timed
  in shift, the two crossing hops included.
- Chain 0's lockup latch is 0.5 um from its next flop (release 1.2: 198 um),
  and no chain starts or ends on a through-bus station flop.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - Release 1.3 (r32)
   * - Hold repair cells
     - 2,359
     - 823
   * - Standard-cell leakage at TT, workload activity
     - 33.47 uW
     - 33.09 uW, spares included
   * - Workload power (``power_mw``)
     - 89.24 mW
     - 89.236 mW (goal 89.24 mW)
   * - Setup at SS, hold at FF
     - +37.8 ps, +12.6 ps
     - +40.8 ps, +11.2 ps
   * - Farthest port register from the mean at SS
     - 25.9 ps
     - 12.5 ps (goal 20 ps)
   * - Register arrival spread at FF
     - 42.4 ps
     - 26.8 ps (goal 30 ps)

Open
----

- Workload power meets release 1.2's figure by 0.004 mW only.
- The metal-only change that the spares serve is designed but not tried.

Release 1.2
===========

Release 1.2 is commit ea16596. It is the function of release 1.1 laid out
again, a drop-in replacement in the same outline and with the same pins, with
hold repaired at its causes and leakage recovered by threshold voltage. The
RTL, testbench, constraints and memory models are those of release 1.1, now
in ``rtl/`` and ``tb/``; the ECO of release 1.1 is retired from main.

What changed
------------

- The memories are clocked from a net above their nearest leaf, about 25 to
  65 ps ahead of the registers that write them at FF, so their inputs need
  few hold cells.
- The scan chains are cut again after the clock tree is built, along a walk
  of the tree, so that a hop stays under one leaf buffer. The chains keep
  their lengths (1,110 and 1,111 flops) and ports.
- Hold repair uses only the RVT delay cells HB1xp67 to HB4xp67.
- A stage after routing assigns threshold voltage by slack, with floors of
  35 ps of setup at SS and 5 ps of hold at FF in both modes. The clock
  network, the ``scan_en`` and ``test_mode`` trees, the synchronizers and the
  lockup latch keep their flavors.
- The timing models carry the clock latency at the port resets' checks, so
  they no longer read those ports optimistic (review row H1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r17)
     - Release 1.2 (r24)
   * - Placed standard cells, without fill
     - 70,312
     - 62,300
   * - Hold repair cells
     - 10,513
     - 2,359
   * - RVT / LVT / SLVT
     - 0 / 69,592 / 720
     - 55,132 / 5,831 / 1,337
   * - Standard-cell leakage at TT, workload activity
     - 116.71 uW
     - 33.47 uW
   * - Workload power (``power_mw``)
     - 90.79 mW
     - 89.24 mW
   * - Setup at SS, hold at FF
     - +86.4 ps, +7.6 ps
     - +37.8 ps, +12.6 ps

Open
----

The abstract adds the blockages of the RVT implant layers to release 1.1's
(``signoff/pending``), and the review of the clock structure left rows J1 to
J7 and J9 to J11 open or accepted (``design_review.rst``).

Release 1.1
===========

Release 1.1 is commit 32aa685. It changes how the AHB slave answers a
transfer around either reset, as a functional ECO on the routed database of
release 1.0. Everything else is release 1.0: the same RTL outside
``ahb_slave``, the same placement, clock tree, ports and pins, and the same
abstract.

What changed
------------

- A transfer that starts in the slave's own reset tail, as the first transfer
  after ``hresetn`` rises does, is held with wait states and served. Release
  1.0 answered it with ERROR.
- A transfer that starts while the bridge sees the core in reset waits up to
  the end of data-phase cycle 8 and is served if the core is seen out of reset
  by then, else it gets ERROR. A transfer in the first ``hclk`` cycle after
  ``core_rst_n`` rises is always served.
- A raised request gets ERROR once the core has been seen in reset for three
  edges past cycle 8, so a long core reset no longer holds the bus.
- The rule is in ``doc/interface.rst`` (Resets, AHB accesses and resets),
  with the table of outcomes that differ from release 1.0 and the 1.0 rule
  kept beside it.

The ECO
-------

``eco/eco1/`` holds the RTL and testbench patches and the list of changed
registers. ``make eco1`` applies the patches to a copy, synthesizes it with the
block's script, copies the changed registers' cones into the released routed
database, and places, routes and repairs only the new cells and changed nets.
It added 69 cells, removed 35, resized and moved none, and routed 141 nets
again, within the bounds that the specification derives (81, 53 and 206).
Run r16 has the figures before and after.

Sign-off
--------

- Run r17 (commit f4c8ec0): the whole sign-off of release 1.1 gave
  SIGNOFF PASS, 30 checks passed and 4 not
  applicable, and recorded its figures in ``runs/signoff.csv``.
- Run r19 (commit 32aa685): ``make signoff`` from a clean checkout gave
  SIGNOFF PASS for release 1.0 with its recorded figures and for release 1.1,
  with the project's checks passing on both layouts, and the release run of
  release 1.1 gave SIGNOFF PASS, 31 checks passed and 3 not applicable. Run
  r18 had given the same at commit 57f1d9c, before the bench's last cases.
- Setup slack +86.4 ps at SS and hold slack +7.6 ps at FF (release 1.0: +86.4
  and +8.3 ps). The frozen check keeps ports, pins, pin order, outline,
  placement and clock tree, with the 35 removed cells and the 6 new flops as
  its only exceptions.

Hand-off views
--------------

``make eco1-views`` builds the views of release 1.1 from the ECO's database.
The abstract ``views/1.1/penichel_utc.lef`` is byte for byte release 1.0's.
The timing models ``views/1.1/penichel_utc_{func_ss,func_ff,shift_ss}.lib``
replace release 1.0's; the AHB ports' arcs are the ones that changed.

Known limits
------------

- Hold slack at FF is +7.6 ps, 0.7 ps below release 1.0; the change's own
  ends were padded to 5 ps in the layout tool.
- A raised request whose acknowledge meets a core reset at the very
  ``core_clk`` edge can go either way, as in release 1.0.
- The limits of release 1.0 below still hold, except that the late-map limit
  is now stated at its measured boundary (28 allocations lost at 130 cycles,
  not 27) and that an access after either reset is no longer answered with
  ERROR.

Release 1.0
===========

Release 1.0 is commit acfc7b5. Releases are named by their commit, since the
repository carries no tags.

Penichel-UTC is the upstream burst framer with LDPC encoder of a 50G-PON ONU:
one flat ASAP7 block of 53,362 synthesized cells and 14 SRAM macros on a die of
295.92 x 150.12 um, closed at 1.0 GHz at SS (0.63 V, 100 C). It takes XGEM
payload on the west edge, builds every granted burst, encodes it with the
(17280, 14592) LDPC code and drives the PHY on the east edge at 49.78 Gb/s,
and it carries the downstream decoder's 144-bit bus from east to west in
exactly three cycles.

Sign-off
--------

- Run r11 (commit d332a96): the whole sign-off gave SIGNOFF PASS, 28 checks
  passed and 6 not applicable, and recorded its figures in
  ``runs/signoff.csv``. Setup slack +86.4 ps at SS, hold slack +8.3 ps at FF,
  clock-pin slew 40.3 ps, IR drop 1.62% (VDD) and 1.64% (VSS), sustained and
  stress line rate 49,777.8 Mb/s, burst start 4 cycles for every burst.
- Run r13 (commit adc91e3): from a clean checkout, ``make release`` rebuilt
  the layout (the same DEF as r11, byte for byte), the views and the
  project's checks, and the sign-off command's release run gave SIGNOFF PASS,
  29 checks passed and 5 not applicable, every figure equal to the record and
  the committed views equal to the ones built.
- The project's own checks passed on the same layout: scan shift through all
  16 chains, four-state control outputs, SLVT share 1.02%, three flops on
  every through-bus bit, and the bus plan.

Hand-off views
--------------

``make views`` builds every view from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in the repository
   * - Layout
     - ``build/views/penichel_utc.gds``
     - no, built
   * - Abstract
     - ``views/penichel_utc.lef``
     - yes, checked against the build by the sign-off run
   * - Timing models: functional at SS and at FF, scan shift at SS
     - ``views/penichel_utc_func_ss.lib``, ``_func_ff.lib``, ``_shift_ss.lib``
     - yes, checked against the build by the sign-off run
   * - Netlist, with and without supply pins
     - ``build/views/penichel_utc.v``, ``penichel_utc_pg.v``
     - no, built
   * - Parasitics (one RC corner set in the kit)
     - ``build/views/penichel_utc.spef``
     - no, built
   * - Constraints, one file a mode
     - ``build/views/penichel_utc_func.sdc``, ``penichel_utc_shift.sdc``
     - no, built

The pin order is in ``pin_order.rst``, the bus plan in ``bus_plan.rst`` and
what integration needs beyond the views in ``integration.rst``.

Changes since the first passing sign-off (r05)
----------------------------------------------

- Every prefetch queue has its own read head, so short allocations on
  alternating queues leave no hole in a burst (review row F1).
- The encoder stages the next codeword's first block while the parity
  drains, so every profile keeps pace with the line (F2).
- The floorplan keeps the frozen outline (F4), the through-bus stations stand
  at their pins on an early clock branch and the bus is routed on M5 and M6
  (F5), and a scripted ECO on the routed database mends the last hold misses
  (F7).
- A stress run checks short allocations over all queues, the shortest
  profiles and back-to-back bursts, and every mutant of the engine's countdown
  is caught (F6).

Known limits
------------

- Hold slack at FF is +8.3 ps, a thin margin.
- A map closed about 128 cycles before its first start loses a first burst of
  more than 26 allocations as late (review row R15, open); the specification
  states the earlier closing that such maps need.
- SDUs of 0 and of 9 to 16 bytes from a slowly filled queue read below the line
  rate; the interface states the smallest SDU. Report-only allocations in a
  row go at one every two cycles.
- The sign-off DRC deck checks 96 of the die's 480 windows; the router's own
  check covered the whole die.
- Timing on paths through the memory macros rests on their typical-only views
  with a 10% derate, and is an estimate.
- At the two port resets the timing models are optimistic under the hand-off
  SDC's bound that ignores clock latency, by up to 263 ps at SS (run r14 and
  the integration notes, section Port budgets). Every other port end is within
  0.21 ps of flat timing on the optimistic side.
