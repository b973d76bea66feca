==================================================
r30: shared memory branches and smaller repeaters
==================================================

Run r30 is the layout of commit df096c4, built from the clock-tree stage to
GDS at 8 threads on the synthesis and placement of r29 (unchanged inputs). The
flow takes attempt a6 of r29: two memories of one kind whose clock pins lie
within 30 um share their branch up to a point between the pins, each with a
``BUFx4f`` of its own that anchors its delay buffers, and the branches'
repeaters are ``BUFx6f`` with a last ``BUFx8`` (specification, Release 1.3,
Macro clock branches). The final DEF is the same file (MD5
2482cc7c02354464745c2b1701d13a12) as the 4-thread layout of a6.

Results
=======

Sign-off figures from ``signoff run --only slack,electrical,clocks,power``
(``runs/excerpts/r30-signoff-quick.txt``), the rest from the project's checks
(``runs/excerpts/r30-project-checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2 (r24)
     - r29
     - r30
   * - Setup at SS
     - at least 25 ps
     - +37.8 ps
     - +35.8 ps
     - +40.5 ps
   * - Hold at FF, both modes
     - at least 5 ps
     - +12.6 ps
     - +5.7 ps
     - +11.2 ps
   * - Workload power
     - at most 89.24 mW
     - 89.24 mW
     - 89.576 mW
     - 89.235 mW
   * - Farthest port register at SS
     - at most 20 ps
     - 25.9 ps
     - 25.7 ps
     - 26.1 ps (missed)
   * - Hold repair cells, at macro inputs
     - 1,900 and 150
     - 2,359 and 638
     - 834 and 27
     - 824 and 12
   * - Standard-cell leakage at TT
     - at most 33.47 uW
     - 33.47 uW
     - 33.06 uW
     - 32.98 uW
   * - Register arrival spread at FF
     - at most 30 ps
     - 42.4 ps
     - 26.1 ps
     - 23.3 ps
   * - Macro leads in range, lockup hop
     - 14 of 14, 20 um
     - 4 of 14, 198 um
     - 14 of 14, 0.5 um
     - 14 of 14, 0.5 um
   * - Spares: area, farthest register
     - 2%, 50 um
     - none
     - 1.19%, 39.3 um
     - 1.20%, 39.3 um
   * - Scan
     - 16 chains within one flop
     - 1,110 to 1,111
     - 1,110 to 1,111, flushed
     - 1,110 to 1,111, flushed

The memories' branches take 0.427 mW of workload power (r29: 0.713 mW,
release 1.2's macro buffers 0.317 mW), so the power goal is met, by 0.005 mW.

Open
====

- ``u_output.phy_data[4]`` is still on a leaf with two other sinks, 26.1 ps
  before the mean at SS; the goal on ``port_skew_ns`` stays in
  ``signoff/pending``. The next step is a move of port registers on the
  routed wires, in the routed hold ECO.
- The whole sign-off has not run on this layout, nor the record and release
  runs.
