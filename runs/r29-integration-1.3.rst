================================================
r29: release 1.3 integrated, and its power
================================================

Run r29 puts the spare cells (r25, r28), the clock structure (r26) and the
shift timing with the hold-cell removal stage (r27) into one flow, and lays out
the release 1.2 design with it. The last layout is that of commit 4e2f312,
built from synthesis to GDS at 8 threads on 22 December; the release 1.2
layout (commit ea16596) was built again at 4 threads on the same machine as
the base of the power comparison, and gave 89.243 mW, release 1.2's figure.

Integration
===========

Each branch passed on its own layouts. Together they failed in five places,
each mended at its cause:

- The removal stage's setup round stopped on ``phy_data[8]``: a setup end on
  an output port was looked up as a pin (commit dd5b2c6).
- The routed hold ECO trimmed the macro leads to 16 ps over their lower
  ends, which turned most branch buffers to SLVT at 2 uW of leakage. The
  margin is now 6 ps, the removal stage's guard (commit 5190254).
- ``scan_en`` lost its port buffer in repair, and sign-off's electrical
  check failed on it. The clock-tree stage puts a delay cell back on every
  port that drives more than one load or anything but a buffer after repair
  (``port_buffer_*``, commits 9323c2d and 6ddf8fa).
- A chain ended on a middle-station flop, whose scan_out budget counts from
  the mean clock arrival: 59.7 ps early at SS against sign-off's 50 ps
  (commit ac0c90d). Then the head of chain 2 was a middle-station flop, 53 to
  62 ps early (commit 4e2f312). No station flop ends or starts a chain now.

Results
=======

The layout of commit 4e2f312, against release 1.2 (r24). Sign-off figures
are from ``signoff run --only slack,electrical,clocks,power``
(``runs/excerpts/r29-signoff-quick.txt``), the rest from the project's checks
(``runs/excerpts/r29-project-checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2 (r24)
     - r29
   * - Setup at SS (``setup_slack_ns``)
     - at least 25 ps
     - +37.8 ps
     - +35.8 ps
   * - Hold at FF, both modes (``hold_slack_ns``)
     - at least 5 ps
     - +12.6 ps
     - +5.7 ps
   * - Workload power (``power_mw``)
     - at most 89.24 mW
     - 89.24 mW
     - 89.576 mW (missed)
   * - Farthest port register at SS (``port_skew_ns``)
     - at most 20 ps
     - 25.9 ps
     - 25.7 ps (missed)
   * - Hold repair cells, at macro inputs
     - 1,900 and 150 at most
     - 2,359 and 638
     - 834 and 27
   * - Standard-cell leakage at TT, spares included
     - at most 33.47 uW
     - 33.47 uW
     - 33.06 uW
   * - Macro clock leads
     - in range at FF and SS
     - 10 of 14 under the lower end
     - 14 of 14 in range
   * - Register arrival spread at FF
     - at most 30 ps
     - 42.4 ps
     - 26.1 ps
   * - Lockup latch to its next flop
     - at most 20 um
     - 198 um
     - 0.5 um
   * - Spares: modules, area, farthest register
     - 2% and 50 um at most
     - none
     - 113, 1.19%, 39.3 um
   * - Scan
     - 16 chains within one flop
     - 1,110 to 1,111
     - 1,110 to 1,111, flushed
   * - SLVT share
     - at most 28%
     - 2.15%
     - 2.45%

Hold at FF fell from +12.6 to +5.7 ps: the removal stage takes every hold cell
whose endpoints keep 5 ps plus its 6 ps guard, so the design now sits near the
floor by construction, and the goal still holds.

Port skew
=========

``u_output.phy_data[4]`` arrives 25.8 ps before the mean at SS; every other
port register is within 4 ps. Its leaf, ``clknet_leaf_145_core_clk``, drives
only three sinks (the register, ``u_encoder.issue_shift[9]`` and
``spare_043_flop``), so it is early; the same spare flop is the earliest
register at FF in ``make clock-lead``. The clock-tree stage's mover judges on
placement estimates, and no step moves a port register on the routed wires.
The goal is in ``signoff/pending``.

Power
=====

The power is 0.333 mW over release 1.2. ``scripts/power_groups.py`` sums
sign-off's ``power/instances.tsv`` by role:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.2 rebuilt
     - r29
     - Change
   * - Memories' clock branches (release 1.2: one buffer a macro)
     - 0.317 mW, 14 cells
     - 0.713 mW, 57 cells
     - +0.396 mW
   * - Station branches
     - 0.136 mW
     - 0.210 mW
     - +0.073 mW
   * - Early trunk
     - none
     - 0.028 mW
     - +0.028 mW
   * - Spare cells (their flops' clock pins)
     - none
     - 0.051 mW
     - +0.051 mW
   * - Balanced tree
     - 2.834 mW
     - 2.732 mW
     - -0.102 mW
   * - Hold cells
     - 0.181 mW, 2,359 cells
     - 0.087 mW, 834 cells
     - -0.094 mW

The branches' cost is wire and repeaters from the trunk beside the root to
each macro: 75 um stages of ``BUFx16f`` over up to 300 um. Attempts to cut it,
each a layout to GDS with sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change to the branches
     - ``power_mw``
   * - r29 (commit 4e2f312)
     - ``BUFx16f`` at every stage
     - 89.576 (89.589 on the layout before the chain-head fix)
   * - r29-a3
     - repeaters ``BUFx12f``
     - 89.52
   * - r29-a4
     - repeaters ``BUFx12f``, last stage ``BUFx8``
     - 89.47
   * - r29-a2
     - the nearest two memories share a branch
     - no layout: the clock-tree stage stopped with the ploam store's lead
       under its lower end, since it was paired with a memory of another kind
   * - r29-a5
     - a4's sizes; two memories of one kind whose pins lie within 30 um share
       the branch up to a point between them, each with a ``BUFx8`` of its own
       (the tables and the four prefetch pairs)
     - 89.359
   * - r29-a6
     - a5 with ``BUFx6f`` repeaters and ``BUFx4f`` own buffers
     - 89.235 (memory branches 0.427 mW)
   * - r29-a7
     - a6 with a repeater every 110 um
     - no result: killed in the threshold-voltage stage (memory, see below)

a3 to a5 were built at 4 threads from commit ac0c90d with the change applied in
a scratch checkout, so their clocks check was not run (the chain-head fix came
later); a5 and a6 were built on commit 4e2f312 with the change applied. a6
meets the goal by 0.005 mW. On its 4-thread layout sign-off's slack,
electrical and clocks checks passed (setup +40.5 ps at SS, hold +11.2 ps at
FF, port skew 26.1 ps at ``u_output.phy_data[4]`` again), ``make clock-lead``
passed (14 leads in range, spread 23.3 ps at FF, lockup hop 0.5 um) and ``make
cell-roles`` passed (824 hold cells, 32.98 uW). a6 is taken into the flow
(commit df096c4, run r30).

Memory of the threshold-voltage stage
=====================================

When a path stays under a floor, the threshold-voltage stage reads the
constraints again into a fresh pair of modes up to three times, and every
pair stays loaded: the stage grew to 28 GB at 8 threads. Two such stages at
once on this 47 GB machine were killed without a message (the first build of
commit 4e2f312, a6 twice and a7). A layout must run alone through that stage;
``make signoff`` and ``make record`` in two clean checkouts at once must be
started apart.

Whole sign-off
==============

``make signoff`` on the layout of commit 4e2f312, with the two goals in
``signoff/pending`` (``runs/excerpts/r29-signoff.txt``): 28 checks passed,
goals open on ``power_mw`` and ``port_skew_ns``, and ``record`` failed on
``wire_length_um``, 648,060 um against the 664,700 um of release 1.2's record
run, outside its band of 13,300 um. The record check compares a run with the
figures of the last ``--record`` run, which are release 1.2's; a record run of
release 1.3's layout is needed before its sign-off can pass. The project
checks that ``make signoff`` runs after the command were stopped when a flow
change was committed under them; scan shift and four-state had passed, and
cell roles, clock lead and scan shift had passed on the same layout before.

Open
====

- ``power_mw`` 89.576 mW against 89.24 mW, and ``port_skew_ns`` 25.7 ps against
  20 ps; both in ``signoff/pending``.
- A move of port registers on the routed wires (an ECO step like the macro-lead
  trim) is the next attempt at the port skew; shared and lighter branches
  (a5, a6) at the power, with the lead checks.
