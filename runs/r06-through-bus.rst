======================================
r06: through-bus stations and hold ECO
======================================

Run r06 is a series of layouts of the landed RTL (914a27d, ``ROTATORS`` = 3)
on the frozen outline, made to find why the through bus carried far more
repeaters than its length needs, and to fix it. Each step was judged on the
routed layout with the bus plan. The flow changes landed in commits c94b8f1
(frozen outline), b1f525f (stations and bus plan) and 2edfe9d (hold ECO).

Cause
=====

The bus plan of r05 gave 652 repeaters from ``tbus_in`` to the east station
and 340 from the west station to ``tbus_out``, for 144 bits. Tracing single
bits through the routed netlist showed two causes.

- The placer spread the station flops over the whole die. ``east_q[143]``
  stood at (61, 147) um, on the far side of the die from its pin at
  (296, 78) um, and ``west_q[0]`` at x = 115 um. The router buffered these
  long wires.
- Where an east-station flop stood near its pin, its input still had four or
  five hold buffers. ``tbus_in`` has no delay beyond the mean clock arrival,
  and at FF the capture clock reads late by the 5% derate while the
  reference reads early::

      167.51   input external delay (mean arrival, early)
      229.54   data arrival time  (port buffer and four hold buffers)
      197.00   east_q[1]/CLK      (late)
      211.90   data required time (8 ps uncertainty, 6.9 ps library hold)

Fix
===

- Each station is a fixed column with bit i in the row at its pins' height,
  east and west next to their pins and the middle one in the band's gap.
- The through-bus nets are routed on M5 and M6, the planned pair.
- The east station is clocked from the tree above its leaves and listed as
  an offset. Going up three levels (29 ps ahead at FF) still left 1.65 hold
  buffers a bit. Four levels (65 ps) cleared the input, but moved the padding
  to the next hop (503 repeaters), since the east station then launched
  early into a middle station on time. Clocking the middle station two levels
  up as well keeps that hop's hold without padding.

.. list-table:: Through-bus repeaters by segment (routed, bus plan)
   :header-rows: 1

   * - Layout
     - tbus_in to east
     - east to middle
     - middle to west
     - west to tbus_out
     - Hold at FF into east (ps)
   * - r05, stations placed freely
     - 652
     - 169
     - 216
     - 340
     -
   * - stations fixed, east three levels up
     - 382
     - 318
     - 203
     - 289
     - 17.5
   * - stations fixed, east four levels up
     - 144
     - 503
     - 203
     - 290
     - 40.5
   * - stations fixed, east four and middle two levels up (kept)
     - 144
     - 318
     - 203
     - 289
     - 39.1

In the kept layout the input segment has only the port buffer. Every other
segment has one inverter a bit behind the flop's inverted output (ASAP7's
scan flop has only QN), the west end has the port buffer, and the 170 um hop
from the east station to the middle one has about one repeater a bit for
slew.

Hold on the routed wires
========================

The estimates before routing were optimistic for the queue macros' enables
and addresses, and the routed layout read -4.1 ps of hold at FF. A scripted
ECO on the routed database (``flow/eco.tcl``) reads the extracted parasitics
at each corner, adds buffers only where hold misses, and routes again only
the nets whose pins changed (505 nets, 257 buffers, 0 router violations).

.. list-table:: Flow figures of the kept layout
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - routed, before the ECO
     - +111.4
     - -4.1
   * - after the ECO (final)
     - +111.3
     - +8.4

A partial sign-off run on this layout (``--only
slack,electrical,clocks,sdc,constrained``) passed: setup slack +117.6 ps at
SS, hold slack +8.4 ps at FF, port skew 18.6 ps with the 144 east-station
registers listed as clocked apart, clock slew 48.4 ps. The clock skew figure
rose from 57.7 ps (r05) to 142.6 ps, since the two early branches are part of
the tree on purpose. The rest of the sign-off was not run on this layout; the
RTL changes of items F1 and F2 came next.
