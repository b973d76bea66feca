====================================
r23: threshold voltage by slack
====================================

Run r23 adds the recovery stage ``flow/vt_recover.tcl`` (``make vt``, stage
5_4_vt) between the routed hold ECO and the final stage, on the layouts of
r22, and checks the result with parts of the sign-off. Layouts at 8 threads;
the stage itself took about a minute.

The stage
=========

The stage times the routed database on its extracted wires, the functional
mode at SS and FF and scan shift in two scenes of its own. Every data-path
cell and register goes to RVT, and cells on paths under the setup floor at SS
(35 ps) go back to LVT, then SLVT, by the estimated gain over area, until
every endpoint holds the floor. A cell on a hold path under 5 ps at FF that
got faster, and any swapped register on such a path, returns to its first
flavor. The constraints are then read again, since a swapped register moves
the reference register of the port budgets, and the rounds repeat. A cell
changes only to a flavor whose footprint, pins and metal blockages match, so
no wire changes. The clock network and the buffer trees of ``scan_en`` and
``test_mode`` keep their cells.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage
     - After the stage
     - After the final stage
   * - RVT / LVT / SLVT
     - 2,402 / 58,718 / 1,180
     - 55,141 / 5,824 / 1,335 (SLVT 2.14%)
     - same
   * - Setup at SS, functional
     - +37.6 ps
     - +35.0 ps
     - +33.8 ps
   * - Hold at FF, both modes
     - +9.7 ps
     - +13.0 ps
     - +12.6 ps
   * - Standard-cell leakage at TT, stage's own session
     - 99.75 uW
     - 28.64 uW
     -
   * - Standard-cell leakage at TT, workload activity (``make cell-roles``)
     - 121.87 uW (baseline, r21)
     -
     - 33.40 uW

With every cell in RVT the functional setup was -566.5 ps, so about 7,000
cells had to go back. At a floor of 30 ps the final stage read +28.9 ps, 1.2
ps under the stage, and leakage was 27.0 uW; the floor was raised to 35 ps to
keep 10 ps over the target of 25 ps for the difference between the stage's
timing and sign-off's. On the baseline layout of r21, with a floor of 30 ps,
the final stage read +29.4 ps and sign-off's slack check +32.7 ps.

Sign-off checks on the way
==========================

``signoff run --only slack,electrical,clocks`` on the first layout with the
stage:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst load_slew6235/A 0.3528 ns (at most 0.32), _058584_/Y 0.3527 ns
    PASS  slack        42 of 42 items passed

The driver of that net had gone to RVT. The stage now gives a cell back its
first flavor when the net it drives reaches 300 ps of slew at SS. The next run
still failed on six ``scan_en`` pins at 0.3206 ns: both modes hold
``scan_en`` by case analysis, so the stage's timer computes no slew on its
tree, while sign-off checks it. The buffer trees of ``scan_en`` and
``test_mode`` now keep their cells, and ``--only electrical`` passed, 13 of 13.

An early pass, taken back
=========================

A second pass of the stage on the placed tree, ahead of any hold repair, was
tried on a copy of the flow, so that hold would be repaired on the slower
cells. On placement estimates it left four endpoints 1.5 ps under the floor
with no cell left to raise, and its memory grew with each reading of the
constraints, up to 42 GB, when the machine stopped it. The flow keeps the one
pass on the routed database.

Not checked here
================

- The kit's RVT FF view of the XOR2 and XNOR2 cells has an arc that the SS view
  lacks, and a two-corner session drops it, so the stage's hold through those
  cells at FF may be a few ps optimistic. Sign-off times one corner a session;
  its slack check passed.
- DRC and LVS with RVT cells beside LVT and SLVT ones were left to the whole
  sign-off (r24).
