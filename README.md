# Penichel-UTC

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM payload from the
packet engine on the west edge, builds every burst that the bandwidth map grants, protects it
with the (17280, 14592) LDPC code, scrambles it and drives the PHY on the east edge at
49.78 Gb/s (a 64-bit word on 7 of every 9 cycles). It also carries the downstream decoder's
144-bit bus from east to west in exactly three cycles. It is one flat ASAP7 block of about
50,000 cells and 14 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![Routed layout, run r11](doc/images/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The whole sign-off gave **SIGNOFF PASS** (28 checks passed, 6 not applicable) on the routed
layout of commit d332a96 (run r11), recorded in `runs/signoff.csv`, and the project's own
checks passed on the same layout. Release 1.0 (commit acfc7b5; the repository has no release tags, so each release is named by
its commit) was then rebuilt from a clean
checkout of commit adc91e3 into the same DEF, byte for byte, and the sign-off command's release
run gave **SIGNOFF PASS** (29 passed, 5 not applicable, every figure equal to the record) with
the project's checks passing again (run r13). That layout has the RTL changes that a review of
the landed design asked for after freeze: a read head on every queue (F1) and an encoder that stages the
next codeword while the parity drains (F2). The outline stays frozen at a die of
295.92 x 150.12 um (core 291.60 x 145.80 um). The pending list is empty. Commits after d332a96
leave the RTL, the constraints and the layout flow as they are; they add the hand-off views,
the documents and the run records.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r11, d332a96 |
| Line rate over a burst (`bench_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | r11, d332a96 |
| Line rate of the slowest stress burst (`bench_stress_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s, no hole in any burst | r11, d332a96 |
| Burst start latency | at most 5 cycles, the same for every burst | 4 cycles in every burst, spread 0 | r11, d332a96 |
| Setup slack, SS, 5% OCV, 30 ps uncertainty | at least 0 | +86.4 ps | r11, d332a96 |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +8.3 ps (FF) | r11, d332a96 |
| Clock-pin slew at TT | at most 60 ps | 40.3 ps | r11, d332a96 |
| Port-register skew | within 5% or 30 ps of the mean | 14.1 ps (east through-bus station listed as clocked apart) | r11, d332a96 |
| Static IR drop | at most 2.5% per rail | VDD 1.62%, VSS 1.64% | r11, d332a96 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS and routing clean | r11, d332a96 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, M8 and M9 power only | r11, d332a96 |
| Die area (`die_area_um2`) | 44,423 to 44,424 um2 | 44,423.5 um2 | r11, d332a96 |
| Core aspect (`core_aspect`) | 1.99 to 2.01 | 2.000 | r11, d332a96 |
| Starting utilization | 53% at freeze | 53.0% at freeze, 54.9% with F1 and F2; 61.8% placed | r11, d332a96 |
| Cells | about 50,000 | 53,362 synthesized, 70,278 placed | r11, d332a96 |
| SLVT share | at most 28% of cells | 1.02% | own check, r11, d332a96 |
| Through bus | three flops on every bit | 144 of 144 bits | own check, r11, d332a96 |
| Scan | 16 chains balanced within one flop | 16 chains of 1,109 to 1,110 flops, flushed without error | own check, r11, d332a96 |
| Four-state control outputs | known after reset | known through reset and two accesses | own check, r11, d332a96 |
| Bus plan | stations, layer pair, repeaters, slack per segment | 10 segments; through bus 91 to 99% on M5/M6, 144 repeaters from `tbus_in` | own check, r11, d332a96 |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | r11, d332a96 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30, 19 of 20 (the survivor is proved equivalent, r12) | r11, d332a96 |

The sign-off summary is in [runs/excerpts/r11-signoff.txt](runs/excerpts/r11-signoff.txt), the
bus plan in [runs/excerpts/r11-bus-plan.txt](runs/excerpts/r11-bus-plan.txt), the project's
checks in [runs/excerpts/r11-project-checks.txt](runs/excerpts/r11-project-checks.txt) and the
worst hold paths by class in [runs/excerpts/r11-hold.txt](runs/excerpts/r11-hold.txt). Runs and
their records are in [runs/](runs/), one line a run in `runs/runs.csv`.

### Hand-off

`make views` builds the hand-off views from the routed database and reads each of them back:
the GDS, the abstract (`views/penichel_utc.lef`), Liberty timing models for the functional mode at
SS and at FF and for scan shift at SS (`views/penichel_utc_*.lib`), the netlist with and without
supply pins, the SPEF and one stand-alone SDC a mode (under `build/views`). The abstract and the
models are committed, and the sign-off run checks them against the ones just built. The pin order
is in [doc/pin_order.rst](doc/pin_order.rst) (generated by `make pin-order`), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst), integration notes in [doc/integration.rst](doc/integration.rst)
and release notes in [doc/release_notes.rst](doc/release_notes.rst).

### Known limits and weak points

- Hold slack at FF is +8.3 ps after the routed-database ECO, a thin margin. The design carries
  about 10,000 hold buffers, most of them on scan hops and at the macros.
- A map closed about 128 cycles before its first start loses a first burst of more than 26
  allocations as late (review row R15, open). The specification states the earlier closing that
  such maps need.
- SDUs of 0 and 9 to 16 bytes from a slowly filled queue read below the line rate; the interface
  states the smallest SDU (17 bytes, and 1 to 8 bytes) and the bench shows the counted holes below
  it. Allocations made only of a report word, one after another, go at one every two cycles.
- The sign-off command's DRC deck checks a sample of the die's windows (96 of 480); the
  router's own check covered all of it.
- The clock skew figure (131 ps) includes the early branches of the through-bus stations, on
  purpose.
- An access in the first two hclk cycles after `hresetn` rises gets ERROR, by design. The
  bridge's rule for both resets assumes that core_clk is faster than hclk.
- The sign-off command adds the limits' macro powers to each macro's own Liberty power, so the
  power and IR figures count the macros at about 74 mW rather than the 29 mW that the
  requirements give. The IR limit is met with that larger figure.
- The equivalence proof of mutant survivor 110 (r12) was run by hand and is not repeatable from
  the repository.

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (10 min 46 s on a clean
checkout of commit 92a8430, 8 threads). Other targets: `make gds`
(synthesis to GDS with the hold ECO, about 3 minutes), `make views` (abstract LEF and Liberty
timing models at SS and FF, with the GDS, netlist, SPEF and SDC), `make release` (the views,
the sign-off with its release bars and the project's checks), `make pin-order`, `make signoff` (the whole
sign-off and the project's checks, about 40 minutes and 16 GB), `make project-checks` (scan
shift, four-state simulation, SLVT share, through-bus flops, bus plan), `make hold-report`,
`make check-floorplan`, `make picture`, `make equivalence`, `make early`. Results go to `build/`,
which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through
the tools named in [tools/README.rst](tools/README.rst), with their command lines in
`tools/tools.mk`. The open tools used besides them are OpenROAD (pictures, checks), Verilator
(the bench, as the sign-off command runs it) and the ASAP7 platform of OpenROAD-flow-scripts.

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
