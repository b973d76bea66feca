The clock-gate enable of parity row 2 (r12)
===========================================

The mutant check on the encoder change that stages the next codeword's first block
(review of the landed design, item F2) left one survivor in control logic:

.. code-block:: text

   survivor 110 (control): rtl/ldpc_encoder.sv:653: u_encoder.g_row[2].g_body.u_row.u_gate.enable stuck at 1

With the enable stuck, row 2 of the parity accumulators is clocked in every cycle. The
mutant is not observable at the ports, so no bench case was added for it.

Cause
-----

The bench does reach row 2 in every way that could show a fault. Its base matrices are
random (weights 1 to 8, rows shuffled for every column), so row 2 is hit early and late in
a codeword and other rows are hit in cycles in which row 2 is live and idle. Row 2 is
parity words 8 to 11, and every profile sends at least the first 20 parity words, so
row 2 is never punctured, not even at X = 22.

The row cannot take another row's term, because the rotated term reaches a row only
through its own select, which is its own hit (``row_select`` is ``term_select`` and
``term_hit[i]``). A row that is clocked while not hit and not shifting therefore loads
its content masked by its live flag:

- live flag set: it keeps its content, as it does with the clock gated.
- live flag clear: it clears itself, where the gated row would keep stale content.

The content of a row whose live flag is clear is never used. The row's first hit in a
codeword starts from zero (keep is the live flag), row 0 takes the row below it only
with that row's live flag, the drain moves each live flag together with its row, and
a parity word is 0 whenever row 0 is not live. Every row therefore agrees with the
original wherever its live flag is set, and every output agrees in every cycle. The
stuck enable only costs clock power.

Proof
-----

We checked this with an open equivalence proof of the encoder (Yosys ``equiv_make`` and
``equiv_induct``, one step of induction) between the RTL and the same RTL with the
enable of row 2 tied to 1. For the proof, each clock gate became a load enable of its
registers (its enable or the test enable) and the base-matrix store's read word became
a free input, which only adds behaviour. The parity rows, their next values and the
enable itself were left out of the matching. In their place both sides carry the rows
masked by their live flags, so the induction assumes that every other register and
every masked row agree, and proves that they agree one cycle later.

The proof holds. Its first attempt left the enable of row 2 in the matching and
reported it as the one unproven pair, as it must. With that pair left out as well:

.. code-block:: text

   Found 3136 unproven $equiv cells in module equiv:
     Proof for induction step holds. Entire workset of 3136 cells proven!
   Found 21703 $equiv cells in equiv:
     Of those cells 21703 are proven and 0 are unproven.
     Equivalence successfully proven!

It took 1,240 s on one thread, at the encoder's default of 2 rotators. The argument does
not depend on the number of rotators, and a second, smaller proof covers the block's 3.
It takes the parity rows, their live flags and the parity word alone, with every input
of that group free (terms, selects, hits, shift, end of drain), at one bit of row width,
since every operation on a row is bitwise. With the outputs and the masked rows as
properties, one step of induction proves the mutant equal. A control that lets row 2
keep its content while its live flag is clear fails it, with a counterexample three
cycles long.

The proof was run by hand. Its scripts and the edited copies of the RTL were not kept, so
the repository cannot repeat it; the reasoning above is what it checked. Run r14 repeats it
with ``make mutant-proof`` on the whole encoder at 3 rotators.

Mutant check
------------

.. list-table:: Sign-off command, design, bench and mutants, 3 threads
   :header-rows: 1

   * - Figure
     - f8d18e1 (bench unchanged)
   * - Mutants caught, over all modules
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20 (1 more proved equivalent)
   * - Survivors
     - 110 (enable of parity row 2's clock gate)
   * - All twelve runs, ``rtl_simulation_s``
     - 14.6 s

Every run ends with BENCH PASS. The survivor stays in the check's figures, because the
check's own proof, with its limit of about a minute, does not decide it.

Not run here: coverage, the gate-level runs and the rest of sign-off.
