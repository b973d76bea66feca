=====================================
r22: hold repaired at its causes
=====================================

Run r22 is a series of layouts of the rolled-in design, each from synthesis to
the routed hold ECO at 8 threads (about a minute each), judged at global route
and after routing by the cell roles rule of r21. Each fix answers one cause of
r21. No sign-off was run in this series; ``--only slack,electrical,clocks``
and ``--only electrical`` were run on the last layouts (r23).

Fixes
=====

- **Macros ahead of their registers.** Each macro's buffer is fed from the
  first net above its nearest leaf that the tree reaches 70 ps before that
  leaf at FF (60 ps of lead and 10 ps for the buffer); the buffer stays beside
  the macro's clock pin. The lead is derived in the specification (Release
  1.2).
- **Hold cells.** Hold repair takes only the RVT delay cells HB1xp67 to
  HB4xp67. HB4xp67 in RVT gives about 35 ps at FF, three LVT BUFx2, for 1.4
  times the area of one. Setup and slew repair keep to LVT and SLVT, so RVT
  comes in only as hold cells and by the recovery stage of r23.
- **Scan re-cut along the tree.** After the tree is built, the core_clk flops
  of all 16 chains are taken leaf by leaf in the order of a walk of the tree
  from its root, nearest branch first, and cut again into the chains' stitched
  lengths. The hclk flops that the walk of the hclk tree reaches go ahead of
  chain 0's lockup latch. A chain that would end on a synchronizer's first
  stage swaps its last two flops.
- **Pins from the released abstract.** The pins stage takes every signal pin's
  layer and shape from ``views/penichel_utc.lef``, release 1.1's abstract, in
  place of the pin placer, which had moved them (r21).

Results
=======

Hold cells by class, at global route and after routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro inputs
     - Scan hops
     - Port inputs
     - Register to register
     - All
     - Setup, hold (final stage)
   * - Baseline (r21), global route
     - 5,944
     - 2,088
     - 1,155
     - 979
     - 10,166
     - +61.4, +10.0 ps
   * - Baseline (r21), routed
     - 5,956
     - 2,158
     - 1,176
     - 1,039
     - 10,329
     - +69.7, +7.4 ps
   * - Macro lead and RVT hold cells, global route
     - 16
     - 1,099
     - 465
     - 579
     - 2,160
     - +39.3, +10.1 ps
   * - and scan re-cut, global route
     - 17
     - 69
     - 516
     - 625
     - 1,227
     - +23.9, +10.1 ps
   * - and placement repair without RVT, routed
     - 256
     - 64
     - 607
     - 1,334
     - 2,261
     - +43.4, +10.6 ps
   * - and pins from the abstract, routed (kept)
     - 638
     - 107
     - 544
     - 1,056
     - 2,359
     - +36.9, +9.7 ps

The re-cut takes the hops between leaves from 1,803 (the flow's order within
each chain) to 925, and the scan hold cells from 1,099 to 69.

Attempts that failed or were taken back
=======================================

- **A fixed climb of four levels.** The first version fed every macro from the
  net four levels above its leaf. In this tree that is the net below the
  root's first buffer, which drives half the die. With the 14 long wires on
  that net, the arrival at that buffer's output was 189 ps at SS, against
  88 ps in the baseline, and the leaves followed. Replaced by the climb that stops on arrival.
- **RVT read at placement.** With the RVT Liberty read from the first stage,
  the placement's own repair turned 35,395 cells to RVT at global placement
  and 53,083 by the end, with no setup floor (routed: 1,256 hold cells, setup
  +33.8 ps). RVT was then kept out of every stage before the tree, and out of
  setup and slew repair, so that threshold voltage is assigned in one stage
  with a floor (r23). That stage costs hold cells: LVT logic is faster, and
  register to register ends took 1,334 hold cells in place of 652.
- **Lead counted from the launching registers, buffer beside the feeding
  driver.** Two versions measured the lead at the macro pin against the
  earliest register that launches into the macro, and moved the buffer next
  to the driver of the feeding net while climbing. Climbing without a bound
  reached the root for seven macros, some of them then clocked at 479 ps
  (FF), and register to register hold cells rose to 4,833. Bounded to four
  levels, the long wires on the first-level net skewed the tree and register
  to register ends took 3,496 hold cells. Both were taken back.

Residual
========

The prefetch lanes 0, 1, 4 and 5 keep about 120 hold cells each on ``wd_in``:
their write-data registers sit behind a lane clock gate early in the tree, so
the lead counted from the nearest leaf falls short for them, and the feeding
net's wire to the macro adds to the macro's arrival. Port inputs keep about
two RVT delay cells a bit. Both are listed in the README.
