# Penichel-UTC

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM payload from the
packet engine on the west edge, builds every burst that the bandwidth map grants, protects it
with the (17280, 14592) LDPC code, scrambles it and drives the PHY on the east edge at
49.78 Gb/s (a 64-bit word on 7 of every 9 cycles). It also carries the downstream decoder's
144-bit bus from east to west in exactly three cycles. It is one flat ASAP7 block of about
50,000 cells and 14 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

## Releases

Each release is named by its commit; the repository carries no tags. A release is rebuilt and
signed off again by checking out its commit and running `make signoff` there.

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | acfc7b5 | first tape-out layout | `make signoff` at acfc7b5 |
| 1.1 | 32aa685 | functional ECO on the routed 1.0 database: AHB accesses right after either reset get wait states instead of ERROR | `make signoff` at 32aa685 (signs off 1.0 and 1.1) |
| 1.2 | ea16596 | the 1.1 function laid out again in the same outline and pins, with hold repaired at its causes and leakage recovered by threshold voltage | `make signoff` at ea16596 |
| 1.3 | cd02971 | the same function with spare cells in the base layers and the clock structure closed at its causes | `make signoff` at cd02971 |
| 1.4 | 7fa8825 | metal-only ECO on the 1.3 base layers: the transmitter disable bit `CTRL[2]` | `make signoff` at 7fa8825 (signs off 1.3 and 1.4) |

Main holds the 1.3 design in `rtl/`, `tb/`, `constraints/` and `flow/`, which rebuild release 1.3,
and release 1.4 as patches in `eco/eco2/` with the metal-only stage `flow/eco2.tcl`. Release
records stay in `runs/`, and the targets and open items of earlier releases are in
[doc/release_notes.rst](doc/release_notes.rst).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Release 1.4

Release 1.4 adds `tx_disable` (`CTRL[2]`): firmware silences the upstream line from the next
`core_clk` cycle without a reset, and a clear never resumes a burst midway (interface,
Transmitter disable). It is a metal-only ECO on release 1.3's routed database: 22 spare cells of
release 1.3 in 9 modules, 51 nets routed again on M2 to M7, no cell added, removed, moved or
resized, and the abstract the same file (specification, Release 1.4). Records:
[runs/r33-eco2.rst](runs/r33-eco2.rst) and [runs/r34-release-1.4.rst](runs/r34-release-1.4.rst).

Release 1.4 is commit 7fa8825. A `--record` run of its configuration on the layout of commit
0180a96 gave **SIGNOFF PASS** (30 passed) and wrote its figures into `runs/signoff.csv`. In a clean
checkout, with the build folder copied from that layout, release 1.3's whole sign-off gave SIGNOFF
PASS (30 passed, within its record) at 0180a96 and its project checks passed at 7fa8825; at
7fa8825 `make eco2-signoff` gave **SIGNOFF PASS** (31 passed, within the record) with every
project check on release 1.4's layout and the changed-mask list passing, and `make eco2-release`
gave SIGNOFF PASS with the release bars. These are the parts of `make signoff`, which was not run
as one target (run r34). CI (`.ci/run`) passed on a clean checkout of 7fa8825 in 27 minutes,
beside three sign-offs.

![Release 1.4, routed: the nets that the change touched (yellow) and the spare cells it used (red)](doc/images/routed_1.4.png)

| Target | Goal | Release 1.4 | Release 1.3 (r32) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS for both, frozen check passing | SIGNOFF PASS, 31 passed; release run and record run pass | SIGNOFF PASS, 30 passed (r34) |
| Cells added, removed, moved, resized (`cells_*`) | 0 each | 0, 0, 0, 0 | |
| Nets routed again (`nets_rerouted`) | at most 55 | 51 | |
| Changed masks (`make eco2-masks`) | only V1, M2 to M7, V2 to V6 | those 12 layers; M1 and every other layer the same mask | |
| Setup at SS (`setup_slack_ns`) | at least 25 ps | +40.8 ps (through the change +41.2 ps) | +40.8 ps |
| Hold at FF, both modes (`hold_slack_ns`) | at least 5 ps | +11.2 ps (new scan hops +17.1 ps) | +11.2 ps |
| Workload power (`power_mw`) | at most 89.26 mW | 89.237 mW | 89.236 mW |
| Standard-cell leakage at TT (`make cell-roles`) | at most 33.47 uW | 33.10 uW | 33.09 uW |
| Scan (`make scan-shift`) | 16 chains within one flop, flushed, used spare flops in chains | 1,110 to 1,111, flushed; spares in chains 5 and 6 | 1,110 to 1,111 |
| Line rate, stress line rate, burst start (bench, bit at 0) | locked goals | 49,777.8 Mb/s, 49,777.8 Mb/s, 4 cycles | same |
| Silence after a set | one cycle, exact | from edge w + 1 (bench runs features and resets) | |
| Equivalence with the patched RTL | proved | sign-off `equiv` and `rtl` pass | |
| Abstract; timing models | same file; rebuilt | same file; `views/eco2/`, checked by `rebuilt` | |
| Free spares (`make cell-roles`) | every register within 50 um of a complete module | 104 complete modules, farthest register 40.8 um | 113, 39.3 um |

Release 1.4 figures are from the sign-off runs of r34 and the project checks on its layout
(`runs/excerpts/r34-*.txt`, r33); release 1.3's from r32 and r34.

Open in release 1.4:

- The mapper is not timing-driven: a load that it adds to a net of release 1.3 (`start`) and three
  gates in series on late PHY paths cost 20 to 50 ps on those paths (review rows L7, L8). They keep
  over 41 ps at sign-off.
- No run of the bench puts an empty slot inside a silenced burst, so `LINE_UNDERRUN` for silenced
  bursts is checked only as the visible count, and no case has a correction pending during a
  silenced burst.
- The bench derives the write's core edge from the AHB transfer's timing (edge w = start edge + 10
  core cycles with the bus idle); a write that waits for an earlier handshake is outside its exact
  check.
- A driver written for release 1.3 that sets reserved bits silences every burst (review row L5);
  firmware writes reserved bits as 0.
- The project's own equivalence proof of the ECO's netlist gave no answer within its budget (run
  r33); the sign-off's `equiv` and `rtl` checks prove it.
- The cut search takes about 5 minutes of the ECO's 8 and runs on one thread.

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the lock, design and
bench checks of release 1.4's configuration on the patched copy, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (8 min 26 s on a clean checkout of commit a3adff3, 8 threads). Other targets: `make gds`
(synthesis to GDS with the hold ECO and the threshold-voltage stage, 3 to 4 minutes), `make views` (abstract LEF and Liberty
timing models at SS and FF, with the GDS, netlist, SPEF and SDC), `make release` (the views,
the sign-off with its release bars and the project's checks), `make pin-order`, `make signoff` (the whole
sign-offs of releases 1.3 and 1.4 side by side, with the project's checks on both layouts and the
changed-mask list), `make record` (a whole run that records its figures in
`runs/signoff.csv`), `make project-checks` (scan
shift, four-state simulation, SLVT share, through-bus flops, bus plan, cell roles), `make hold-report`,
`make check-floorplan`, `make picture`, `make equivalence`, `make early`. Results go to `build/`,
which may be a link to a cache folder.

Release 1.4: `make eco2-src` (the patched copy under `build/eco2/src`), `make eco2-map` (cut
points, the cuts from the spare kinds, the mapping onto spares and its check, about 6 minutes),
`make eco2` (the metal-only stage and its GDS, under a minute), `make eco2-views`,
`make eco2-checks` (the project checks on release 1.4's layout), `make eco2-masks` (the
changed-mask list) and `eco2-masks-fault`, `make eco2-record` and `make eco2-release`.

Proofs and comparisons of a release (times from r14, at most 4 threads): `make equivalence-final`
(the routed netlist against the RTL, under a minute), `make mutant-proof` (mutant survivor 110,
about 33 minutes on one thread), `make model-compare` (the committed timing models against flat
timing at SS and FF, about 8 minutes) and `make bus-plan-doc` (the bus plan, written into
`doc/bus_plan.rst`, about 3 minutes). `FINAL_DIR` points the equivalence proof and the model
comparison at another layout (with `VIEWS_DIR` and `MODEL_DIR` for the views and models), and
`FINAL_DEF` and `FINAL_SPEF` point the bus plan. `mutant-proof-fault`, `model-compare-fault` and
`bus-plan-fault` check that each of the project's checks fails on a damaged input.

`make cell-roles` counts the cells of the final layout by role (logic, registers, clock tree,
hold repair by the endpoints it serves, setup and slew repair, ties, fill) and by threshold
voltage, and gives the standard cells' power at TT with the workload's activity. The activity
comes from `make workload-activity`, the bench's workload run on the RTL with a SAIF dump, built
once (81 s). The check itself takes 3 minutes at 4 threads (184 to 194 s on the release 1.0 and
1.1 layouts and the release 1.2 baseline, runs of commit 2df55b7). It fails when hold
repair, standard-cell leakage or the SLVT share is over its bound (`CELL_ROLES_HOLD_MAX`,
`CELL_ROLES_LEAKAGE_MAX_UW`, 28%), and on release 1.2's baseline layout it fails on the first two
by design. `FINAL_DEF`, `FINAL_NETLIST`, `FINAL_SPEF` and `CHECKS_DIR` point it at another layout,
and `cell-roles-fault` checks that it fails on a DEF with a hold buffer that fits no role.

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
| tb/ | the reference model, the top-level testbench, unit benches and the netlist benches |
| constraints/ | SDC for the functional and shift modes |
| flow/ | the layout flow, one script per stage |
| scripts/ | the project's own checks |
| eco/ | release 1.4 as patches of the RTL, bench and constraints, with the cut settings |
| signoff/ | the sign-off configurations of releases 1.3 and 1.4, and the locked limits |
| runs/ | the table of runs, a record of each run that decided something, report excerpts |
| doc/ | specification, interface, review table |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
