# Penichel-UTC

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM payload from the
packet engine on the west edge, builds every burst that the bandwidth map grants, protects it
with the (17280, 14592) LDPC code, scrambles it and drives the PHY on the east edge at
49.78 Gb/s (a 64-bit word on 7 of every 9 cycles). It also carries the downstream decoder's
144-bit bus from east to west in exactly three cycles. It is one flat ASAP7 block of about
50,000 cells and 14 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![Routed layout, run r05](doc/images/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The whole sign-off gave **SIGNOFF PASS** on the routed layout of commit 7f055ab (run r05),
and the project's own checks passed on the same layout. RTL freeze is declared at commit
914a27d, the last RTL change; the frozen outline is a die of 295.92 x 150.12 um (core
291.60 x 145.80 um). The pending list is empty, so `signoff/pending` is gone. Hand-off views other than the GDS,
netlist, SDC and SPEF that the flow writes (LEF abstract, Liberty timing models at both
corners) are not built yet.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r05, 7f055ab |
| Line rate over a burst (`bench_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | r05, 7f055ab |
| Burst start latency | at most 5 cycles, the same for every burst | 4 cycles in every burst of 11 runs | r05, 7f055ab |
| Setup slack, SS, 5% OCV, 30 ps uncertainty | at least 0 | +94 ps (func), +772 ps (shift) | r05, 7f055ab |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +5.6 ps (FF), +21 ps (SS) | r05, 7f055ab |
| Clock-pin slew at TT | at most 60 ps | 43.6 ps | r05, 7f055ab |
| Port-register skew | within 5% or 30 ps of the mean | 16.2 ps | r05, 7f055ab |
| Static IR drop | at most 2.5% per rail | VDD 1.62%, VSS 1.64% | r05, 7f055ab |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS and routing clean | r05, 7f055ab |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, M8 and M9 power only | r05, 7f055ab |
| Outline | 2:1, long axis east-west, 53% starting utilization | core 291.60 x 145.80 um at 53%; 59.4% after routing | r05, 7f055ab |
| Cells at first synthesis | about 50,000 | 49,431 at ROTATORS = 3 (50,067 at freeze) | r01, 2541899; r05 |
| Placed setup WNS before the tree | at least -50 ps | +40.7 ps | r02, 2541899 |
| SLVT share | at most 28% of cells | 1.68% | own check, r05, 7f055ab |
| Through bus | three flops on every bit | 144 of 144 bits | own check, r05, 7f055ab |
| Scan | 16 chains balanced within one flop | 16 chains of 966 to 967 flops, flushed without error | own check, r05, 7f055ab |
| Four-state control outputs | known after reset | known through reset and two accesses | own check, r05, 7f055ab |
| Bus plan | stations, layers, repeaters, slack per segment | 10 segments, worst +106 ps | own check, r05, 7f055ab |
| Coverage | 90% lines and branches | 99.3% lines, 98.7% branches | r05, 7f055ab |
| Mutants | 26 of 30 and 14 of 20 in control | 29 of 30, 20 of 20 | r05, 7f055ab |

The bus plan is in [runs/excerpts/r05-bus-plan.txt](runs/excerpts/r05-bus-plan.txt) and the
sign-off summary in [runs/excerpts/r05-signoff.txt](runs/excerpts/r05-signoff.txt).

Runs and their records are in [runs/](runs/), one line a run in `runs/runs.csv`.

### Known limits and weak points

- Allocations shorter than 24 words that alternate between two queues leave holes on the
  line (the read head's switch costs about 6 cycles). The specification states the limit, and
  review row R14 keeps it open; a second read head would close it.
- Some heavily shortened and punctured profiles (small K with X near 22) are slower than the
  line; the specification lists them.
- Hold slack at FF is +5.6 ps after routing, a thin margin.
- The sign-off command's DRC deck checks a sample of the die's windows (96 of 480); the
  router's own check covered all of it.
- An access in the first two hclk cycles after `hresetn` rises gets ERROR, by design.
- The sign-off command adds the limits' macro powers to each macro's own Liberty power, so the
  power and IR figures count the macros at about 74 mW rather than the 29 mW that the
  requirements give. The IR limit is met with that larger figure.

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout
flow through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL (about 18 minutes on 8
threads). Other targets: `make gds` (synthesis to GDS, about 4 minutes), `make signoff` (the
whole sign-off, about 45 minutes and 16 GB), `make project-checks` (scan shift, four-state
simulation, SLVT share, through-bus flops, bus plan), `make check-floorplan`, `make picture`,
`make equivalence`, `make early`. Results go to `build/`, which may be a link to a cache folder.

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
