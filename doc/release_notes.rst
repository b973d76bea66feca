=============
Release notes
=============

Release 2.1
===========

Release 2.1 is commit 05d4faf: release 2.0 with one repair in the
allocation engine, laid out again as run r49 with release 2.0's floorplan,
flow and settings. The
ports, pins and abstract are release 2.0's; the timing models are rebuilt.

What changes
------------

- A burst that the engine accepts at its hand-over keeps its walk and its
  length when an ``engine_en`` clear reaches the engine in that same cycle
  (specification, Lead times). In release 2.0 such a clear dropped the
  accepted burst's walk and length, and since the next hand-over waits for
  the last burst's length, nothing was handed over again until a core reset:
  later maps' bursts were missing and, from the third later map on,
  ``MAP_OVERRUN`` counted each map. A burst whose length was still being
  computed at its hand-over could be caught this way, for example a long
  burst in a map closed 128 cycles ahead. Now the burst is sent whole, or
  freed uncounted if the clear comes before its hand-over, and the next maps
  are sent once ``engine_en`` is set again.
- ``alloc_engine_lead_tb`` sweeps the clear over nine edges around such a
  hand-over, with a later map that must be sent (177 cases). ``make
  unit-fault`` damages the engine once more, with release 2.0's abandon
  conditions, and the bench catches it.

Figures
-------

The record run of r49 ended SIGNOFF PASS with 29 checks passed and every
goal met: setup +32.3 ps at SS, hold +12.3 ps at FF, workload power 89.132
mW (goal 89.24 mW; release 2.0 88.863 mW), IR drop 1.74% and 1.56%, 762 hold
cells, SLVT 1.18%, leakage 25.98 uW, 46 spare modules in 0.47% of the area.
Every project check passed (run record r49, ``runs/excerpts/r49-record.txt``).
``make signoff`` from a clean checkout of 05d4faf with an empty build
folder rebuilt r49 bit for bit and ended SIGNOFF PASS with 30 checks passed,
its ``record`` check among them, and every project check passing
(``runs/excerpts/r49-clean-signoff.txt``).

What stays open
---------------

The items of release 2.0 (README, Open), with the mutant survivors of r49's
draw: 6, 22 and 103 are caught by unit benches, 13 and 107 are argued
unobservable and not proved, mutant 93 was set aside by the sign-off
command's rule without proof, and 111 is the encoder's row-2 clock gate.

Release 2.0
===========

Release 2.0 is commit dd5184a. It is a compact derivative of release
1.4: the same function, the same 14 macros, clocks, modes, port budgets and
neighbors, laid out again in a 2:1 die of 272.16 x 138.24 um, 84.7% of release
1.4's (specification, Release 2.0). The ports and their order on each edge are
release 1.4's, but the block is smaller and its pins moved, so a parent takes
the new abstract and gives the block its new slot.

What changes
------------

- The die is 272.16 x 138.24 um (37,623.4 um2, against 44,423.5 um2) and the
  core 267.84 x 133.92 um at (2.16, 2.16), 496 rows, aspect 2.000. It is the
  largest 2:1 core on the row and site grid whose die stays within 37,760 um2.
  The rolled-in RTL synthesizes to 53,438 cells (9,224 um2), which with
  13,857 um2 of macros is a starting utilization of 64.3% (release 1.4:
  53.0%).
- The floorplan is designed again from the data flow for the shorter edges,
  not scaled from release 1.x. The west column is 8 um (15 um before), the
  middle gap 12 um (15 um), the east region 62.8 um wide (71 um), and the
  channels keep 12 um. The tables and the pattern store stand on the north
  edge at the band's east end, the PLOAM and report stores over the
  assembler, and the base-matrix store on the north edge of the east region.
- The through-bus stations stand at x = 264.0, 107.04 and 6.16 um, so the
  hops are 157 and 101 um (170 and 111 um before). The bus keeps three flops
  on every bit.
- Each edge keeps release 1.4's ports and their order, so the neighbors see
  the same bit order. The pins follow the new edges: the through-bus pins
  keep their heights (y 5.008 to 78.224 um), and the other pins move with the
  macros and regions that they serve. The pin stage reads release 1.4's pin
  table (``make pin-table``) and fails when an edge's order differs from it.
- The abstract changes in size and pin positions. Its pins, their
  directions, layers and order on each edge are release 1.4's. The timing
  models are rebuilt.
- ``tx_disable`` (``CTRL[2]``) is an ordinary bit of ``CTRL`` and of the
  output stage in the RTL and the unit benches. Its rule and cycle-exact
  edge are release 1.4's (interface, Transmitter disable). The module
  boundaries of the metal-only change, and its comments on spares, are not
  kept.
- The metal-only machinery of release 1.4 (its patches, the mapper, the
  metal-only stage, its sign-off configuration and views) and the sign-off
  configurations of release 1.x left main. Releases 1.0 to 1.4 are rebuilt
  and signed off at their own commits. Release 2.0's configuration is
  ``signoff/penichel_utc_compact.toml`` with the compact limits.
- The base layers carry spare modules as in release 1.3. The lattice is
  denser at the PHY registers and the register file's outputs, where release
  1.4's change found no free module within 50 um. Reach is measured from
  every register, every PHY register input and every register file output,
  and every spare flop is clocked from an ungated ``core_clk`` leaf (review
  rows P3, P5).
- The allocation engine keeps the first-record flag of every record beside
  each table, so it finds the next burst and a burst's record count without
  reading the burst's other records. A walk from each burst's last record
  down, which counts the burst's own stream reads below it, sums the grants
  for the length, and the length unit takes 20 cycles (specification, Lead
  times). A later burst of a map that keeps the interface's lead times is not
  dropped late, whatever the number of bursts and allocations in the map,
  and the first burst's limit of 4n + 22 cycles (review row R15) is gone. A
  burst handed over before an ``engine_en`` clear leaves whole.
- Clock gates stop engine registers that loaded in every cycle but matter
  only now and then: the offset computation's stages, the evaluation
  registers, the first-record search, the walk's burst fields and sum, and
  the length unit's datapath. The values that are used are unchanged, and
  the workload power falls by 0.59 mW (run record r47).
- An ``EQD`` write whose pulse ends at the edge at which the lock loads N now
  moves N to the new value's target, like a write while locked.
- The crossing waiver of the core reset synchronizer's output names its one
  destination, the core-ready synchronizer.
- ``make unit`` runs the eight unit benches on the simulator, and CI runs
  it. New cases put empty slots inside silenced bursts (``output_stage_tb``)
  and keep a correction pending while bursts are silenced
  (``correction_pause_tb``), which release 1.4 left open.
  ``make unit-fault`` damages the transmitter disable logic and the engine's
  lead-time logic in copies of the RTL and passes only when the named bench
  fails.
- The power grid and the clock structure are release 1.3's, with the grid's
  pitch kept for the higher power density (specification, Release 2.0, Power
  grid).

Sign-off
--------

The whole sign-off of the layout of r48 (commit 124bdd8, views at 4e5877f),
run as the ``--record`` run, passed every check and met every goal, workload
power at 88.863 mW against 89.24. It ended SIGNOFF FAIL only because the
pending row of the power goal, which r46 needed, still stood with nothing
failing under it; the row is gone. The project's checks pass on the same
layout. ``make signoff``, run once as one target from a clean checkout of
dd5184a (the commit that holds the record) with an empty build folder,
rebuilt the same layout bit for bit and ended SIGNOFF PASS with 30 checks
passed, the record and every goal among them, and every project check
passing, in 81 minutes. The release run on the same build
ended SIGNOFF PASS with 30 checks passed.

``make signoff`` runs the compact configuration's whole sign-off beside the
project's checks. For release 2.0 it is run once as one target from a clean
checkout with an empty build folder, on the commit that holds the record
(review row P1), after a ``--record`` run and before a ``--release`` run on
the same commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r34)
     - Release 2.0 (r48)
   * - Die, core aspect
     - 44,423.5 um2, 2.000
     - 37,623.4 um2, 2.000
   * - Starting utilization; placed
     - 53.0%; 11,434 um2 of standard cells
     - 64.3% (r35); 11,427 um2 of standard cells
   * - Synthesized cells; at sign-off
     - 53,443; 61,831 placed without taps and fill
     - 58,425 (53,899 before the engine's first-record flags)
   * - Setup at SS, hold at FF (sign-off)
     - +40.8 ps, +11.2 ps
     - +33.9 ps, +12.4 ps
   * - Workload power (``power_mw``)
     - 89.237 mW
     - 88.863 mW
   * - Standard-cell leakage at TT; SLVT
     - 33.10 uW; 2.50%
     - 25.89 uW; 1.15%
   * - Hold repair cells
     - 823
     - 647
   * - Static IR drop, VDD and VSS
     - within 2.5% (figure not kept)
     - 1.74%, 1.56%
   * - Wire length (``wire_length_um``)
     - 647,398 um
     - 638,747 um
   * - Spares: modules, area, farthest register
     - 104 free of 113, 1.17%, 40.8 um
     - 49 modules, 0.50%, 39.9 um

The targets of release 2.0, with release 1.4's figures beside them, are the
README's two tables: the requirements' targets and the job targets.

Open
----

The README lists what is open in release 2.0. Among it, the assembler's unit
bench (``burst_assembler_tb``) with the simulator's seed 2 reports empty
cycles inside one burst of random short allocations. The default seed passes.
The cause is a short first allocation followed by one that starts with its
report word (specification, The assembler's word rate), and the bench still
fails there.

Release 1.4
===========

Release 1.4 is commit 7fa8825. It adds the transmitter disable bit
``CTRL[2]`` (interface, Transmitter disable) as a metal-only revision of
release 1.3. Its base layers are release 1.3's as made: no cell is added,
removed, moved or resized, 22 spare cells of release 1.3 in 9 modules carry
the change, and 51 nets are routed again on M2 to M7 (specification, Release
1.4). The abstract is the same file as release 1.3's, so a parent takes
release 1.4 without a new floorplan. Its timing models are rebuilt
(``views/eco2/`` at commit 7fa8825). The records are runs r33 (the ECO) and
r34 (the sign-off), and the picture ``doc/images/routed_1.4.png`` shows the nets
that the change touched and the spare cells that it used.

What changes
------------

- ``CTRL[2]`` is RW, reads back and is 0 after ``core_rst_n``. Setting it
  silences ``phy_burst_en``, ``phy_valid`` and ``phy_data`` from the
  ``core_clk`` edge after the one at which the write takes effect; clearing
  it lets the next burst through whole and never resumes one midway.
- Bursts are still scheduled, built and counted: ``BURSTS_SENT`` counts
  silenced bursts, and the engine's correction pause follows them.
- Firmware writes reserved bits as 0. A driver written for release 1.3 that
  sets bit 2 of ``CTRL`` silences every burst in release 1.4 (review row L5).

Changed masks
-------------

Only signal metal and via layers change. M1 keeps its mask: the V1 vias of the
rerouted nets have new M1 pads, 247 shapes, which lie inside the cell pins
(0 um2 of difference). Every base layer, M1, V7, M8, V8 and M9, and the pin
and label layers are the same as in release 1.3's GDS. The list below is
generated by ``make eco2-masks`` (``scripts/gds_masks.py``) from the GDS of
both releases, run r33.

.. list-table:: Changed layers
   :header-rows: 1

   * - Layer
     - GDS layer/datatype
     - Changed shapes
   * - M2 drawing
     - 20/0
     - 1,058
   * - V1 drawing
     - 21/0
     - 247
   * - V2 drawing
     - 25/0
     - 376
   * - M3 drawing
     - 30/0
     - 987
   * - V3 drawing
     - 35/0
     - 219
   * - M4 drawing
     - 40/0
     - 605
   * - V4 drawing
     - 45/0
     - 140
   * - M5 drawing
     - 50/0
     - 442
   * - V5 drawing
     - 55/0
     - 82
   * - M6 drawing
     - 60/0
     - 218
   * - V6 drawing
     - 65/0
     - 58
   * - M7 drawing
     - 70/0
     - 95

Rebuild
-------

At commit 7fa8825, ``make signoff`` signs off releases 1.3 and 1.4 side by
side, with the project's checks on both layouts and the changed-mask list.
The release 1.4 targets there are ``make eco2-src`` (the patched copy under
``build/eco2/src``), ``make eco2-map`` (cut points, the cuts from the spare
kinds, the mapping onto spares and its check, about 6 minutes), ``make eco2``
(the metal-only stage and its GDS, under a minute), ``make eco2-views``,
``make eco2-checks`` (the project checks on release 1.4's layout),
``make eco2-masks`` (the changed-mask list) and ``eco2-masks-fault``,
``make eco2-record`` and ``make eco2-release``. None of these is on main
since release 2.0.

Sign-off
--------

A ``--record`` run of release 1.4's configuration on the layout of commit
0180a96 gave SIGNOFF PASS (30 passed) and wrote its figures into
``runs/signoff.csv``. In a clean checkout, with the build folder copied from
that layout, release 1.3's whole sign-off gave SIGNOFF PASS (30 passed, within
its record) at 0180a96, and its project checks passed at 7fa8825. At 7fa8825
``make eco2-signoff`` gave SIGNOFF PASS (31 passed, within the record) with
every project check on release 1.4's layout and the changed-mask list
passing, and ``make eco2-release`` gave SIGNOFF PASS with the release bars.
These are the parts of ``make signoff``, which was not run as one target (run
r34, review row P1). CI (``.ci/run``) passed on a clean checkout of 7fa8825 in
27 minutes, beside three sign-offs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.4
     - Release 1.3 (r32)
   * - Sign-off verdict
     - SIGNOFF PASS for both, frozen check passing
     - SIGNOFF PASS, 31 passed; release run and record run pass
     - SIGNOFF PASS, 30 passed (r34)
   * - Cells added, removed, moved, resized (``cells_*``)
     - 0 each
     - 0, 0, 0, 0
     -
   * - Nets routed again (``nets_rerouted``)
     - at most 55
     - 51
     -
   * - Changed masks (``make eco2-masks``)
     - only V1, M2 to M7, V2 to V6
     - those 12 layers; M1 and every other layer the same mask
     -
   * - Setup at SS (``setup_slack_ns``)
     - at least 25 ps
     - +40.8 ps (through the change +41.2 ps)
     - +40.8 ps
   * - Hold at FF, both modes (``hold_slack_ns``)
     - at least 5 ps
     - +11.2 ps (new scan hops +17.1 ps)
     - +11.2 ps
   * - Workload power (``power_mw``)
     - at most 89.26 mW
     - 89.237 mW
     - 89.236 mW
   * - Standard-cell leakage at TT (``make cell-roles``)
     - at most 33.47 uW
     - 33.10 uW
     - 33.09 uW
   * - Scan (``make scan-shift``)
     - 16 chains within one flop, flushed, used spare flops in chains
     - 1,110 to 1,111, flushed; spares in chains 5 and 6
     - 1,110 to 1,111
   * - Line rate, stress line rate, burst start (bench, bit at 0)
     - locked goals
     - 49,777.8 Mb/s, 49,777.8 Mb/s, 4 cycles
     - same
   * - Silence after a set
     - one cycle, exact
     - from edge w + 1 (bench runs features and resets)
     -
   * - Equivalence with the patched RTL
     - proved
     - sign-off ``equiv`` and ``rtl`` pass
     -
   * - Abstract; timing models
     - same file; rebuilt
     - same file; ``views/eco2/``, checked by ``rebuilt``
     -
   * - Free spares (``make cell-roles``)
     - every register within 50 um of a complete module
     - 104 complete modules, farthest register 40.8 um
     - 113, 39.3 um

Release 1.4 figures are from the sign-off runs of r34 and the project checks
on its layout (``runs/excerpts/r34-*.txt``, r33); release 1.3's from r32 and
r34.

Open
----

- The mapper is not timing-driven. A load that it adds to a net of release
  1.3 (``start``) and three gates in series on late PHY paths cost 20 to
  50 ps on those paths (review rows L7, L8). They keep over 41 ps at sign-off.
- No run of the bench puts an empty slot inside a silenced burst, so
  ``LINE_UNDERRUN`` for silenced bursts is checked only as the visible count,
  and no case has a correction pending during a silenced burst. The unit
  benches of release 2.0 cover both.
- The bench derives the write's core edge from the AHB transfer's timing
  (edge w = start edge + 10 core cycles with the bus idle). A write that
  waits for an earlier handshake is outside its exact check.
- A driver written for release 1.3 that sets reserved bits silences every
  burst (review row L5). Firmware writes reserved bits as 0.
- The project's own equivalence proof of the ECO's netlist gave no answer
  within its budget (run r33), and the target was dropped (review row P4).
  The sign-off's ``equiv`` and ``rtl`` checks prove it.
- The cut search takes about 5 minutes of the ECO's 8 and runs on one thread.
- The spare reach was measured from registers only, and the change needed
  legs of 72 to 87 um beside the output stage (review row P3). A spare flop
  on a gated leaf could not be used (review row P5).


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

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.3 (r32, cd02971)
     - Release 1.2 (r24)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; release run and record run pass
     - SIGNOFF PASS
   * - Setup at SS (``setup_slack_ns``)
     - at least 25 ps
     - +40.8 ps
     - +37.8 ps
   * - Hold at FF, both modes (``hold_slack_ns``)
     - at least 5 ps
     - +11.2 ps
     - +12.6 ps
   * - Workload power (``power_mw``)
     - at most 89.24 mW
     - 89.236 mW
     - 89.24 mW
   * - Standard-cell leakage at TT, spares included (``make cell-roles``)
     - at most 33.47 uW
     - 33.09 uW
     - 33.47 uW
   * - Hold repair cells, at macro inputs (``make cell-roles``)
     - at most 1,900 and 150
     - 823 and 12
     - 2,359 and 638
   * - Memory clock leads (``make clock-lead``)
     - each in its range at FF and SS
     - 14 of 14
     - 10 of 14 under the lower end
   * - Farthest port register at SS (``port_skew_ns``)
     - within 20 ps of the mean
     - 12.5 ps
     - 25.9 ps
   * - Register arrival spread at FF (``make clock-lead``)
     - at most 30 ps
     - 26.8 ps
     - 42.4 ps
   * - Spares (``make cell-roles``)
     - every register within 50 um of a complete module; at most 2% of the area
     - 39.3 um; 1.20% (113 modules of 12 cells)
     - none
   * - Scan (``make scan-shift``, ``make clock-lead``)
     - 16 chains within one flop, flushed; lockup latch within 20 um of its next flop
     - 1,110 to 1,111 flops, flushed; 0.5 um
     - 1,110 to 1,111; 198 um
   * - Abstract
     - the same file as release 1.2's
     - the same file
     -
   * - Timing models and other views
     - rebuilt and committed
     - rebuilt at b9df156, checked by ``rebuilt``
     -

Sign-off figures are from the runs of commit cd02971
(``runs/excerpts/r32-*.txt``), the others from its project checks.

Open
----

- Workload power meets its goal, release 1.2's figure, by 0.004 mW only. By
  role (``scripts/power_groups.py``, run r30) the memory branches cost 0.11 mW
  and the station branches 0.05 mW more than release 1.2's buffers, paid back
  by the balanced tree (0.10 mW) and the hold cells (0.09 mW).
- The routed port-register move picks a leaf by its mean alone; its 58 um of
  new wire made the moved register 10.6 ps later than the leaf (run r31), and
  its clock pin has the block's worst clock slew at TT, 44.4 ps against the
  limit of 60 ps (release 1.2: 41.4 ps).
- The threshold-voltage stage can take 28 GB; two layouts through it at once
  were killed on a 47 GB machine (r29). Build one layout, then run sign-offs
  side by side on copies of it.
- The metal-only change that the spares serve is designed but not tried
  (specification, Spare cells).

Release 1.2
===========

Release 1.2 is commit ea16596. It is the function of release 1.1 laid out
again, a drop-in replacement in the same outline and with the same pins, with
hold repaired at its causes and leakage recovered by threshold voltage. The
RTL, testbench, constraints and memory models are those of release 1.1, now
in ``rtl/`` and ``tb/``; the ECO of release 1.1 is retired from main.

From the README of release 1.2:

   Release 1.2 is a drop-in replacement of release 1.1: the same function, outline and pins, laid out
   again. Its flow clocks the memories ahead of their registers (60 ps by design, 25 to 65 ps as built, review row J1), cuts the scan chains
   again along the clock tree, repairs hold with RVT delay cells, and assigns threshold voltage by
   slack after routing with a setup floor of 35 ps (specification, Release 1.2). Against the baseline
   of the same design on the release 1.1 flow (r21), hold repair cells fell from 10,329 to 2,359 and
   standard-cell leakage at TT from 121.87 to 33.47 uW, and 88% of the cells are now RVT.

   From clean checkouts of commit ea16596, ``make signoff`` gave SIGNOFF PASS (30 checks passed,
   4 not applicable) with every project check passing, and the release run (``make release``) gave
   SIGNOFF PASS with the release bars, both comparing their figures with a ``--record`` run of commit
   a3adff3, whose layout differs in 13 cells (review row J8). A ``--record`` run of commit ea16596 then
   gave SIGNOFF PASS too, and its figures are now those in ``runs/signoff.csv`` (run r24).
   The pending list holds one row of the project's own: the abstract (see Open items).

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

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.2
     - Release 1.1
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed, 4 not applicable
     - SIGNOFF PASS (r17)
     - r24, ea16596
   * - Hold repair cells (``make cell-roles``)
     - at most 4,131 (40% of the baseline's 10,329, r21)
     - 2,359 (macro inputs 638, scan hops 107, port inputs 558, register to register 1,056)
     - 10,513
     - r24, ea16596
   * - Standard-cell leakage at TT, workload activity (``make cell-roles``)
     - at most 73.12 uW (60% of the baseline's 121.87 uW, r21)
     - 33.47 uW
     - 116.71 uW
     - r24, ea16596
   * - Workload power (``power_mw``)
     - under 90.79 mW (release 1.1)
     - 89.24 mW
     - 90.79 mW
     - r24, ea16596
   * - Setup slack at SS, 5% OCV, 30 ps uncertainty (``setup_slack_ns``)
     - at least 25 ps
     - +37.8 ps
     - +86.4 ps
     - r24, ea16596
   * - Hold slack at FF, both modes, 8 ps uncertainty (``hold_slack_ns``)
     - at least 5 ps
     - +12.6 ps
     - +7.6 ps
     - r24, ea16596
   * - Threshold voltage
     - RVT where the path allows, SLVT at most 28%
     - RVT 88.5%, LVT 9.4%, SLVT 2.15%
     - LVT 99.0%, SLVT 1.02%
     - r24, ea16596
   * - Scan
     - 16 chains within one flop
     - 1,110 to 1,111 flops, flushed without error
     - 1,109 to 1,116
     - r24, ea16596
   * - Abstract
     - the same file as release 1.1's
     - same size, pins and metal blockages; four added lines for the RVT implant layers (open)
     -
     - r24, ea16596
   * - Timing models against flat timing
     - no port end optimistic by over 1 ps
     - at most 0.12 ps; resets 8.3 and 5.1 ps pessimistic at SS
     - resets 263 and 174 ps optimistic
     - r24, 5098958
   * - Line rate over a burst (``bench_burst_mbps``)
     - at least 49,766.4 Mb/s
     - 49,777.8 Mb/s
     - 49,777.8 Mb/s
     - r24, ea16596
   * - Line rate of the slowest stress burst (``bench_stress_burst_mbps``)
     - at least 49,766.4 Mb/s
     - 49,777.8 Mb/s
     - 49,777.8 Mb/s
     - r24, ea16596
   * - Burst start latency
     - at most 5 cycles, the same for every burst
     - 4 cycles, spread 0
     - 4 cycles, spread 0
     - r24, ea16596
   * - Clock-pin slew at TT
     - at most 60 ps
     - 41.4 ps
     - 40.3 ps
     - r24, ea16596
   * - Port-register skew
     - within 5% or 30 ps of the mean
     - 25.5 ps
     - 14.1 ps
     - r24, ea16596
   * - Static IR drop
     - at most 2.5% per rail
     - 1.64%
     - 1.64%
     - r24, ea16596
   * - DRC, LVS, routing
     - clean
     - 0 markers beyond a stock block's, LVS and routing clean
     - clean
     - r24, ea16596
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7
     - signals M2 to M7
     - r24, ea16596
   * - Die area (``die_area_um2``), core aspect
     - 44,423 to 44,424 um2, 1.99 to 2.01
     - 44,423.5 um2, 2.000
     - same
     - r24, ea16596
   * - Starting utilization
     - 53% at freeze
     - 53.0% at freeze; 60.0% placed
     - 61.8% placed
     - r24, ea16596
   * - Cells
     - about 50,000
     - 53,450 synthesized, 62,300 placed
     - 53,450, 70,312
     - r24, ea16596
   * - Through bus
     - three flops on every bit
     - 144 of 144 bits
     - 144 of 144
     - r24, ea16596
   * - Four-state control outputs
     - known after reset
     - known through reset and two accesses
     - same
     - r24, ea16596
   * - Bus plan
     - stations, layer pair, repeaters, slack per segment
     - 10 segments, every slack met
     - same
     - r24, ea16596
   * - Coverage
     - 90% lines and branches
     - 99.6% lines, 98.9% branches
     - same
     - r24, ea16596
   * - Mutants
     - 26 of 30 and 14 of 20 in control
     - 30 of 30, 19 of 20 (survivor 110 proved equivalent, r14)
     - same
     - r24, ea16596
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved, no point open (``make equivalence-final``)
     - proved
     - r24, 5098958

Runs and their records are in ``runs/``, one line a run in ``runs/runs.csv``;
the baseline and the causes of hold are in ``runs/r21-baseline-1.2.rst``, the
fixes in ``runs/r22-hold-causes.rst`` and ``runs/r23-vt-recovery.rst``, and
the sign-off runs in ``runs/r24-release-1.2.rst`` with their summaries in
``runs/excerpts/``.

Hand-off
--------

``make views`` builds the hand-off views from the routed database and reads
each back: the GDS, the abstract (``views/penichel_utc.lef``), Liberty timing
models for the functional mode at SS and FF and for scan shift at SS
(``views/penichel_utc_*.lib``), the netlist with and without supply pins, the
SPEF and one stand-alone SDC a mode. The abstract and models are committed,
and the sign-off checks them against the ones just built. The pin order is in
``doc/pin_order.rst``, the bus plan in ``doc/bus_plan.rst`` and integration
notes in ``doc/integration.rst``.

Open items and weak points
--------------------------

These are release 1.2's items as released at ea16596. The review of the clock
structure left rows J1 to J7 and J9 to J11 open or accepted
(``design_review.rst``). Release 1.3's flow on main answers the
clock-structure rows (J1 to J7, J10, J11) and keeps the abstract unchanged;
its own open items are listed above.

- The abstract is not byte for byte release 1.1's (``signoff/pending``). The
  RVT cells bring the implant layers RVTN and RVTP, which the abstract writer
  blocks over the whole die as it does LVTN and SLVTN, so four lines are
  added. Size, pins, supply pins and metal blockages are unchanged. Keeping
  the file would mean no RVT cell, against the leakage target.
- The memories' clock lead falls short of the derived 60 ps on 9 of the 14
  macros (25 to 48 ps at FF), so 617 hold cells stay at macro inputs, 500 of
  them on the write data of prefetch lanes 0, 1, 4 and 5 (review row J1). The
  macro buffers also load two upper nets of the balanced tree: the registers
  under one of them arrive 17 ps late at FF, and the farthest port register is
  25.9 ps from the mean at SS against the limit of 30 ps (J2). Hold was
  repaired before the threshold-voltage stage slowed the paths, so about 360
  hold cells at macro inputs are surplus (J3). These rows are open; the clock
  checks of the sign-off pass.
- The lockup latch of chain 0 feeds a core_clk flop 198 um away, and the
  chains' scan wire grew by about 60% with the re-cut (J4, J5). The hop is
  timed and met.
- In shift mode OpenSTA leaves the hops behind clock gates untimed (scan_en
  disables the gates' rising arc), so the project's timing of scan hold rests
  on the functional mode, where every hop is timed (J6).
- The kit's RVT FF view of XOR2 and XNOR2 has an arc that its SS view lacks,
  so a session with both corners drops it and reads hold through those cells a
  few ps optimistic. The layout's stages work that way; the sign-off times one
  corner a session, and an FF-only session gave at least +28.9 ps through
  them.
- A first burst of n allocations is sent only if its map closes 4n + 22 cycles
  before its start, so a map closed 130 cycles ahead loses a first burst of 28
  allocations as late (review row R15, open). The specification states the
  earlier closing that such maps need.
- SDUs of 0 and 9 to 16 bytes from a slowly filled queue read below the line
  rate; the interface states the smallest SDU (17 bytes, and 1 to 8 bytes) and
  the bench shows the counted holes below it. Allocations made only of a
  report word, one after another, go at one every two cycles.
- The sign-off command's DRC deck checks a sample of the die's windows (96 of
  480); the router's own check covered all of it.
- The clock skew figure includes the early branches of the through-bus
  stations and the memories, on purpose.
- A transfer that starts while the bridge sees the core in reset gets ERROR
  after data-phase cycle 8 if the core is still in reset; a core reset that
  ends between 13 and 14 ns after the transfer's start edge may go either way,
  and a synchronizer stage that resolves late moves that band down to 7 ns.
  The bridge's rules assume that core_clk is at least as fast as hclk. The
  simulator has no metastability, so the bench does not reach the late-stage
  cases.
- The mutant check draws 30 and 20 mutants from a fixed seed. Extra draws on
  release 1.1 (seeds 2 to 7, most on an earlier version of its bench) caught
  25 to 29 of 30 and 17 to 19 of 20; seed 4 fell below the bar of 26 of 30.
  The survivors are in release 1.0 logic: a register write carried out twice
  (invisible at the ports, since register writes repeat harmlessly and the
  memories are write-only), and the bridge's refusal of a request that meets a
  short core reset, where the rule allows either answer.
- The sign-off command adds the limits' macro powers to each macro's own
  Liberty power, so the power and IR figures count the macros at about 74 mW
  rather than the 29 mW that the requirements give. The IR limit is met with
  that larger figure.
- The sign-off command's comparison of the routed netlist with the RTL (check
  ``rtl``) leaves the header error control bits of ``u_assembler.bip`` and the
  assembler's word queue to random simulation, because its solver gives up on
  their flat XOR cones. The project's own proof covers them:
  ``make equivalence-final`` proves the routed netlist equal to the RTL with
  no point open.
- The timing models read the port resets 8.3 ps (``core_rst_n``) and 5.1 ps
  (``hresetn``) pessimistic at SS, and no port end more than 0.12 ps
  optimistic (``make model-compare``). A parent that times the resets as
  ordinary inputs of their clocks, rather than by the bound, reads them
  pessimistic by the clock insertion delay.
- Mutant survivor 110 is proved equivalent by an open induction proof of the
  encoder alone (``make mutant-proof``), because the equivalence checker gives
  no answer on it (r14).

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
