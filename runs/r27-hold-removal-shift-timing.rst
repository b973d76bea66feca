==============================================
r27: hold cell removal and shift-mode timing
==============================================

Run r27 lays out the release 1.2 function with the release 1.2 flow and three
changes: the shift constraints hold the scan flops' SE pins instead of
``scan_en``, the threshold-voltage stage finds the synchronizer stages by
structure and recovers the ``scan_en`` tree, and a new stage (5_5) removes the
hold cells that the threshold-voltage stage left without work. The layouts were
built at 4 threads (about 3.5 minutes from synthesis to GDS). The spare cells
and the clock-structure changes of release 1.3 are not in these layouts. The
final layout is that of commit 31c4065. Sign-off ran the timing groups
alone (``--only slack,electrical,sdc,constrained,exceptions,clocks``) and
``--only power``.

Shift-mode timing
=================

Release 1.2 held ``scan_en`` at 1 on its port in shift. The PDK's clock-gate
view has its rising CLK to GCLK arc only as the default arc, and a falling arc
under ``ENA+(!ENA*SE)``. OpenSTA 3.1.0 and openroad 26Q2 take that condition as
met when SE is at 1 and disable the default arc, so no rising edge reaches the
flops behind the gates. ``report_edges`` in openroad on release 1.2's layout:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 10.12:11.15
      v -> v 10.58:11.81

The layout tool's timer keeps the default arc on the same database and timed
every hop. Sign-off reads its own copy of the view without the condition, so
it timed every hop too. Scan inputs with a hold path in shift at FF, on release
1.2's final layout:

.. list-table::
   :header-rows: 1

   * - Timer
     - ``scan_en`` at 1 on its port
     - SE pins of the scan flops at 1
   * - OpenSTA 3.1.0 (``sta``)
     - 4,331 of 17,763
     - 17,763 of 17,763
   * - openroad 26Q2
     - 4,331 of 17,763
     - 17,763 of 17,763
   * - Layout tool (threshold-voltage stage)
     - 17,763 of 17,763
     - 17,763 of 17,763

The constraints now set the case on the SE pins of every edge-triggered
register that has one, spare flops excepted, and the gates' SE stays free. Both
crossing hops are then timed under the shift clocks. Sign-off on the final
layout of this run:

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at SS
     - Hold at FF
   * - ``scan_lockup_0`` to ``u_prefetch.g_queue[5].u_lane.gather_word[60]``
       (hclk to core_clk)
     - +4,823.8 ps
     - +5,006.4 ps
   * - ``u_prefetch.g_queue[0].u_head.g_entry[2].entry_register[23]`` to
       ``u_regs.u_slave.u_core_ready_sync.second_q`` (core_clk to hclk)
     - +9,606.8 ps
     - +113.5 ps

A hop behind clock gates in sign-off's shift-mode hold report at FF
(``hold.rpt``, final layout): ``u_regs.u_slave.held_write`` launches through
``u_held_gate``, ``u_regs.u_slave.bridge_write`` captures through
``u_bridge_gate``, and the hop keeps +14.1 ps.

::

    Endpoint: u_regs.u_slave.bridge_write$_DFF_P_
         1    1.1760    0.0085    0.0091    0.1118 ^ u_regs.u_slave.u_held_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                        0.0155    0.0001    0.1627 v u_regs.u_slave.bridge_write$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
         1    1.4126    0.0100    0.0119    0.1166 ^ u_regs.u_slave.u_bridge_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                                            0.0141   slack (MET)

Sign-off's sdc, constrained and exceptions checks passed with the case on the
SE pins, on the layout with the new constraints alone and on the layout with
the removal stage at a guard of 2 ps (both 6 of 6 timing groups).
``make hold-report`` now fails when a scan input has no hold path.
``make hold-report-fault`` puts the case back on the port in a copy of the
constraints, and the check failed there:

::

    FAIL hold_report: 13432 scan hops have no hold path
    caught: hold_report fails on scan_en held at 1 on its port in shift

The threshold-voltage stage stops in the same way. Since the layout tool times
every hop under either form, its stop was seen to fail on another bad input, a
copy of the constraints with a hold false path to one scan input:

::

    vt: 17762 of 17763 scan hops timed for hold in shift
    Error: vt_recover.tcl, 103 vt: 1 scan hops have no hold path in shift

Threshold-voltage stage
=======================

- **Synchronizers by structure.** The stage takes as first stage a register
  that captures from a register of another clock and whose output reaches the
  data pin of exactly one register and no port or macro, and that register as
  second stage. A register whose asynchronous clear comes from a port is a
  reset-synchronizer stage, and every latch is a lockup latch. It found the 11
  cells that the name match kept: the three two-flop synchronizers, the two
  reset synchronizers and ``scan_lockup_0``. The name match had also kept the
  reset synchronizers' two tie cells. Of the 85 registers that capture from
  the other clock, the other 82 (the bridge's command and read-data registers
  and three control registers of the AHB slave) reach a port or more than one
  register, so they are not taken as synchronizers.
- **The scan_en tree.** With the case on the SE pins, the shift scenes time the
  tree's slews, so the stage no longer keeps its cells. Its 451 cells went from
  339 LVT and 112 SLVT to 449 RVT and 2 LVT, with the worst slew at SS from
  277.2 to 271.5 ps (the stage gives a driver back its flavor above 300 ps).
  Under the release 1.2 constraints the stage read at most 112.3 ps on the
  same tree, and after recovery 109.6 ps where the real figure is over
  270 ps, which is why release 1.2 kept the tree.
- **Spare cells.** Cells named ``spare_*`` keep their flavor (none are in
  these layouts).

The stage's own leakage at TT fell from 28.71 to 27.07 uW, and setup at SS and
hold at FF after the stage were unchanged (+35.0 and +11.8 ps).

Hold cell removal
=================

The stage 5_5 (``flow/hold_removal.tcl``) is described in the specification
(Release 1.3). Its log on the final layout:

::

    removal: hold cells by class before: macro 638 scan 107 port 558 register 1056
    removal: 1779 candidates, 1254 chosen: macro 254 scan 55 port 0 register 945
    removal: 1254 cells removed, 1227 nets to route again
    removal summary after   setup at SS 35.0 ps, hold at FF 11.8 ps (func 11.8, shift 11.8), hold at SS 32.7 ps
    removal: hold cells by class after: macro 384 scan 52 port 558 register 111
    removal: slew and capacitance violations before 0, after 0

The router took the 1,227 joined nets with no violation left and no antenna
violation, and the stage took 59 s. The 384 cells left at macro inputs sit one
to a pin (no chains are left), 128 on each of prefetch lanes 4 and 5, 56 and 45
on lanes 0 and 1, 14 and 12 on the allocation tables and one on the encoder
store. On the final netlist the equivalence check with the RTL (``make
equivalence-final``, EQUIVALENT in 11 s) and ``make scan-shift`` (16 chains,
18,813 bits checked after 2,286 shifts) passed.

Attempts that failed
--------------------

- **No setup guard.** The first version left the driver of a removed cell
  unchecked. It removed 1,686 cells and stopped on its own check:
  ``u_assembler.work_bytes[12]$_DFF_P_/D`` fell to 34.6 ps of setup at SS,
  under the floor of 35 ps, as the driver took the removed cell's loads. The
  paths through the driver now need 40 ps.
- **Cells on port paths removed.** The second version removed 1,678 cells (299
  on port inputs) and passed its own checks with 7.0 ps of hold at FF, on
  constraints read before the removal. The final stage read 2.9 ps, at
  ``u_engine.bwm_record_q[35]`` from the port ``bwm_record[35]``, timed from
  ``u_regs.u_registers.g_qmap[0].map_q[13]`` (clock at 169.7 ps at FF), the
  register that it chose as nearest the mean clock arrival. The port budgets
  count from that register, which each session chooses on its own wires, so
  a port path's hold moves between sessions. The register that the stage had
  chosen was not recorded. Cells on paths from input ports or to output ports
  now stay, and the stage reads both modes again on the new wires before its
  checks.

- **A guard of 2 ps.** With 2 ps over the floor the stage removed 1,368
  cells and left 991 (macro inputs 324, scan hops 34, port inputs 558, register
  to register 75). On this layout sign-off read +8.6 ps of hold at FF and
  +37.8 ps of setup at SS, the leakage at TT was 30.12 uW and ``power_mw``
  89.19. On the copy with the spare cells (below), though, sign-off read
  +5.5 ps at ``u_output.phy_data[54]$_SDFF_PP0_/D``, whose hold cell
  ``hold9501`` the stage had removed, where the flow read +8.2 ps. Over the
  endpoints that sign-off reads under 30 ps at FF, the flow's timing reads
  0.6 ps more on average and up to 4.9 ps (this layout) and 5.5 ps (the copy)
  more at single endpoints. The stage's own timing reads both corners on one
  extraction. The guard is now 6 ps.
- **Neighbours of rerouted nets.** On a copy of the flow with the spare cells
  (below) the stage stopped on ``u_assembler.bip[0]$_DFFE_PP_/D`` at 34.7 ps
  of setup at SS, a path that sat at the floor and passes no removed cell's
  driver, so the rerouted wires beside it had moved it. The stage now gives
  the longest cells of such a path one faster flavor before its checks. There
  it took two cells in two rounds and passed. On the final layout of this run
  it finds nothing to do.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 flow (r24)
     - Shift constraints and stage changes
     - and hold cell removal (final)
   * - Hold cells: macro inputs, scan hops, port inputs, register to register
     - 638, 107, 558, 1,056
     -
     - 384, 52, 558, 111
   * - Hold cells in all
     - 2,359
     - 2,359
     - 1,105
   * - Standard-cell leakage at TT, workload activity (``make cell-roles``)
     - 33.47 uW
     -
     - 30.12 uW
   * - RVT / LVT / SLVT (the middle column from the stage's summary)
     - 55,132 / 5,831 / 1,337
     - 55,583 / 5,492 / 1,225
     - 54,371 / 5,467 / 1,208
   * - Final stage: setup at SS, hold at FF (functional mode)
     - +33.8, +11.8 ps
     - +33.8, +11.8 ps
     - +33.8, +11.8 ps
   * - Sign-off: setup at SS, functional and shift
     - +37.8, +702.2 ps
     - +37.8, +702.2 ps
     - +37.7, +702.2 ps
   * - Sign-off: hold at FF, functional and shift
     - +12.6, +12.6 ps
     - +12.6, +12.6 ps
     - +11.9, +11.9 ps
   * - Workload power (``power_mw``), sign-off
     - 89.24 mW
     -
     - 89.19 mW
   * - Scan hops timed for hold in shift (openroad)
     - 4,331 of 17,763
     - 17,763 of 17,763
     - 17,763 of 17,763

``make hold-report`` on the final layout gives the same worst hold at FF by
class in both modes: port inputs +14.5 ps, into macros +18.2 ps, register to
register +12.9 ps and scan hops +11.8 ps.

The release 1.2 column is this flow's own rebuild of release 1.2, which gave
the figures of r24 (2,359 hold cells and 33.47 uW from ``make cell-roles``);
its sign-off figures are those of the release 1.2 sign-off's reports. Sign-off
passed ``slack``, ``electrical``, ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` on the middle layout and the guard-2 layout, and ``slack`` and
``electrical`` on the final one. ``make cell-roles`` was not run on the
middle layout.

With the spare cells
====================

A probe, not committed: the spare-cell flow of run r25 with the changes of
this run, built in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares alone (r25)
     - Spares and this run
   * - Hold cells: macro inputs, scan hops, port inputs, register to register
     - 136, 74, 657, 762
     - 116, 40, 657, 173
   * - Hold cells in all
     - 1,629
     - 986
   * - Standard-cell leakage at TT, workload activity
     - 35.20 uW
     - 31.41 uW
   * - Spare cells kept by the threshold-voltage stage
     -
     - 1,152 (96 modules)
   * - Setup at SS, final stage
     - +23.3 ps
     - +23.3 ps
   * - Setup at SS and hold at FF, sign-off (``--only slack,electrical``)
     - +33.2, +11.8 ps
     - +33.8, +10.3 ps

The spare cells have the same master and place from detailed placement to the
final DEF, and their leakage stays 0.09 uW. The final stage reads +23.3 ps at
``phy_data[35]`` with or without the removal stage (a final stage run straight
from the threshold-voltage stage gave +23.3 ps), for the cause that r25 gives:
the final session takes another reference register for the port budgets than
the stages before it. The stage's setup touch-up took two cells there.

Timing models
=============

``make views`` rebuilt the three models from the final layout (not
committed). In the shift model ``scan_en`` now has setup and hold checks
against ``core_clk`` and ``hclk``, the clock-gating checks at the gates' SE
pins, where release 1.2's model had none. ``test_mode`` stays without arcs.
The other tables differ from the committed models with the layout.

Not checked here
================

- The whole sign-off (gate simulation, equivalence, DRC, LVS, IR and the
  goals) was not run.
- The removal stage was run on the release 1.2 clock structure only. With the
  longer macro clock lead of release 1.3, fewer hold cells reach it.
- The second crossing hop has no lockup latch, and its hold at FF rests on the
  tester's two clock edges arriving within about 100 ps of each other.
