========
Bus plan
========

Four long buses cross Penichel-UTC. The through bus carries the downstream
decoder's 144 bits from the east edge to the west edge over the macro band.
The payload runs the other way, from the prefetch buffer in the north strip to
the encoder in the east region, and on to the PHY port registers at the east
edge. The table side of the engine and the pattern store sit at the east end
of the north strip and feed the start path at the east edge. Each bus is cut
into segments at its register stations.

All figures below are from run r11, the closing sign-off on the routed layout
of commit d332a96.

Segments
========

Stations are counted in flops (or pins at a port). The planned pair is the
layer pair of the Long buses section of the specification. "On plan" is the
share of the segment's routed wire that lies on that pair, and the largest
layer is the one that carries most of it. Repeaters are the buffers and
inverters between the two stations. Setup slack is the worst at SS, hold slack
the worst at FF, both in ps.

.. list-table:: Bus plan, run r11 (commit d332a96)
   :header-rows: 1
   :widths: 13 20 18 7 7 9 9 8 8

   * - Bus
     - Segment
     - Stations
     - Planned pair
     - On plan
     - Largest layer
     - Repeaters
     - Setup, SS
     - Hold, FF
   * - Through bus
     - ``tbus_in`` to east station
     - 144 pins to 144 flops
     - M5/M6
     - 97%
     - M6, 93%
     - 144
     - +262.2
     - +35.0
   * - Through bus
     - east to middle station
     - 144 flops to 144 flops
     - M5/M6
     - 99%
     - M6, 89%
     - 334
     - +654.7
     - +17.6
   * - Through bus
     - middle to west station
     - 144 flops to 144 flops
     - M5/M6
     - 99%
     - M6, 91%
     - 155
     - +638.2
     - +19.1
   * - Through bus
     - west station to ``tbus_out``
     - 144 flops to 144 pins
     - M5/M6
     - 91%
     - M6, 77%
     - 325
     - +279.6
     - +49.8
   * - Buffer to encoder
     - read heads to the registers they feed
     - 3,072 flops to 576 flops
     - M4/M5
     - 33%
     - M6, 22%
     - 186
     - +192.0
     - +56.8
   * - Buffer to encoder
     - assembler output to encoder input
     - 80 flops to 160 flops
     - M4/M5
     - 46%
     - M4, 40%
     - 55
     - +669.1
     - +18.6
   * - Encoder to PHY
     - encoder output to line FIFO
     - 66 flops to 2,080 flops
     - M2/M3
     - 28%
     - M4, 33%
     - 189
     - +551.8
     - +46.3
   * - Encoder to PHY
     - line FIFO to PHY port register
     - 2,080 flops to 65 flops
     - M2/M3
     - 53%
     - M3, 29%
     - 182
     - +359.3
     - +58.9
   * - Tables to output stage
     - table read register to engine
     - 49 flops to 211 flops
     - M4/M5
     - 38%
     - M6, 38%
     - 140
     - +133.8
     - +14.2
   * - Tables to output stage
     - pattern read word to pattern registers
     - 32 flops to 256 flops
     - M4/M5
     - 50%
     - M5, 27%
     - 35
     - +706.2
     - +27.8

The stations of each segment are these registers:

- Through bus: the port pins and the three station columns ``east_q``,
  ``middle_q`` and ``west_q`` of ``u_through_bus``.
- Read heads: the entries of the eight show-ahead heads (three 128-bit slots a
  queue), and every register that takes a head word in the next cycle.
- Assembler to encoder: the assembler's output register (data, valid, first,
  last, K and puncturing) and the encoder's input and skid registers.
- Encoder to PHY: the encoder's line output register, the 32 entries of the
  line FIFO (64 data bits and a last flag each), and ``phy_data`` with
  ``phy_valid``.
- Tables: the engine's record register after the table read, and every
  register that it feeds in the next cycle. Patterns: the output stage's
  pattern-store read word and its two pattern sets of four 32-bit words.

Only the through bus is held to its pair. The routing stages restrict its nets
to M5 and M6, and the bus plan fails if any of its segments has less than 90%
of its wire there. The lowest share in r11 is 91%, on the west station to
``tbus_out``, close to that floor. For the other buses the pair is the
plan, and the table shows how far the router kept to it. The read-head and table
segments carry much of their wire on M6 in the north strip, away from the
through bus over the macro band.

Through-bus stations
====================

The through bus has three register stations and no reset, so ``tbus_out`` at
edge k + 3 equals ``tbus_in`` at edge k on every bit. Bit i of ``tbus_in`` and
of ``tbus_out`` sit on M6 at the same height on their edges, at
5.0 + 0.512 x i um from the bottom of the die, so the bus runs straight across
the band.

- Each station is a column of 144 flops, fixed before global placement, with
  bit i in the row at the height of its pins.
- The east column stands 6 um inside the east edge and the west column 4 um
  inside the west edge. The middle column stands in the middle of the 15 um
  gap between the second and third pair of queue macros.

Left to the placer, the station flops spread over the whole die. In run r05
the four segments then carried 652, 169, 216 and 340 repeaters, 1,377 in all,
for long wires and hold padding (run record r06, section Cause). With fixed
columns r11 has 958.

The east station is clocked early. ``tbus_in`` has no external delay beyond
the mean clock arrival, and at FF the 5% derates on the launch and capture
clock paths alone exceed what the port wire gives. A station clocked at the
mean arrival needed two to four hold buffers a bit. The east station therefore
takes its clock from the tree four levels above its leaves, about 65 ps ahead
of the mean at FF and 120 ps at SS (run record r06, section Fix). The sign-off
configuration lists it as an offset, so the sign-off command does not hold
those 144 registers to the mean arrival. The input keeps +262.2 ps of setup
at SS in r11. With the east station alone early, the padding moved to the
hop from east to middle (503 repeaters in r06), so the middle station is
clocked two levels above its leaves as well. The west station stays on its
leaves, at the mean arrival that ``tbus_out`` is budgeted from.

The remaining repeaters are expected. Each segment has the inverter behind
every flop's inverted output, because the kit's scan flop has only QN. The end
segments add the port buffer of each bit. The 170 um hop from the east station
to the middle one needs about one more repeater a bit for slew.

Three flops on every bit
========================

``make check-tbus-flops`` reads the netlist that the layout flow writes last
(``scripts/check_tbus_flops.tcl``). It traces each bit back from ``tbus_out``
to ``tbus_in`` of the same index and fails unless every bit passes exactly
three flops, each on its functional D input and clocked from ``core_clk``
through buffers and inverters alone, with only buffers and inverters between
them, arrives uninverted, and shares no flop with another bit.

In r11 it passed with 144 of 144 bits and 432 distinct flops. The target
``make check-tbus-flops-fault`` runs the same check on a copy of the netlist in
which one middle-station flop is a latch, and passes only if the check fails
there. The run records hold no result of that target for the r11 netlist.

The three-cycle latency is also checked in every bench run.

How the plan is made
====================

``make bus-plan`` runs ``scripts/bus_plan.tcl`` on the final DEF with the SPEF
extracted by the final stage and the functional constraints. The kit has one
set of extraction rules, so the same SPEF serves SS and FF. Clocks are
propagated, and the port budgets count from the mean clock arrival at the
registers, as in sign-off.

For each segment the script finds the stations by name, takes every buffer and
inverter in the fan-out of the source that is also in the fan-in of the
destination, and sums the routed wire of the source outputs and of every net
driven between the stations by layer (vias are not counted). It reports the
worst setup path at SS and the worst hold path at FF between the stations, with
the 5% derates of the constraints.

The script fails when a station matches nothing, when a segment has no routed
wire or no timed path, when a slack is negative, or when a through-bus segment
has less than 90% of its wire on M5 and M6. On a placed database it writes
the table with placement parasitics and ideal clocks, marks it as an
estimate, and fails. ``make bus-plan-fault`` checks that the script fails on a
DEF whose middle station is renamed and on one whose M6 signal wires are cut
back.

Estimates and what was not checked
==================================

Every segment starts and ends on registers or pins, so no slack in the table
rests on the typical-only timing views of the memory macros. The hop from a
macro into the first register of a segment does (queue read data into the
head entries, table read data into the record register, pattern read data
into the read word). Those paths are estimates, and the sign-off command
reports them as such. Their worst hold at FF in r11 was +156.7 ps in the
functional mode and +169.0 ps in shift (``make hold-report``).

The bus plan does not time the shift mode, and it gives only the worst path of
each segment, not a slack for every bit.
