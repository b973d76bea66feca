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
| 1.2 | in progress on main | the 1.1 function in `rtl/` and `tb/`, laid out again with hold repaired at its causes and leakage recovered by threshold voltage | `make signoff` |

Main holds the 1.1 function rolled into `rtl/` and `tb/`; the ECO's patches, stage scripts and
configuration are retired from main and stay at commit 32aa685 with the release's views. Release
records stay in `runs/` and `doc/release_notes.rst`. The figures below are those of release 1.1
until release 1.2 is signed off.

![Routed layout of release 1.1, run r17](doc/images/routed_1.1.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). Release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 1.1 serves an AHB access made right after either reset with wait states, where release
1.0 answered ERROR (rule in `doc/interface.rst`, AHB accesses and resets). It was built as a
functional ECO on the routed database of release 1.0: the patches that were in `eco/eco1/` at commit 32aa685
were applied to a copy of the RTL and testbench, and `make eco1` copied the changed registers'
logic into the released layout and places, routes and repairs only what changed (69 cells added,
35 removed, 141 nets routed again, run r16). The whole sign-off of release 1.1 gave **SIGNOFF
PASS** (30 checks passed, 4 not applicable) on the ECO's layout of commit f4c8ec0 (run r17),
recorded in `runs/signoff.csv`, and the frozen check found nothing changed beyond the listed
exceptions. From a clean checkout of commit 32aa685, `make signoff` gave SIGNOFF PASS for release 1.0 (30
passed) and for release 1.1 (31 passed), with the project's checks passing on both layouts, and
the release run of release 1.1 gave SIGNOFF PASS (run r19; r18 had done the same at 57f1d9c,
before the last bench cases). Commit b651443 added one more read-back case to the 1.1 bench after
these runs; the design, bench, coverage and mutant checks passed with it.
The pending list is empty.

Release 1.0 passed the whole sign-off in r11 (commit d332a96), its release run in r13, and again
from a clone in r15 (commit 2acdd94, the same DEF byte for byte); r18 and r19 repeat it with the same figures.

| Target | Goal | Release 1.1 | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | r17, f4c8ec0 |
| Line rate over a burst (`bench_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | r17, f4c8ec0 |
| Line rate of the slowest stress burst (`bench_stress_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s, no hole in any burst | r17, f4c8ec0 |
| Burst start latency | at most 5 cycles, the same for every burst | 4 cycles in every burst, spread 0 | r17, f4c8ec0 |
| Setup slack, SS, 5% OCV, 30 ps uncertainty | at least 0 | +86.4 ps | r17, f4c8ec0 |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +7.6 ps (FF; release 1.0 +8.3 ps) | r17, f4c8ec0 |
| Clock-pin slew at TT | at most 60 ps | 40.3 ps | r17, f4c8ec0 |
| Port-register skew | within 5% or 30 ps of the mean | 14.1 ps (east through-bus station listed as clocked apart) | r17, f4c8ec0 |
| Static IR drop | at most 2.5% per rail | VDD 1.62%, VSS 1.64% | r17, f4c8ec0 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS and routing clean | r17, f4c8ec0 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, M8 and M9 power only | r17, f4c8ec0 |
| Die area (`die_area_um2`) | 44,423 to 44,424 um2 | 44,423.5 um2, outline frozen | r17, f4c8ec0 |
| Core aspect (`core_aspect`) | 1.99 to 2.01 | 2.000 | r17, f4c8ec0 |
| Starting utilization | 53% at freeze | 53.0% at freeze, 54.9% with F1 and F2; 61.8% placed | r11, d332a96 |
| Cells | about 50,000 | 53,450 synthesized, 70,312 placed | r17, f4c8ec0 |
| ECO size (`cells_added`, `cells_removed`, `nets_rerouted`) | at most 81, 53 and 206 (specification, Release 1.1) | 69, 35 and 141; none resized or moved | r17, f4c8ec0 |
| Frozen design | ports, pins, pin order, outline, placement, clock tree as release 1.0 | no change beyond the 35 removed cells and the 6 new flops | r17, f4c8ec0 |
| SLVT share | at most 28% of cells | 1.02% | own check, r16, f4c8ec0 |
| Through bus | three flops on every bit | 144 of 144 bits | own check, r16, f4c8ec0 |
| Scan | 16 balanced chains | 16 chains of 1,109 to 1,116 flops, flushed without error (chain 0 took the 6 new flops) | own check, r16, f4c8ec0 |
| Four-state control outputs | known after reset | known through reset and two accesses | own check, r16, f4c8ec0 |
| Bus plan | stations, layer pair, repeaters, slack per segment | 10 segments; through bus held to M5/M6, 91 to 99% of its wire there | own check, r16, f4c8ec0 |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | r17, f4c8ec0 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30, 19 of 20 (survivor 110 proved equivalent by `make mutant-proof`, r14) | r17, f4c8ec0 |
| Equivalence of the routed netlist with the RTL | proved | proved, no point open (`make eco1-equivalence` at 32aa685) | r16, f4c8ec0 |

The sign-off summaries are in [runs/excerpts/r17-signoff.txt](runs/excerpts/r17-signoff.txt) (1.1)
and [runs/excerpts/r15-signoff.txt](runs/excerpts/r15-signoff.txt) (1.0), the ECO's figures before
and after in [runs/r16-eco1.rst](runs/r16-eco1.rst). Runs and their records are in
[runs/](runs/), one line a run in `runs/runs.csv`. The release 1.0 figures are in its release
notes and in r11.

### Hand-off

At commit 32aa685, `make eco1-views` built the hand-off views of release 1.1 (`views/1.1/` there). On main, `make views` builds
them from the layout of the checkout. The committed abstract and models in `views/` are still
those of release 1.0, so the sign-off's check of the rebuilt views fails on main until the views
of release 1.2 are committed. The pin order is in [doc/pin_order.rst](doc/pin_order.rst)
(generated by `make pin-order`; the ECO moves no pin), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst) and integration notes in
[doc/integration.rst](doc/integration.rst).

### Known limits and weak points

- Hold slack at FF is +7.6 ps in release 1.1 (+8.3 ps in release 1.0), a thin margin. The design
  carries about 10,000 hold buffers, most of them on scan hops and at the macros.
- Scan chain 0 took the six new flops of release 1.1 next to their neighbour, so it holds 1,116
  flops against 1,109 to 1,110 in the other chains; a shift takes 6 more cycles. Spreading them
  over the six shorter chains would have rewired six chains across the die.
- A first burst of n allocations is sent only if its map closes 4n + 22 cycles before its start,
  so a map closed 130 cycles ahead loses a first burst of 28 allocations as late (review row
  R15, open; the bench's case at that boundary in release 1.1 corrected the limit, which had said
  27). The specification states the earlier closing that such maps need.
- SDUs of 0 and 9 to 16 bytes from a slowly filled queue read below the line rate; the interface
  states the smallest SDU (17 bytes, and 1 to 8 bytes) and the bench shows the counted holes below
  it. Allocations made only of a report word, one after another, go at one every two cycles.
- The sign-off command's DRC deck checks a sample of the die's windows (96 of 480); the
  router's own check covered all of it.
- The clock skew figure (131 ps) includes the early branches of the through-bus stations, on
  purpose.
- Release 1.1 serves an access after either reset. A transfer that starts while the bridge sees
  the core in reset gets ERROR after data-phase cycle 8 if the core is still in reset; a core
  reset that ends between 13 and 14 ns after the transfer's start edge may go either way, and a
  synchronizer stage that resolves late moves that band down to 7 ns. The bridge's rules assume
  that core_clk is at least as fast as hclk. The simulator has no metastability, so the bench does
  not reach the late-stage cases; the review worked them by hand.
- The mutant check draws 30 and 20 mutants from a fixed seed. Extra draws on release 1.1 (seeds 2
  to 7, most on an earlier version of its bench) caught 25 to 29 of 30 and 17 to 19 of 20; seed 4
  fell below the bar of 26 of 30. Apart from one in the new ERROR path of a waiting transfer, now
  caught, the survivors are in release 1.0 logic: a register write carried out twice (invisible at
  the ports, since register writes repeat harmlessly and the memories are write-only), and the
  bridge's refusal of a request that meets a short core reset, where the rule allows either answer.
  A read word stuck low at bit 31 survived one draw; the read-back that catches it was added
  after the release runs (commit b651443).
- The ECO's equivalence proof gave no answer on a damaged ECO whose bridge clock-gate enable kept
  its old logic, because that gate only reloads registers that the core ignores at the time; the
  ECO stage's own guard stops on such a register list instead.
- The sign-off command adds the limits' macro powers to each macro's own Liberty power, so the
  power and IR figures count the macros at about 74 mW rather than the 29 mW that the
  requirements give. The IR limit is met with that larger figure.
- The sign-off command's comparison of the routed netlist with the RTL (check `rtl`) leaves 141
  of its 55,173 compare points to 64 random runs of 20,000 cycles, so by itself it is not a full
  proof (r11, r13). The points are the register bits that take the header error control (HEC) of
  a header: all 26 HEC bits of the BIP register `u_assembler.bip` and 115 of the same bits in the
  assembler's word queue. The RTL computes the HEC as a bit-serial remainder, which synthesis turns
  into a flat XOR network, and the check's solver gives up on those cones. The project's own
  equivalence proof covers them: the placed netlist (`make equivalence`) and the routed netlist
  (`make equivalence-final`) are proved equal to the RTL at every output and macro pin, with no
  point left open (r14).
- The model writer takes the clock latency off every input check, but the SDC bounds the port
  resets by a maximum delay that ignores it, so the writer's checks at `core_rst_n` and `hresetn`
  were 263 and 174 ps optimistic at SS. The views step adds the latency back, and stops if a
  table no longer follows the clock slew. The models now read these ports 2.5 and 7.6 ps
  pessimistic, and no port end more than 0.21 ps optimistic (`make model-compare`, r20). A parent
  that times the resets as ordinary inputs of their clocks, rather than by the bound, reads them
  pessimistic by the clock insertion delay (about 265 ps at SS).
- Mutant survivor 110 is proved equivalent by an open induction proof of the encoder alone
  (`make mutant-proof`), with the base-matrix store's read word left free, because the equivalence
  checker gives no answer on it (`make mutant-checker`, r14).

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (7 min 42 s on a clean checkout of commit b651443, 8 threads). Other targets: `make gds`
(synthesis to GDS with the hold ECO, about 3 minutes), `make views` (abstract LEF and Liberty
timing models at SS and FF, with the GDS, netlist, SPEF and SDC), `make release` (the views,
the sign-off with its release bars and the project's checks), `make pin-order`, `make signoff` (the whole
sign-off and the project's checks), `make record` (a whole run that records its figures in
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
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, report excerpts |
| doc/ | specification, interface, review table |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
