# Penichel-UTC

Penichel-UTC is the upstream burst framer of a 50G-PON ONU. It takes XGEM payload from the
packet engine on the west edge, builds every burst that the bandwidth map grants, protects it
with the (17280, 14592) LDPC code, scrambles it and drives the PHY on the east edge at
49.78 Gb/s (a 64-bit word on 7 of every 9 cycles). It also carries the downstream decoder's
144-bit bus from east to west in exactly three cycles. It is one flat ASAP7 block of about
50,000 cells and 14 SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout, run r02](doc/images/placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the reference model, the top-level testbench, the constraints and the layout flow
through detailed placement are in place. The layout has not been routed yet, and the whole
sign-off has not been run. Nothing is signed off.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Line rate over a burst (`bench_burst_mbps`) | at least 49,766.4 Mb/s | 49,777.8 Mb/s | bench run `test=workload`, 0461e34 |
| Burst start latency (`bench_max_burst_start_cycles`) | at most 5 cycles, the same for every burst | 4 in the workload run; 5 after some back-to-back bursts (open) | bench runs `test=workload`, `test=frames`, 0461e34 |
| Cells at first synthesis | about 50,000 | 49,431 at ROTATORS = 3 | r01, 2541899 |
| Placed setup WNS, `core_clk`, func, SS, 5% OCV, 30 ps uncertainty | at least -50 ps | +40.7 ps | r02, 2541899 |
| Placed hold | at least 0 | +11.2 ps | r02, 2541899 |
| Outline | 2:1, long axis east-west, 53% starting utilization | core 291.06 x 145.53 um, 52.9% | r02, 2541899 |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow; not routed yet | |
| Static IR drop | 2.5% per rail | not measured yet | |
| SLVT share | at most 28% of cells | 0 SLVT cells at synthesis; not measured after repair | |
| Through bus | three flops on every bit | three stations in the RTL, checked every cycle by the bench | |

Open items are listed in `signoff/pending` once the sign-off has run.

## Running

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and the layout flow
through detailed placement, the floorplan and scan check, the early sign-off on the placed
DEF, and the equivalence proof of the placed netlist against the RTL. Single stages:
`make synth`, `make floorplan`, `make place`, `make picture`, `make eqcheck`, `make early`,
`make check-floorplan`, `make bench`. Results go to `build/`, which may be a link to a cache
folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run through
the tools named in [tools/README.rst](tools/README.rst), with their command lines in
`tools/tools.mk`. The open tools used besides them are OpenROAD (pictures, checks), Verilator
(the bench, as the sign-off command runs it) and the ASAP7 kit of OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| macros/ | behavioural models of the five memory macros, with their LEF pins |
| tb/ | the reference model, the top-level testbench and unit benches |
| constraints/ | SDC for the functional and shift modes |
| flow/ | the layout flow, one script per stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review table |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
