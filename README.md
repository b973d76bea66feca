# Penichel-UTC

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM payload from the
packet engine on the west edge, builds every burst that the bandwidth map grants, protects it
with the (17280, 14592) LDPC code, scrambles it and drives the PHY on the east edge at
49.78 Gb/s (a 64-bit word on 7 of every 9 cycles). It also carries the downstream decoder's
144-bit bus from east to west in exactly three cycles. It is one flat ASAP7 block of about
50,000 cells and 14 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

## Release 2.1

Release 2.1 is release 2.0 with one repair in the allocation engine: a burst that the engine
accepts at its hand-over keeps its walk and its length when an `engine_en` clear reaches the
engine in that same cycle, so scheduling goes on once `engine_en` is set again (before the
repair every later hand-over stopped there until a core reset). The layout was run again as r49
with release 2.0's floorplan, flow and settings; the abstract is the same file and the timing
models are rebuilt. The record run of r49 ended SIGNOFF PASS with 29 checks passed and every goal
met, workload power 89.132 mW against the goal of 89.24 mW, and every project check passed
(run record r49). Release 2.1 is commit 05d4faf, signed off by `make signoff`: run once as one
target from a clean checkout of 05d4faf with an empty build folder (review row P1), it rebuilt
the layout of r49 bit for bit (the same DEF, GDS and netlist) and ended SIGNOFF PASS with 30
checks passed, its `record` check and every goal among them, and every project check passing,
in 92 minutes, beside CI and a release run.

Release 2.0 is a compact derivative of release 1.4. It has release 1.4's function, the same 14
macros, clocks, modes, port budgets and neighbors, and the same ports in the same order on each
edge, laid out again in a 2:1 die of 272.16 x 138.24 um (37,623.4 um2, 84.7% of release 1.4's
44,423.5 um2). The floorplan was designed again for the shorter edges, and the pins moved along
them. The transmitter disable bit `CTRL[2]` is now an ordinary bit of `CTRL` and of the output
stage in the RTL, with release 1.4's rule and cycle-exact edge (interface, Transmitter disable).
The base layers carry spare modules for a later metal-only change, as in release 1.3. The plan
is the specification's section Release 2.0.

Release 2.0 is commit dd5184a, signed off by `make signoff`. Run once as one target from a clean checkout of
dd5184a with an empty build folder (review row P1), it rebuilt the layout of r48 bit for bit
(the same DEF, GDS and netlist as the record run's) and ended SIGNOFF PASS with 30 checks passed,
its `record` check and every goal among them, and every project check passing, in 81 minutes.
Workload power is 88.863 mW against the goal of 89.24 mW. The record run of r48 (commit 4e5877f)
had passed every check and met every goal as well; it ended SIGNOFF FAIL only on the pending row
of the power goal, which r46 needed and which was then removed. The release run (`make release` on the same build) ended SIGNOFF PASS with 30 checks passed, and its project checks passed.

The allocation engine keeps the first-record flag of every record beside each table, so it finds
the next burst and every burst's record count without reading the records of the burst before,
and it sums a burst's grants for its length from the last record down while the burst's own
stream counts the records below (specification, Lead times). A later burst of a map that keeps
the interface's lead times is not dropped late, whatever the number of bursts and allocations in
the map. A burst handed over before an `engine_en` clear, or in the cycle in which the clear
reaches the engine, leaves whole, and the next maps are sent once `engine_en` is set again. An
`EQD` write in the cycle of the lock takes effect. Figures below are from r49 unless they name
another run.

![Layout of run r49, routed: the queue band on the south edge, stores and tables on the north edge, the encoder and output stage in the east region](doc/images/routed_r49.png)

## Releases

Each release is named by its commit; the repository carries no tags.
Main holds release 2.1.
Releases 1.0 to 2.0 are rebuilt and signed off again by checking out their own commit and
running `make signoff` there. The metal-only machinery of release 1.4 (its patches, mapper,
stage and sign-off configuration) is no longer on main and stays at 7fa8825.

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | acfc7b5 | first tape-out layout | `make signoff` at acfc7b5 |
| 1.1 | 32aa685 | functional ECO on the routed 1.0 database: AHB accesses right after either reset get wait states instead of ERROR | `make signoff` at 32aa685 (signs off 1.0 and 1.1) |
| 1.2 | ea16596 | the 1.1 function laid out again in the same outline and pins, with hold repaired at its causes and leakage recovered by threshold voltage | `make signoff` at ea16596 |
| 1.3 | cd02971 | the same function with spare cells in the base layers and the clock structure closed at its causes | `make signoff` at cd02971 |
| 1.4 | 7fa8825 | metal-only ECO on the 1.3 base layers: the transmitter disable bit `CTRL[2]` | `make signoff` at 7fa8825 (signs off 1.3 and 1.4) |
| 2.0 | dd5184a | compact derivative: the 1.4 function in a 2:1 die of 37,623.4 um2, 84.7% of release 1.4's, with the mended allocation engine | `make signoff` at dd5184a |
| 2.1 | 05d4faf | release 2.0 with the engine's hand-over kept through an `engine_en` clear in the same cycle, laid out again (r49) | `make signoff` at 05d4faf |

Release records stay in `runs/`, and the targets and open items of every release are in
[doc/release_notes.rst](doc/release_notes.rst). The specification is
[doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Targets

The requirements' targets hold for release 2.0 and 2.1 with one change, the compact outline.
Release 2.1's figures name their runs: r49 is the layout at commit b450049 (views at cea273f)
with its whole sign-off (the record run) and the project's checks; r48 is release 2.0's layout
(commit 124bdd8) and r46 the layout before the engine's first mend. Release 1.4's are from its sign-off runs (r34) and the
project checks on its layout (r33, r34); where the change left the base layers of release 1.3
as they were, the figure is release 1.3's (r32).

| Target | Requirement | Release 2.1 | Release 1.4 |
|---|---|---|---|
| Outline | 2:1 rectangle, long axis east-west, fixed at RTL freeze; release 2.0 at most 37,760 um2 of die | 272.16 x 138.24 um, 37,623.4 um2, core aspect 2.000 (sign-off r49) | 295.92 x 150.12 um, 44,423.5 um2, core aspect 2.000 (r34) |
| Starting utilization | 53%; release 2.0 takes the compact outline instead | 64.3% at the first synthesis of the rolled-in RTL (r35); placed 70.5% (r36) | 53.0% at freeze (r24); 11,434 um2 of standard cells placed (r34) |
| Size | about 50,000 cells and 14 SRAM macros | 58,321 synthesized cells (58,425 in release 2.0's r48; 53,899 before the engine's first-record flags), 14 macros (13,857 um2) (r49) | 53,443 synthesized cells, 14 macros (r34) |
| Circulant rotators | 1 to 3, the encoder keeping pace with the line | 3 | 3 |
| Setup at SS | 1.0 GHz at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV, both modes | +32.3 ps at sign-off (r49); +34.1 ps by the flow (r49) | +40.8 ps (functional), +734.6 ps (shift) (r34) |
| Hold at SS and FF | 8 ps uncertainty, both modes | +12.3 ps at FF at sign-off (r49); +12.5 ps by the flow (r49) | +11.2 ps at FF, +28.2 ps at SS, the same in both modes (r34) |
| Fabric clock and crossings | `hclk` at 400 MHz, asynchronous to `core_clk` | sign-off `crossings` passed, with the core reset waiver narrowed to its one destination (r49) | sign-off `crossings` passed (r34) |
| Port budgets | the input and output delays of each edge | met in both modes at sign-off (r49); farthest port register 13.3 ps from the mean at SS | met in both modes at sign-off (r34); farthest port register 12.5 ps from the mean at SS (r32) |
| Routing layers | M1 to M7 for signals, M8 and M9 for power | signals on M2 to M7, M8 and M9 power only; sign-off `routing` passed (r49) | signals on M2 to M7, M8 and M9 power only (r32; the change routed on M2 to M7, r33) |
| Static IR drop | at most 2.5% per rail | VDD 1.74%, VSS 1.56% (r49) | within 2.5% (sign-off `ir` passed, r34); the figure per rail was not kept for releases 1.3 and 1.4, and the last one kept is 1.64% at worst (release 1.2, r24) |
| Vt mix | SLVT at most 28% of cells | SLVT 1.18% (775 of 65,672 standard cells), LVT 4,819, RVT 60,078 (r49) | SLVT 2.50% (1,545 of 61,831 cells), LVT 6,116, RVT 54,170 (r34) |
| Scan | full scan in 16 balanced chains, shift at 100 MHz | 16 chains of 1,152 to 1,153 flops, flushed without error (r49) | 16 chains of 1,110 to 1,111 flops, flushed without error (r34) |
| Line rate | 49.7664 Gb/s over a full burst | 49,778 Mb/s, stress 49,778 Mb/s (sign-off bench, r49) | 49,777.8 Mb/s over a burst and in the slowest stress burst (r34) |
| Burst start | at most 5 cycles, identical for every burst | 4 cycles, spread 0 (r49) | 4 cycles, spread 0 (r34) |
| Through bus | exactly three cycles on every bit, registered at both ports; a check confirms three flops | 144 of 144 bits, 432 flops (r49) | 144 of 144 bits, 432 flops (r34) |
| Pin order | each edge in its neighbor's bit order | release 1.4's order on every edge, 676 pins (r49, `make pin-order-check`) | the pin order file (r32, unchanged in r34) |
| Bus plan | the four long buses on the routed database with extracted parasitics: stations, layer pair, repeaters, worst slack per segment | 10 segments, every slack met; hold at FF +33.1 ps east to middle and +24.0 ps middle to west with the middle station 25 ps ahead; the last through-bus segment at 91%, one point above its floor (r49) | 10 segments, every slack met (r34) |
| Four-state control outputs | no control output unknown after reset | known through reset and two accesses (r49) | known through reset and two accesses (r34) |
| Sign-off | SIGNOFF PASS: bench on RTL and netlists, coverage, mutants, equivalence, crossings, timing, electrical, placement, routing, grid, DRC, LVS | SIGNOFF PASS, 30 passed, from a clean checkout of 05d4faf (r49) | SIGNOFF PASS, 31 passed; antenna not applicable, the kit has no antenna rules (r34) |
| Hand-off | routed block, abstract, pin order, timing models at both corners, bus plan | abstract, timing models at SS, FF and shift, GDS, netlist, SPEF and SDC of r49 (`make views`); the committed views pass sign-off's `rebuilt` | abstract the same file as release 1.3's; timing models rebuilt (r34) |

The job targets of release 2.0, which release 2.1 keeps, are stated and derived in the
specification (Release 2.0, Targets of release 2.0).

| Goal | Release 2.1 | Release 1.4 |
|---|---|---|
| SIGNOFF PASS for `penichel_utc_compact`, with its `--record` and `--release` runs | clean `make signoff` SIGNOFF PASS, 30 passed (r49); record run of r49: SIGNOFF PASS, 29 passed, every goal met; `make release` on r49's build: SIGNOFF PASS, 30 passed, every project check passed, exit 0 (`runs/excerpts/r49-release.txt`) | SIGNOFF PASS, 31 passed; release and record runs pass (r34) |
| `make signoff` run once as one target from a clean checkout with an empty build folder, on the release commit | run at 05d4faf from a clean checkout with an empty build folder: the layout of r49 rebuilt bit for bit, SIGNOFF PASS with 30 passed (record passed), every project check passed, exit 0, 92 min beside CI and a release run (r49) | not run as one target: its parts ran on two commits, with a build folder copied from the working tree (r34) |
| Die at most 37,760 um2, 2:1, long axis east-west | 37,623.4 um2, 2.000 (sign-off r49) | 44,423.5 um2, 2.000 (the release 1.x outline) |
| Setup at SS at least +25 ps; hold at FF at least +5 ps in both modes | +32.3 ps, +12.3 ps at sign-off (r49) | +40.8 ps; +11.2 ps (r34) |
| Workload power (`power_mw`) at most 89.24 mW | 89.132 mW at sign-off (r49); 88.863 mW on release 2.0's r48, whose balanced clock tree took 0.29 mW less (run record r49); 89.451 mW on r47 before the engine's clock gates (run record r47) | 89.237 mW (r34) |
| Standard-cell leakage at TT at most 33.47 uW; SLVT at most 28% | 25.98 uW; SLVT 1.18% (r49, `make cell-roles`, `make check-slvt`) | 33.10 uW; 2.50% (r34) |
| Hold repair at most 1,000 cells | 762 (r49) | 823 (r34) |
| Every macro clock lead in its range; register arrival spread at FF at most 30 ps | 14 of 14 in range; 20.4 ps (r49) | 14 of 14; 26.8 ps (r34) |
| Every port register within 20 ps of its clock's mean at SS | 13.3 ps at sign-off (r49) | 12.5 ps (r32) |
| Spares: every register, PHY register input and register file output within 50 um of a complete free module; at most 2% of the standard-cell area; every spare flop on an ungated `core_clk` leaf (review rows P3, P5) | 46 modules, 0.47% of the standard-cell area; farthest register 39.6 um, PHY register input 15.6 um, register-file output 23.0 um; every spare flop on an ungated leaf (r49); `make cell-roles-gated-fault` caught (r39) | registers only, farthest 40.8 um, with 104 free modules (1.17%) after the change; PHY register inputs and register file outputs not measured; spare flops on gated leaves existed (r33, r34) |
| 16 chains within one flop, flushed; lockup hop within 20 um | 16 chains of 1,152 to 1,153 flops, flushed without error; lockup hop 0.3 um (r49) | 1,110 to 1,111 flops, flushed; 0.5 um (r34) |
| Through bus at three flops on every bit; bus plan of the four long buses on the routed database | 144 of 144 bits (r49); 10 segments, every slack met; hold at FF +33.1 ps east to middle and +24.0 ps middle to west with the middle station 25 ps ahead; the last through-bus segment at 91% (r49) | 144 of 144; 10 segments, every slack met (r34) |
| Hand-off views: GDS, abstract, timing models at SS and FF and for shift, netlist, SPEF, SDC; pin order equal in edge and order to release 1.4's | built and committed from r49; `rebuilt` passed at sign-off; pin order file generated from r49, release 1.4's edge and order on 676 pins | abstract the same file as release 1.3's, timing models rebuilt (r34) |
| Timing models against flat timing (`make model-compare`) | models at most 0.06 ps optimistic against flat timing at SS and FF (r49) | not run for release 1.4; release 1.2's models at most 0.12 ps optimistic (r24) |
| Coverage and mutants on the rolled-in RTL, with mutants drawn in the `tx_disable` logic | sign-off `coverage` passed; `mutants` passed, 27 of 30 and 17 of 20 in control (r49); survivors 6, 13, 22, 103 and 107 in the engine and 111 in the encoder, mutant 93 set aside by the command's rule (see Open) | 99.6% lines, 98.9% branches; 30 of 30 and 19 of 20 in control, both mutants drawn in the new logic caught (r33, on the patched copy) |
| Gate simulation on the final netlist | sign-off `gatesim` passed (r49) | sign-off `gatesim` passed (r34) |
| Project's equivalence proof of the final netlist concludes (`make equivalence-final`, review row P4) | equivalent (r49, 4 threads) | no answer within its 1,800 s budget, dropped; sign-off `equiv` and `rtl` passed (r33) |
| Unit benches (`make unit`, `make unit-fault`) | nine benches pass with the default seed (the engine's lead-time bench has 177 cases: 19 fail on the engine before release 2.0's mend at 7dca418, and 2 on release 2.0's engine, at the `engine_en` clear captured at the hand-over edge); `burst_assembler_tb` fails with seed 2 (see Open); `make unit-fault` caught all nine damaged copies | the ECO had no unit benches of its own |
| CI in about 20 minutes | 20 min 23 s on a clean checkout of 05d4faf at 8 threads, beside a whole sign-off and a release run; 20 min 38 s at dd5184a; 14 min 17 s alone at 0f09ea0 | 27 min 17 s on a clean checkout of 7fa8825, beside three sign-offs (r34) |

## Open in release 2.1

- With the simulator's seed 2, `burst_assembler_tb` reports "random short allocations 3: empty
  cycles inside the burst" (440 words in 442 cycles). That burst begins with a one-word allocation
  followed by one that starts with its report word, which waits for its report read and leaves two
  empty cycles at the head of the burst (specification, The assembler's word rate). The line FIFO
  absorbs them, but the bench allows no empty cycle there, so it still fails with seed 2. The
  default seed passes.
- The top-level bench, locked as release 1.4's, still derives a write's core edge from the AHB
  transfer's timing (edge w = start edge + 10 core cycles with the bus idle), so a write that waits
  for an earlier handshake is outside its exact check.
- The top-level bench puts no empty slot inside a silenced burst and no pending correction during
  one. The unit benches now cover both (`output_stage_tb`, `correction_pause_tb`); the top-level
  bench is locked and stays as it is.
- A driver written for release 1.3 that sets reserved bits silences every burst (review row L5).
  Firmware writes reserved bits as 0.
- Mutant survivors of the sign-off's draw (r49): survivor 13 (the wait distance in
  `engine_countdown` not stepping by 2) is argued to be unobservable (run record r43) but was not
  proved equivalent. Survivor 107 (the first-record probe's age falling back while the scanner
  waits for a slot) delays a first-record read by up to two cycles, within the read time that the
  lead times allow; it is argued not to change any map that keeps the rules, and no boundary case
  that would show it was built (run record r47). Survivors 6, 22 and 103 (a bit of 3K in the
  length unit, a bit of the second table's address, a handed-over burst's walk dropped at an
  `engine_en` clear) are out of the top-level bench's reach and are caught by unit benches
  (`make unit-fault`: `triple_bit_lost`, `table_address_bit_lost`, `handed_walk_dropped`).
  Mutant 93 resets the probe's age also when a closed table is stale and not taken; it survived
  r48's draw, and r49's set it aside by the command's own rule, without proof. The age matters
  only while a table is scanned, and every take resets it, so it is argued unobservable but was
  not proved. Survivor 111 is the encoder's row-2 clock gate.
- The bus plan's held share on the through bus's last segment (west station to `tbus_out`) is
  91%, one point above its 90% floor (r49, as in r48); r45 failed just under it (run record r43).
- `make mutant-proof` (the open proof that the encoder's row-2 clock gate survivor is equivalent)
  ended at its 3,600 s time-out on r46's RTL and again on r48's, both times run beside layouts and
  sign-offs; it did not conclude for release 2.0 and was not run again for release 2.1.
- The review of the floorplan plan (rows Q) ran while the first two trial layouts ran, not before
  the first layout.

The limits of the design that still hold from release 1.0 on (late maps, small SDUs, report-only
allocations) are in the release notes and the integration notes.

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of the compact
configuration (`signoff/penichel_utc_compact.toml`), the unit benches, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (20 min 23 s on a clean checkout
of 05d4faf at 8 threads, beside a whole sign-off and a release run).

Other targets:

- `make gds`: synthesis to GDS with the hold ECO, the threshold-voltage stage and the removal of
  surplus hold cells.
- `make views`: the abstract and the Liberty timing models at SS and FF and for shift, with the
  GDS, netlist, SPEF and SDC.
- `make signoff`: the compact configuration's whole sign-off, with the project's checks running
  beside it on the same layout. Either failing fails the target.
- `make record`: a whole sign-off run that writes its figures into `runs/signoff.csv`.
- `make release`: the whole sign-off with its release bars, then the project's checks. It compares
  its figures with `runs/signoff.csv`.
- `make unit`: every unit bench in `tb/unit/` on the simulator. A bench fails when it does not end
  with its pass line or prints an error. `make unit-fault` damages the transmitter disable logic,
  the engine and its length unit in copies of the RTL and passes only when the named bench fails.
- `make pin-table`: release 1.4's pin table, read from its abstract at 7fa8825 into
  `flow/pins_release_1.4.tsv`, which the pin stage follows edge by edge and in order.
- `make pin-order`: the pin order file `doc/pin_order.rst`, generated from the routed DEF.
- `make project-checks`: scan shift, four-state simulation, SLVT share, through-bus flops, bus plan,
  cell roles and clock leads. `make project-check-faults` runs each on a damaged input and passes
  only when it fails there.
- `make hold-report`, `make check-floorplan`, `make picture`, `make equivalence`, `make early`.

Results go to `build/`, which may be a link to a cache folder.

Proofs and comparisons of a release (times from r14, at most 4 threads): `make equivalence-final`
(the routed netlist against the RTL, under a minute), `make mutant-proof` (the mutant survivor in the clock gate of parity row 2,
about 33 minutes on one thread), `make model-compare` (the committed timing models against flat
timing at SS and FF, about 8 minutes) and `make bus-plan-doc` (the bus plan, written into
`doc/bus_plan.rst`, about 3 minutes). `FINAL_DIR` points the equivalence proof and the model
comparison at another layout (with `VIEWS_DIR` and `MODEL_DIR` for the views and models), and
`FINAL_DEF` and `FINAL_SPEF` point the bus plan. `mutant-proof-fault`, `model-compare-fault` and
`bus-plan-fault` check that each of the project's checks fails on a damaged input.

`make cell-roles` counts the cells of the final layout by role (logic, registers, clock tree,
hold repair by the endpoints it serves, setup and slew repair, spares, ties, fill) and by
threshold voltage, and gives the standard cells' power at TT with the workload's activity. The
activity comes from `make workload-activity`, the bench's workload run on the RTL with a SAIF
dump, built once. The check fails when hold repair, standard-cell leakage, the SLVT share or the
spares are out of their bounds. `FINAL_DEF`, `FINAL_NETLIST`, `FINAL_SPEF` and `CHECKS_DIR`
point it at another layout, and `cell-roles-fault` and `cell-roles-spare-fault` check that it
fails on a damaged DEF.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through
the tools named in [tools/README.rst](tools/README.rst), with their command lines in
`tools/tools.mk`. The open tools used besides them are OpenROAD (pictures, checks), Verilator
(the bench, as the sign-off command runs it, and the workload's activity dump) and the ASAP7
platform of OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| macros/ | behavioural models of the five memory macros, with their LEF pins |
| tb/ | the reference model, the top-level testbench, the netlist benches, and unit benches in `tb/unit/` |
| constraints/ | SDC for the functional and shift modes |
| flow/ | the layout flow, one script per stage, and release 1.4's pin table |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration of releases 2.0 and 2.1 and its locked limits |
| views/ | the committed abstract and timing models |
| runs/ | the table of runs, a record of each run that decided something, report excerpts |
| doc/ | specification, interface, integration notes, pin order, bus plan, review table, release notes |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
