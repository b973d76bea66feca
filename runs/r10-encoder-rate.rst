Encoder rate of shortened codewords (r10)
=========================================

A review of the landed design (item F2) found that profiles with small K and
strong puncturing were slower than the line. The failing case is K = 5,
X = 22 and one burst of 400 FS words, 80 codewords. The encoder held its input
from the last word of a codeword to its last parity word, and absorption
started only once the first block was gathered, so the turnaround weighed
heavily on short codewords. At ``ROTATORS`` = 2 a codeword took 34 cycles
against a line time of 32.14, so that burst falls about 150 cycles (118 words)
behind the 32-word line FIFO. At ``ROTATORS`` = 3 the same case took 32
cycles, inside the line time by only 0.14 cycles.

Commit f8d18e1 sends the line words from the four gather registers in take
order, so the input runs up to four words ahead of the line. The next
codeword's first block is taken in during the drain and enters the absorb
register with the last parity word. The drain carries its own word count and
burst end from the last block's copy. Ports are unchanged. The change was
worked through cases before the RTL was written, and the resulting points
(specification text, reset of the new state, the first codeword of a burst)
are part of the change.

Commit 55c0dd6 extends the encoder's unit bench to measure the steady cycles
per codeword at the largest column weight, compare them with the
specification's formula and with the line time, for K = 1, 5, 6, 9 and 228 at
X = 22 and for every K at X = 22 and X = 0, and to reset the encoder while
words wait for the line. On the RTL before f8d18e1 the bench fails (461
errors at ``ROTATORS`` = 3, 467 at 2, among them K = 5, 6 and 9 slower than
the line at 2):

::

    rate K=5 X=22: 34 cycles a codeword, slower than the line time 32.14
    rate K=6 X=22: 34 cycles a codeword, slower than the line time 33.43
    rate K=9 X=22: 38 cycles a codeword, slower than the line time 37.29
    rate sweep X=22: K = 1 to 228 checked, smallest margin -1.86 cycles at K=5
    BENCH FAIL (467 errors)

With f8d18e1 it passes at ``ROTATORS`` = 1, 2 and 3, seeds 1 to 7 in the
simulator, and once in the four-state simulator at ``ROTATORS`` = 2.

.. list-table:: Steady cycles per codeword at X = 22, unit bench
   :header-rows: 1

   * - K
     - Line time
     - Before, ``ROTATORS`` = 2
     - After, 2
     - Before, ``ROTATORS`` = 3
     - After, 3
     - After, ``ROTATORS`` = 1
   * - 1
     - 27.00
     - 27
     - 25
     - 26
     - 24
     - 26
   * - 5
     - 32.14
     - 34
     - 29
     - 32
     - 27
     - 31
   * - 6
     - 33.43
     - 34
     - 29
     - 32
     - 27
     - 31
   * - 9
     - 37.29
     - 38
     - 34
     - 36
     - 32
     - 36
   * - 228
     - 318.86
     - 254
     - 250
     - 253
     - 249
     - 306
   * - smallest margin, every K
     -
     - -1.86 (K = 5)
     - 2.00 (K = 1)
     - 0.14 (K = 5)
     - 3.00 (K = 1)
     - 1.00 (K = 1)

All 11 runs of the top-level testbench end with BENCH PASS on f8d18e1, and
``workload`` still gives ``burst_mbps`` 49,777.8 and ``burst_start_cycles``
4. The top-level model predicts words and not their timing, so no run
depended on the encoder's old timing.

Synthesis of the whole block at ``ROTATORS`` = 3 with the project's script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (55c0dd6, RTL of the freeze)
     - After (f8d18e1)
   * - Cells
     - 50,081
     - 50,235
   * - Registers
     - 15,467
     - 15,490
   * - Area, macros included (um2)
     - 22,258.1
     - 22,281.2
   * - Worst encoder endpoint, synthesis estimate before repair
     - -63.0 ps (pick register, from ``pick_active``)
     - -18.7 ps (pick register, from ``hold_valid``)

The new worst encoder path runs from the line output's hold flag through the
drain's last-word test and the copy of a staged block into the pick register
load, the same high-fanout load as the old worst path. Both are estimates with
ideal clocks before repair.

The sign-off command's lock, design and bench checks pass on 6653a42 (bench
31 s for the 11 runs), and so do coverage and mutants (control 19 of 20, all
29 of 30). The change moved the mutant draw: the landed RTL drew the reset of
``codeword_hold``, which is gone, and the new draw takes the clock-gate enable
of parity row 2 stuck at 1, which survives:

::

    note: survivor 110 (control): rtl/ldpc_encoder.sv:653:
      u_encoder.g_row[2].g_body.u_row.u_gate.enable stuck at 1

With the gate always open the row loads in every cycle, which changes it only
while its ``live`` bit is 0 (it is then cleared instead of kept). Every reader
of a row masks it with its ``live`` bit (the fold into row 0, the move up
during the drain, and the parity word), and a row that takes terms with
``live`` at 0 starts from zero, so we expect no port to see the difference. It
is a power-saving enable. An equivalence run of the encoder with this mutant
against the encoder without it (both after reset) found no run in which they
differ, but also no proof within its 840 s budget. The survivor stays listed
here without a better test.

Not run here: placement, routing and the layout sign-off on the new RTL, and
the top-level run ``stress``, which another change adds.
