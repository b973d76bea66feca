=====================================
r26: clock structure of release 1.3
=====================================

Run r26 is a series of layouts of the release 1.2 design (the RTL and
constraints of commit ea16596), each from synthesis to GDS at 4 threads (about
11 minutes), judged at the clock tree and global route and then on the final
layout. It answers review rows J1, J2, J4, J5, J7, J10 and the clock-tree
points of J11. The release 1.2 flow at 4 threads gives the same layout and the
same figures as release 1.2 (r24): 2,359 hold cells, 638 at macro inputs,
33.47 uW. The spare cells are not in these layouts.

Causes
======

- **J1, J7.** The macro lead was set against the nearest leaf, not against
  the registers that launch into the macro, and each macro buffer hung on an
  upper net of the register tree through a wire of 50 to 150 um, which added
  23 to 46 ps. The lead was not looked at again after the clock tree stage.
- **J2.** Those wires loaded ``clknet_2_0__f_core_clk`` and
  ``clknet_leaf_2_core_clk``, so the 3,079 registers under the latter came
  late. Release 1.2's tree places the port registers within 8.6 ps of the mean
  at SS once the macro buffers are left out (this run's first line below).
- **J4, J5, J11.** The walk ordered branches by the distance to their driver,
  whose place says little about where its flops are, and chain 0's first
  core_clk flop was simply the first flop of the walk.
- **J10.** The mover judged every leaf by its mean before the moves.

Fixes
=====

- Each macro has a branch of its own from an early trunk on the root net
  (specification, Release 1.3, Macro clock branches), with its lead timed at
  its clock pin against its launching registers and set to the lower end of
  its range at FF plus 16 ps. The leads are trimmed in place after global
  route and before the routed hold ECO, and reported after the clock tree,
  global route, route, ECO, threshold-voltage and final stages. The stage
  stops with a message when a macro is clocked through a gate, has no
  launching register or stays under its lower end.
- The east and middle through-bus stations have branches of their own from
  the root net, about 60 and 40 ps ahead of the mean at FF.
- The mover takes at most four registers onto a leaf a round and times the
  tree again after each round; registers more than 22 ps from the mean at SS
  join the port registers.
- The walk takes the branch whose nearest chain flop is closest, chain 0's
  core_clk part starts at the chain flop nearest the lockup latch, and every
  chain keeps its head up to its own latch.
- ``make clock-lead`` checks the leads and the register arrival spread at FF
  on the final layout with its SPEF.

Lines from the last layout (commit 735c5cc)::

    port registers: core_clk ss, mean arrival 318.2 ps, 579 registers, farthest -8.6 ps at u_engine.strobe_q$_SDFF_PP0_/CLK
    scan order: lockup latch 0.5 um from its next flop u_prefetch.g_queue\[0\].u_head.g_entry\[2\].entry_register\[77\]$_DFF_P_
    scan order: flop-to-flop distance 58.7 mm before, 48.6 mm after
    macro lead 5_3_eco: branches trimmed in 4 rounds, 3 delay buffers taken out
    macro lead 6_final: FF 49.2 to 63.2 ps, SS 103.5 to 127.4 ps over 14 macros
    register arrival at FF: 17312 core_clk registers, earliest 166.0 ps (u_prefetch.g_queue[7].u_head.write_pointer[1]$_SDFFE_PP0P_), latest 197.2 ps (...), spread 31.2 ps, bound 30.0 ps

Results
=======

The layouts are: A, release 1.2's flow; B, SLVT branches, each macro aiming
at its lower end plus 16 ps and trimmed again at global route (commit
1fb1655); C, LVT-first branches, trimmed again before the routed hold ECO
(commit 735c5cc, kept).
The leads by macro on C are in the specification (Release 1.3, Macro clock
branches); every one is within its range at FF and SS. ``make clock-lead``
on release 1.2's layout fails on ten leads at FF (the encoder store, both
tables, the pattern store and the prefetch lanes 0, 1, 4, 5, 6 and 7) and on
the spread of 42.4 ps. ``make clock-lead-fault`` on C, with every macro
branch buffer turned into an RVT ``BUFx2``, fails on all 14 leads at FF
(``caught``). ``make scan-shift`` on C: ``PASS scan_shift: 16 chains, 1110 to
1111 flops, 18813 bits checked after 2286 shifts``. ``make cell-roles`` on C
passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (release 1.2)
     - B
     - C
   * - Macro lead at FF, final
     - 25.3 to 64.8 ps
     - 45.9 to 60.7 ps
     - 49.1 to 63.2 ps
   * - Macro lead at SS, final
     - 62.2 to 104.9 ps
     - 93.6 to 110.2 ps
     - 103.5 to 127.4 ps
   * - Macros with a lead out of range (``make clock-lead``)
     - 10, all under the lower end at FF
     - 0
     - 0
   * - Hold cells at macro inputs
     - 638
     - 336
     - 143
   * - Hold cells in all
     - 2,359
     - 1,797
     - 1,780
   * - Register arrival spread at FF
     - 42.4 ps
     - 30.1 ps
     - 31.2 ps
   * - Port registers after the tree, farthest at SS
     - +24.4 ps (+29.3 after the mover)
     - -8.6 ps
     - -8.6 ps
   * - Farthest port register at SS, sign-off (``port_skew_ns``)
     - 25.5 ps
     - not run
     - 10.5 ps
   * - Lockup latch to its next flop
     - 198 um
     - 0.5 um
     - 0.5 um
   * - Scan flop-to-flop distance
     - 68.1 mm
     - 48.6 mm
     - 48.6 mm
   * - Setup at SS, hold at FF (final stage)
     - +33.8, +11.8 ps
     - +33.9, +9.7 ps
     - +34.4, +12.8 ps
   * - Standard-cell leakage at TT (``make cell-roles``)
     - 33.47 uW
     - 38.51 uW
     - 37.33 uW

In C the macro inputs keep 143 hold cells, all from the hold repair of the
clock tree stage and global route. The ECO added 80 cells (175 in B), since
three delay buffers came out before it and the prefetch lanes 4 and 5 were
again within 4 ps of their targets.

``signoff run signoff/penichel_utc.toml --only slack,electrical,clocks -j 4``
on C passed all three checks (the whole sign-off was not run)::

    PASS  electrical   13 of 13 items passed, 371 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  clocks       16 of 16 items passed, 933 s
    figures: period_ns=1 setup_slack_ns=0.035857 hold_slack_ns=0.013453

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2 (r24)
     - C
   * - ``port_skew_ns`` (target 0.020)
     - 0.0255
     - 0.0105
   * - ``clock_skew_ns``
     - 0.160
     - 0.114
   * - ``clock_slew_ps``
     - 41.4
     - 35.8
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - 0.0378, 0.0126
     - 0.0359, 0.0135

Attempts that failed or were taken back
=======================================

- **Branches from one trunk.** All 16 branches on one ``BUFx16f`` beside the
  register tree's first buffer: the trunk alone took 25 ps at FF, and the far
  macros and the east station could not reach their leads. One trunk per part
  of the die, and the stations on the root net, took that back.
- **Repeaters every 45 um.** Most of a stage's delay is the buffer's own, so
  shorter stages made the far branches slower; 75 um stages replaced them.
- **Branch repeaters placed along the line, the first 45 um from the trunk.**
  The trunk then drove 16 wires of 45 um and the far branches arrived 30 to
  40 ps late.
- **A uniform target of 62 ps at FF with SLVT branches.** The SLVT branches
  grow less from FF to SS than the register tree, so the leads at SS reached
  139 ps and hold at the macro outputs failed at SS: 1,074 hold cells at
  global route on paths from the macro outputs. The target then came from each
  macro's lower end (B), and the branches became LVT first (C).
- **Trim with delay buffers of one flavor.** Steps of 15 ps with a window of
  8 ps oscillated; the flavor steps of 2 to 6 ps converge.
- **Leads trimmed only at the clock tree stage and global route.** The layout
  between B and C, with LVT-first branches and the targets of C, but no trim
  before the ECO: the routed wires moved the leads of lanes 4 and 5 about
  12 ps down (46.1 and 48.1 ps at FF on the final layout), and the macro
  inputs kept 245 hold cells (1,833 in all, leakage 36.63 uW). The trim before
  the ECO, which may take a delay buffer out, brought them back (C).
- **A lower-end error at 8 ps short of the target.** It stopped the stage for
  the encoder store, whose branch is all SLVT and still 6 ps short of its
  target, though 10 ps above its lower end; the stage now stops only under the
  lower end.

- **Mover threshold of 18 ps for the spread.** With other registers joining
  the mover from 18 ps (in place of 22 ps) from the mean at SS, the mover again
  found none at the clock tree stage, and the clock tree database came out the
  same byte for byte, so the spread does not form there. Taken back.

Open
====

- The register arrival spread at FF is 31.2 ps against 30 ps. It grows after
  the tree, with repair and the routed wires; the mover found no register
  beyond its thresholds at the clock tree stage.
- Standard-cell leakage at TT is 37.33 uW against release 1.2's 33.47 uW. 39
  of the 66 cells of the early branches are SLVT, and the threshold-voltage
  stage leaves the clock network alone. The far branches need SLVT to reach
  their leads from the root.
- The encoder store's lead at FF is 49.1 ps, 0.5 ps over its lower end: it
  is the farthest macro from the root and its branch is all SLVT.
- Hold at the macro outputs at SS bounds the leads from above; the lead at SS
  is about twice the lead at FF.
- The east station is 99.9 ps ahead of the mean at SS and 52.6 ps at FF on the
  final layout (release 1.2: 130.7 and 67.2 ps); the specification's
  Through-bus stations text still describes the climb of release 1.2.
- Spare cells were not in these layouts; the scan re-cut and the mover leave
  flops outside the chains where they are, which these layouts did not test.
