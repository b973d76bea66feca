=================================================
r21: baseline of release 1.2 and causes of hold
=================================================

Run r21 lays out the rolled-in design of commit 7a698ce (the release 1.1
function in ``rtl/`` and ``tb/``) with the release flow unchanged, by
``make gds`` at 8 threads, and counts its cells with ``make cell-roles`` of
commit 2df55b7. The same script was run on the routed layouts of releases 1.0
and 1.1 as they stand. No sign-off was run on the baseline.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r17 layout)
     - Baseline (r21)
   * - Placed standard cells, without fill and taps
     - 70,312
     - 69,619
   * - Hold repair cells
     - 10,513
     - 10,329
   * - into macro inputs
     - 6,506
     - 5,956
   * - on scan hops
     - 2,246
     - 2,158
   * - from input ports
     - 680
     - 1,176
   * - register to register
     - 1,081
     - 1,039
   * - chains feeding several classes
     - 165
     - 220
   * - Setup and slew repair cells
     - 4,934
     - 4,704
   * - LVT / RVT / SLVT
     - 69,592 / 0 / 720 (SLVT 1.02%)
     - 68,476 / 0 / 1,143 (SLVT 1.64%)
   * - Standard-cell leakage at TT, workload activity
     - 116.71 uW
     - 121.87 uW
   * - Standard-cell internal and switching power at TT
     - 17.066 and 12.801 mW
     - 16.765 and 12.820 mW
   * - Setup at SS, hold at FF (flow, final stage)
     - +86.4 and +7.6 ps (sign-off, r17)
     - +69.7 and +7.4 ps
   * - ``power_mw`` (sign-off)
     - 90.79 mW (r17)
     - not run

The pins differ from release 1.1's: the pin placer follows the netlist, and
the rolled-in netlist has the six flops of release 1.1 in a new place. The
chains hold 1,110 to 1,111 flops (chain 0 also the lockup latch), so the
imbalance of release 1.1 (review row H4) goes with the roll-in.

Causes
======

Macro inputs
------------

The memories' Liberty views give 50 ps of setup and 50 ps of hold on every
input, 218 ps of clock-to-output, and the constraints derate them by 10% each
way. The flow hangs each macro on a buffer fed from the input net of its
nearest leaf, so the macro is clocked with its registers or a little after
them. A typical path at FF, after repair (prefetch lane 1, address bit 3):

::

    173.07 ^ u_prefetch.g_queue[1].u_lane.macro_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     35.23  208.30 ^ .../QN
     16.72  225.03 ^ hold12841/Y (BUFx4_ASAP7_75t_L)
     18.78  243.81 v _055773_/Y (INVxp67_ASAP7_75t_L)
            245.37 v u_prefetch.g_queue[1].u_lane.u_sram.u_macro/addr_in[3]
    191.62 ^ u_prefetch.g_queue[1].u_lane.u_sram.u_macro/clk
      8.00  clock uncertainty
    -18.71  clock reconvergence pessimism
     50.00  library hold time
     14.46  slack (MET)

The macro's clock arrives 18.6 ps after its register's. Without the hold
buffer the path misses by about 2 ps here and by up to 45 ps on the data
inputs, which have no inverter, so hold repair puts one to five LVT buffers of
8 to 17 ps on each of the 1,500 macro data, mask and address inputs. The
inputs have 422 to 695 ps of setup slack at SS and the outputs 558 to 687 ps,
both with those buffers in place, so the macros can be clocked well ahead of
their registers.

Scan hops
---------

Of 17,747 scan hops, 15,747 stay on one leaf and 24 of them need a hold
buffer. Of the 1,986 hops between leaves, 1,555 need one, 1,078 of them one
buffer and the rest two to eight. A hop between leaves sees the derates on
the two clock paths below their common point, which outweigh the 31 to 35 ps
of a scan flop's clock-to-output at FF. The chains are stitched by location
before the tree exists and ordered leaf by leaf only within each chain, so a
leaf's flops are spread over about two chains.

Port inputs
-----------

About 240 data inputs (AHB, ``xgem_*``, ``bwm_*``, ``rpt_*``) arrive with no
delay beyond the mean clock arrival, and their registers are clocked near the
mean. The register's hold time, the 8 ps uncertainty and the late derate on its
clock path exceed what the port buffer and the wire give, so the 1,176 hold
cells come to about five LVT BUFx2 a bit. The worst ends after repair, at FF
in the functional mode (``make hold-report``):

::

    port inputs           17.8  hwdata[6] -> u_regs.u_slave.hwdata_q[6]$_DFF_P_/D
    into macros           11.1  u_assembler.ploam_write_data[4]$_DFF_P_/QN -> .../u_ploam_store.u_macro/wdata_in[4]
    register to register  10.5  u_prefetch.g_queue[1].u_lane.gather_word[44]$_DFF_P_/QN -> .../slot_word_n[44]$_DFF_P_/D
    scan hops              7.4  u_engine.count[0]$_SDFFE_PP0P_/QN -> u_engine.count[8]$_SDFFE_PP0P_/SI

Register to register
--------------------

Short paths between flops on different leaves, mostly in the assembler's
pipeline and the AHB slave's registers, where the skew between leaves and
the derates exceed a flop's clock-to-output.

Repair cell and threshold voltage
---------------------------------

Hold repair takes BUFx2 and BUFx4 in LVT (6,388 and 3,941), the only
buffers that the flow allows it. An LVT BUFx2 gives about 11 ps at FF. The
platform's delay cells (HB1xp67 to HB4xp67) are barred with every ``xp``
cell, and the flow reads no RVT library, so every cell is LVT or SLVT while
setup has 70 ps of slack at SS.

Logs
====

``build/layout/*.log`` of the baseline; the cell roles tables in
``build/checks/cell_roles.txt`` of each layout; ``make hold-report`` on the
baseline for the worst ends by class.
