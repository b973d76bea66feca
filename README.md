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

Main holds the 1.1 function in `rtl/` and `tb/`. The ECO's patches, stage scripts, configuration
and views are retired from main and stay at commit 32aa685. Release records stay in `runs/` and
`doc/release_notes.rst`.

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). Release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Release 1.3

Release 1.3 is commit cd02971. It lays out the 1.1 function again in the same outline and pins, with
113 spare modules in the base layers for a later metal-only change, and with the clock-structure
rows of release 1.2's review (J1 to J7, J10, J11) closed at their causes: each memory and each
through-bus station has a buffered branch from an early trunk (two memories of one kind may share
its long part), the lead of every memory is checked after every stage, hold cells that the
threshold-voltage stage left without work are removed, shift timing sees every scan hop, and the
routed ECO moves a port register that the routed wires leave far from the mean (specification,
Release 1.3).

From clean checkouts of commit cd02971, `make signoff` gave **SIGNOFF PASS** (30 passed) with
every project check passing, the release run (`make release`) gave SIGNOFF PASS with the release
bars, and a `--record` run gave SIGNOFF PASS (29 passed, record not compared) with the same
figures as the record run of commit b9df156 that `runs/signoff.csv` holds. The pending list is
empty and removed. The layout was built once from synthesis at 8 threads in a clean checkout, for
the record run of b9df156, and is the same DEF as run r31's; commit cd02971 changes no input of it,
so the other three runs took that layout or a copy of it.
Records: [runs/r32-release-1.3.rst](runs/r32-release-1.3.rst), with the port-register move in
[runs/r31-routed-port-move.rst](runs/r31-routed-port-move.rst) and the integration in
[runs/r29-integration-1.3.rst](runs/r29-integration-1.3.rst) and
[runs/r30-shared-branches.rst](runs/r30-shared-branches.rst).

![Routed layout of release 1.3, commit cd02971 (the layout of commit 77effae, run r31)](doc/images/routed_1.3.png)

| Target of release 1.3 | Goal | Release 1.3 (r32, cd02971) | Release 1.2 (r24) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run and record run pass | SIGNOFF PASS |
| Setup at SS (`setup_slack_ns`) | at least 25 ps | +40.8 ps | +37.8 ps |
| Hold at FF, both modes (`hold_slack_ns`) | at least 5 ps | +11.2 ps | +12.6 ps |
| Workload power (`power_mw`) | at most 89.24 mW | 89.236 mW | 89.24 mW |
| Standard-cell leakage at TT, spares included (`make cell-roles`) | at most 33.47 uW | 33.09 uW | 33.47 uW |
| Hold repair cells, at macro inputs (`make cell-roles`) | at most 1,900 and 150 | 823 and 12 | 2,359 and 638 |
| Memory clock leads (`make clock-lead`) | each in its range at FF and SS | 14 of 14 | 10 of 14 under the lower end |
| Farthest port register at SS (`port_skew_ns`) | within 20 ps of the mean | 12.5 ps | 25.9 ps |
| Register arrival spread at FF (`make clock-lead`) | at most 30 ps | 26.8 ps | 42.4 ps |
| Spares (`make cell-roles`) | every register within 50 um of a complete module; at most 2% of the area | 39.3 um; 1.20% (113 modules of 12 cells) | none |
| Scan (`make scan-shift`, `make clock-lead`) | 16 chains within one flop, flushed; lockup latch within 20 um of its next flop | 1,110 to 1,111 flops, flushed; 0.5 um | 1,110 to 1,111; 198 um |
| Abstract | the same file as release 1.2's | the same file | |
| Timing models and other views | rebuilt and committed | rebuilt at b9df156, checked by `rebuilt` | |

Sign-off figures are from the runs of commit cd02971 (`runs/excerpts/r32-*.txt`), the others
from its project checks.

Open in release 1.3:

- Workload power meets its goal by 0.004 mW only. By role (`scripts/power_groups.py`, run r30) the
  memory branches cost 0.11 mW and the station branches 0.05 mW more than release 1.2's buffers,
  paid back by the balanced tree (0.10 mW) and the hold cells (0.09 mW).
- The routed port-register move picks a leaf by its mean alone; its 58 um of new wire made the
  moved register 10.6 ps later than the leaf (run r31), and its clock pin has the block's worst
  clock slew at TT, 44.4 ps against the limit of 60 ps (release 1.2: 41.4 ps).
- The threshold-voltage stage can take 28 GB; two layouts through it at once were killed on a
  47 GB machine (r29). Build one layout, then run sign-offs side by side on copies of it.
- The spare plan's metal-only change is designed but not tried (specification, Spare cells).

## Release 1.2

![Routed layout of release 1.2, run r24](doc/images/routed_1.2.png)


Release 1.2 is a drop-in replacement of release 1.1: the same function, outline and pins, laid out
again. Its flow clocks the memories ahead of their registers (60 ps by design, 25 to 65 ps as built, review row J1), cuts the scan chains
again along the clock tree, repairs hold with RVT delay cells, and assigns threshold voltage by
slack after routing with a setup floor of 35 ps (specification, Release 1.2). Against the baseline
of the same design on the release 1.1 flow (r21), hold repair cells fell from 10,329 to 2,359 and
standard-cell leakage at TT from 121.87 to 33.47 uW, and 88% of the cells are now RVT.

From clean checkouts of commit ea16596, `make signoff` gave **SIGNOFF PASS** (30 checks passed,
4 not applicable) with every project check passing, and the release run (`make release`) gave
SIGNOFF PASS with the release bars, both comparing their figures with a `--record` run of commit
a3adff3, whose layout differs in 13 cells (review row J8). A `--record` run of commit ea16596 then
gave SIGNOFF PASS too, and its figures are now those in `runs/signoff.csv` (run r24).
The pending list holds one row of the project's own: the abstract (see Open items).

| Target | Goal | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, 4 not applicable | SIGNOFF PASS (r17) | r24, ea16596 |
| Hold repair cells (`make cell-roles`) | at most 4,131 (40% of the baseline's 10,329, r21) | 2,359 (macro inputs 638, scan hops 107, port inputs 558, register to register 1,056) | 10,513 | r24, ea16596 |
| Standard-cell leakage at TT, workload activity (`make cell-roles`) | at most 73.12 uW (60% of the baseline's 121.87 uW, r21) | 33.47 uW | 116.71 uW | r24, ea16596 |
| Workload power (`power_mw`) | under 90.79 mW (release 1.1) | 89.24 mW | 90.79 mW | r24, ea16596 |
| Setup slack at SS, 5% OCV, 30 ps uncertainty (`setup_slack_ns`) | at least 25 ps | +37.8 ps | +86.4 ps | r24, ea16596 |
| Hold slack at FF, both modes, 8 ps uncertainty (`hold_slack_ns`) | at least 5 ps | +12.6 ps | +7.6 ps | r24, ea16596 |
| Threshold voltage | RVT where the path allows, SLVT at most 28% | RVT 88.5%, LVT 9.4%, SLVT 2.15% | LVT 99.0%, SLVT 1.02% | r24, ea16596 |
| Scan | 16 chains within one flop | 1,110 to 1,111 flops, flushed without error | 1,109 to 1,116 | r24, ea16596 |
| Abstract | the same file as release 1.1's | same size, pins and metal blockages; four added lines for the RVT implant layers (open) | | r24, ea16596 |
| Timing models against flat timing | no port end optimistic by over 1 ps | at most 0.12 ps; resets 8.3 and 5.1 ps pessimistic at SS | resets 263 and 174 ps optimistic | r24, 5098958 |
| Line rate over a burst (`bench_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | 49,777.8 Mb/s | r24, ea16596 |
| Line rate of the slowest stress burst (`bench_stress_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | 49,777.8 Mb/s | r24, ea16596 |
| Burst start latency | at most 5 cycles, the same for every burst | 4 cycles, spread 0 | 4 cycles, spread 0 | r24, ea16596 |
| Clock-pin slew at TT | at most 60 ps | 41.4 ps | 40.3 ps | r24, ea16596 |
| Port-register skew | within 5% or 30 ps of the mean | 25.5 ps | 14.1 ps | r24, ea16596 |
| Static IR drop | at most 2.5% per rail | 1.64% | 1.64% | r24, ea16596 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS and routing clean | clean | r24, ea16596 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | r24, ea16596 |
| Die area (`die_area_um2`), core aspect | 44,423 to 44,424 um2, 1.99 to 2.01 | 44,423.5 um2, 2.000 | same | r24, ea16596 |
| Starting utilization | 53% at freeze | 53.0% at freeze; 60.0% placed | 61.8% placed | r24, ea16596 |
| Cells | about 50,000 | 53,450 synthesized, 62,300 placed | 53,450, 70,312 | r24, ea16596 |
| Through bus | three flops on every bit | 144 of 144 bits | 144 of 144 | r24, ea16596 |
| Four-state control outputs | known after reset | known through reset and two accesses | same | r24, ea16596 |
| Bus plan | stations, layer pair, repeaters, slack per segment | 10 segments, every slack met | same | r24, ea16596 |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same | r24, ea16596 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30, 19 of 20 (survivor 110 proved equivalent, r14) | same | r24, ea16596 |
| Equivalence of the routed netlist with the RTL | proved | proved, no point open (`make equivalence-final`) | proved | r24, 5098958 |

Runs and their records are in [runs/](runs/), one line a run in `runs/runs.csv`; the baseline
and the causes of hold are in [runs/r21-baseline-1.2.rst](runs/r21-baseline-1.2.rst), the fixes
in [runs/r22-hold-causes.rst](runs/r22-hold-causes.rst) and
[runs/r23-vt-recovery.rst](runs/r23-vt-recovery.rst), and the sign-off runs in
[runs/r24-release-1.2.rst](runs/r24-release-1.2.rst) with their summaries in `runs/excerpts/`.

### Hand-off

`make views` builds the hand-off views from the routed database and reads each back: the GDS,
the abstract (`views/penichel_utc.lef`), Liberty timing models for the functional mode at SS and
FF and for scan shift at SS (`views/penichel_utc_*.lib`), the netlist with and without supply
pins, the SPEF and one stand-alone SDC a mode. The abstract and models are committed, and the
sign-off checks them against the ones just built. The pin order is in
[doc/pin_order.rst](doc/pin_order.rst), the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst) and
integration notes in [doc/integration.rst](doc/integration.rst).

### Open items and weak points

These are release 1.2's items as released at ea16596. Release 1.3's flow on main answers the
clock-structure rows (J1 to J7, J10, J11) and keeps the abstract unchanged; its own open items are
listed above.

- The abstract is not byte for byte release 1.1's (`signoff/pending`). The RVT cells bring the
  implant layers RVTN and RVTP, which the abstract writer blocks over the whole die as it does
  LVTN and SLVTN, so four lines are added. Size, pins, supply pins and metal blockages are
  unchanged. Keeping the file would mean no RVT cell, against the leakage target.
- The memories' clock lead falls short of the derived 60 ps on 9 of the 14 macros (25 to 48 ps
  at FF), so 617 hold cells stay at macro inputs, 500 of them on the write data of prefetch lanes
  0, 1, 4 and 5 (review row J1). The macro buffers also load two upper nets of the balanced tree:
  the registers under one of them arrive 17 ps late at FF, and the farthest port register is
  25.9 ps from the mean at SS against the limit of 30 ps (J2). Hold was repaired before the
  threshold-voltage stage slowed the paths, so about 360 hold cells at macro inputs are surplus
  (J3). These rows are open; the clock checks of the sign-off pass.
- The lockup latch of chain 0 feeds a core_clk flop 198 um away, and the chains' scan wire grew
  by about 60% with the re-cut (J4, J5). The hop is timed and met.
- In shift mode OpenSTA leaves the hops behind clock gates untimed (scan_en disables the gates'
  rising arc), so the project's timing of scan hold rests on the functional mode, where every hop
  is timed (J6).
- The kit's RVT FF view of XOR2 and XNOR2 has an arc that its SS view lacks, so a session with
  both corners drops it and reads hold through those cells a few ps optimistic. The layout's
  stages work that way; the sign-off times one corner a session, and an FF-only session gave at
  least +28.9 ps through them.
- A first burst of n allocations is sent only if its map closes 4n + 22 cycles before its start,
  so a map closed 130 cycles ahead loses a first burst of 28 allocations as late (review row
  R15, open). The specification states the earlier closing that such maps need.
- SDUs of 0 and 9 to 16 bytes from a slowly filled queue read below the line rate; the interface
  states the smallest SDU (17 bytes, and 1 to 8 bytes) and the bench shows the counted holes below
  it. Allocations made only of a report word, one after another, go at one every two cycles.
- The sign-off command's DRC deck checks a sample of the die's windows (96 of 480); the
  router's own check covered all of it.
- The clock skew figure includes the early branches of the through-bus stations and the
  memories, on purpose.
- A transfer that starts while the bridge sees the core in reset gets ERROR after data-phase cycle
  8 if the core is still in reset; a core reset that ends between 13 and 14 ns after the
  transfer's start edge may go either way, and a synchronizer stage that resolves late moves that
  band down to 7 ns. The bridge's rules assume that core_clk is at least as fast as hclk. The
  simulator has no metastability, so the bench does not reach the late-stage cases.
- The mutant check draws 30 and 20 mutants from a fixed seed. Extra draws on release 1.1 (seeds 2
  to 7, most on an earlier version of its bench) caught 25 to 29 of 30 and 17 to 19 of 20; seed 4
  fell below the bar of 26 of 30. The survivors are in release 1.0 logic: a register write carried
  out twice (invisible at the ports, since register writes repeat harmlessly and the memories are
  write-only), and the bridge's refusal of a request that meets a short core reset, where the rule
  allows either answer.
- The sign-off command adds the limits' macro powers to each macro's own Liberty power, so the
  power and IR figures count the macros at about 74 mW rather than the 29 mW that the
  requirements give. The IR limit is met with that larger figure.
- The sign-off command's comparison of the routed netlist with the RTL (check `rtl`) leaves the
  header error control bits of `u_assembler.bip` and the assembler's word queue to random
  simulation, because its solver gives up on their flat XOR cones. The project's own proof covers
  them: `make equivalence-final` proves the routed netlist equal to the RTL with no point open.
- The timing models read the port resets 8.3 ps (`core_rst_n`) and 5.1 ps (`hresetn`)
  pessimistic at SS, and no port end more than 0.12 ps optimistic (`make model-compare`). A
  parent that times the resets as ordinary inputs of their clocks, rather than by the bound,
  reads them pessimistic by the clock insertion delay.
- Mutant survivor 110 is proved equivalent by an open induction proof of the encoder alone
  (`make mutant-proof`), because the equivalence checker gives no answer on it (r14).

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (8 min 26 s on a clean checkout of commit a3adff3, 8 threads). Other targets: `make gds`
(synthesis to GDS with the hold ECO and the threshold-voltage stage, 3 to 4 minutes), `make views` (abstract LEF and Liberty
timing models at SS and FF, with the GDS, netlist, SPEF and SDC), `make release` (the views,
the sign-off with its release bars and the project's checks), `make pin-order`, `make signoff` (the whole
sign-off and the project's checks, 39 minutes from a clean checkout), `make record` (a whole run that records its figures in
`runs/signoff.csv`), `make project-checks` (scan
shift, four-state simulation, SLVT share, through-bus flops, bus plan, cell roles), `make hold-report`,
`make check-floorplan`, `make picture`, `make equivalence`, `make early`. Results go to `build/`,
which may be a link to a cache folder.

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
| signoff/ | the sign-off configuration, and the locked limits (the pending list is empty and removed) |
| runs/ | the table of runs, a record of each run that decided something, report excerpts |
| doc/ | specification, interface, review table |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
