First placement at 1.0 GHz (r02)
================================

The first full pass through placement, at commit ebd5539 with ROTATORS set to 3, ran
synthesis, the 2:1 floorplan at 53% starting utilization, macro and pin placement, the
scan-flop swap, the power grid, timing-driven global placement with a setup repair, and
detailed placement, on 8 threads.

Results at SS with 5% derates, 30 ps setup uncertainty and ideal clocks, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 291.06 x 145.53 um (die 295.38 x 149.85 um)
   * - Starting utilization
     - 52.9% (floorplan report)
   * - Placed utilization
     - 57.2% (cells 10,373 um2, macros 13,858 um2)
   * - Scan flops
     - 15,226 (4 reset-synchronizer flops stay plain)
   * - Setup WNS / TNS (core_clk, func)
     - +40.7 ps / 0
   * - Hold worst slack
     - +11.2 ps

Before the setup repair after global placement was added, the worst path ran from the
assembler's last pipeline register through the XGEM header HEC into the trailer's BIP
register, at -16 ps. The floorplan check passed all twelve items, and failed ``macro_band``
on a copy with the first queue macro turned, as it must.

Not checked in this run: scan chains (stitched in a later stage), the clock tree, routing
and anything after it.
