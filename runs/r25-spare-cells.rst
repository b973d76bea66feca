=====================================
r25: spare cells in the base layers
=====================================

Run r25 adds the spare modules of release 1.3 (specification, Release 1.3,
Spare cells) to the release 1.2 flow and builds the layout to GDS at 4
threads, with the clock structure still that of release 1.2. A new stage
``flow/spares.tcl`` (database ``3_1_spares``) runs between scan stitching and
detailed placement. ``make cell-roles`` gained a spare role, and a subset of
the sign-off was run on the layout.

The stage
=========

Each module is 12 RVT cells in one row: SDFHx1, AND2x2, two NAND2x1, two
NOR2x1, AO22x1, INVx1, INVx2, INVx4, TIEHIx1 and TIELOx1, named
``spare_NNN_KIND``. The stage finds the rows, the macros and their halos, the
blockages and the six macro channels by query, and places a module at each
point of a lattice of 25 by 12.5 um (alternate rows offset) whose row span is
free. A register more than 40 um from every module then gets a module of its
own. Every input is tied through the module's tie cells, outputs stay open,
the flop's clock joins ``core_clk`` ahead of the tree, and the gates and ties
are dont-touch.

::

    spares: channel between u_prefetch.g_queue\[6\].u_lane.u_sram.u_macro and u_prefetch.g_queue\[7\].u_lane.u_sram.u_macro, 12.0 um wide
    spares: module 95 for u_prefetch.g_queue\[6\].u_head.g_entry\[2\].entry_register\[0\]$_DFF_P_, 42.9 um from the nearest module before
    spares: 96 modules of 12 cells (95 on the lattice, 43 lattice points of 138 dropped), 116.2 um2, 6 channels kept clear

Two first attempts failed and were mended before the run:

- The pattern store and the base-matrix store face each other across 34 um
  of the east region, which the first query took for a channel. A channel is
  now at most 20 um wide.
- Detailed placement stopped on a padding check (DPL-0011, 24 cells): modules
  abutted taps and station flops. Each module now keeps two sites free on
  either side.

A BUFx4f was planned as the repeater. The clock-tree stage removes every
buffer without a load after its scan re-cut, and stops with ODB-0362 on a
dont-touch one, so the module carries INVx2 and INVx4 in its place.

Checks
======

``make cell-roles`` on the final layout:

::

    Spare modules, complete                            96
    Spare area, of the standard-cell area           116.2 um2 of 11510.7 um2 (1.01%)
    Farthest register from a complete module         39.8 um (u_prefetch.g_queue[2].u_head.g_entry[1].entry_register[38]$_DFF_P_, module 007)
    Spare inputs tied within their module            1920 of 1920
    Spare outputs without a load                     1152 of 1152
    Spare flops clocked by core_clk                    96 of 96
      leakage of the spare cells                       0.09 uW
      internal and switching of the spare cells       0.116 mW
    PASS cell_roles: 195801 standard cells, 1629 hold repair, leakage 35.20 uW, switching 14.144 mW, SLVT 2.28%, 96 spare modules (1.01% of the area), farthest register 39.8 um

The first run of the check failed, because the 960 open outputs of the spare
gates have no net and counted as nets without parasitics (1,316 of 64,235,
over the bound of 1%). The check now leaves them out (356 remain).
``make cell-roles-spare-fault`` moved every spare cell to the south-west
corner of a copy of the DEF and was caught:

::

    FAIL cell_roles: farthest register from a spare module (um) 419.9 over the bound 50
    caught: cell_roles fails on every spare module moved to one corner

Other checks on the same layout: ``make equivalence`` (placed netlist against
the RTL) EQUIVALENT, ``make check-floorplan`` PASS with both faults caught
(``17763 scan flops, 96 spare flops``), ``make scan-shift`` PASS (16 chains
of 1,110 to 1,111 flops, 18,813 bits), ``make four-state``, ``make
check-slvt`` and ``make check-tbus-flops`` PASS, ``make cell-roles-fault``
caught, and ``make early`` SIGNOFF PARTIAL with placement, constrained,
exceptions and sdc passed. The scan check and the floorplan check leave spare
flops off their chain counts. A second build of the same commit gave the same
final DEF.

``signoff run --only structure,equiv,rtl,crossings,slack,electrical,clocks,constrained -j 4``
(15 min): SIGNOFF PARTIAL with all eight passed, setup +33.2 ps at SS and
hold +11.8 ps at FF. The worst setup path is chain 0's lockup latch into
``u_output.g_set[1].g_word[1].word[6]`` (review row J4), and the port-register
skew at SS is 20.7 ps. No check was seen to misjudge a spare: the structure
check accepts the open outputs and tied inputs, and the clock check counts the
96 spare flops among the register clock pins, as they are.

Figures against release 1.2
===========================

Run r25b is a probe, not committed: the same flow with the lattice moved by
half a step east (91 modules). It shows how far the layout moves when the
spares move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - r25
     - r25b
   * - Hold repair cells (macro inputs, register to register)
     - 2,359 (638, 1,056)
     - 1,629 (136, 762)
     - 2,991 (256, 1,840)
   * - Standard-cell leakage at TT, workload activity
     - 33.47 uW
     - 35.20 uW
     - 33.89 uW
   * - Leakage of the spare cells
     -
     - 0.09 uW
     - 0.09 uW
   * - Standard-cell power at TT (``make cell-roles``)
     - 29.12 mW
     - 31.41 mW
     - 29.27 mW
   * - Clock tree cells, clock power at TT
     - 1,414, 3.43 mW
     - 1,491, 3.69 mW
     - 1,464, 3.83 mW
   * - RVT / LVT / SLVT
     - 55,132 / 5,831 / 1,337
     - 55,311 / 6,020 / 1,429
     - 56,824 / 5,660 / 1,364
   * - Setup at SS, sign-off
     - +37.8 ps
     - +33.2 ps
     - not run
   * - Setup at SS, final stage of the flow
     - +33.8 ps
     - +23.3 ps
     - +27.6 ps
   * - Hold at FF, sign-off
     - +12.6 ps
     - +11.8 ps
     - not run
   * - Workload power (``power_mw``), sign-off
     - 89.24 mW
     - 89.57 mW
     - not run

The spares bring 77 and 50 clock buffers, 0.26 and 0.40 mW of clock power
and 0.1 mW in their flops. Sign-off's ``--only power`` (7 min) read 89.57 mW
on r25, 0.33 mW over release 1.2 and over the release 1.3 target, which is
about what clocking the 96 spare flops costs. The rest of each difference
moves with the lattice. Hold cells went down by 730 in r25 and up by 632 in
r25b, and standard-cell power at TT rose by 2.3 mW in r25 (combinational
logic) and by 0.16 mW in r25b. Both runs read leakage above release 1.2's
33.47 uW by more than the spares' own 0.09 uW, because the threshold-voltage
stage kept more LVT and SLVT cells to hold its floor of 35 ps. The final
stage of the flow read phy_data[35] at +23.3 ps in r25, where sign-off read
+33.2 ps for the whole design, because the two sessions take different
reference registers for the port budgets.

Not checked here
================

- The release targets for leakage (33.47 uW) and power (89.24 mW) are
  missed on this layout, and the hold-cell targets are met only in r25; they
  wait for the clock-structure changes of release 1.3.
- The threshold-voltage stage does not yet leave out ``spare_*``; the 96
  spare flops stayed RVT here because no timed path passes through them.
- DRC, LVS, routing, antennas, IR drop and the sign-off's placement check on
  the routed layout were not run. The abstract and timing models were not
  rebuilt, and the bus plan and the model comparison were not run.
- No metal-only change was made or routed, so the incremental route stage and
  the base-layer comparison of the specification are untried.
