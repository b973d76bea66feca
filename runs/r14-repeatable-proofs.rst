=====================================================
r14: repeatable proofs on the release 1.0 layout
=====================================================

Run r14 turns two results whose scripts had not been kept (run records r12 and
r13) into make targets and runs them, with the project's equivalence proof and
the bus plan, on the released layout of run r11 (release 1.0, commit acfc7b5),
read in place from the release build. The RTL, constraints, layout and views
were not rebuilt. The scripts are those of commit 428b238. At most 4 threads
were used, on a machine shared with other jobs.

.. list-table:: Targets and times
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make equivalence`` (placed netlist)
     - equivalent, no point open
     - 21 s, 4 threads
   * - ``make equivalence-final`` (routed netlist)
     - equivalent, no point open
     - 34 s, 2 threads
   * - ``make mutant-proof``
     - PASS, 12,334 of 12,334 points
     - 32 min 39 s, 1 thread
   * - ``make mutant-proof-fault``
     - caught, 256 points unproven
     - 5 min 7 s
   * - ``make mutant-checker``
     - no answer (exit 2), the target fails
     - 22 min 12 s, 2 threads
   * - ``make model-compare``
     - PASS, bound 1 ps
     - 7 min 41 s
   * - ``make model-compare-fault``
     - caught, phy_valid 49.9 ps optimistic
     - 1 s (reuses the flat SS table)
   * - ``make bus-plan-doc``
     - PASS, table written to the bus plan
     - 2 min 22 s
   * - ``make bus-plan-fault``
     - both damaged DEFs caught
     - 6 min 0 s

The release files were given on the command line, for example::

    R=/var/cache/penichel/build
    make equivalence-final FINAL_DIR=$R/final SYNTH_DIR=$R/synth THREADS=2
    make model-compare FINAL_DIR=$R/final VIEWS_DIR=$R/views
    make bus-plan-doc FINAL_DEF=$R/final/penichel_utc.def FINAL_SPEF=$R/final/penichel_utc.spef
    make equivalence PLACED=$R/layout/3_2_detail_place SYNTH_DIR=$R/synth -o $R/layout/3_2_detail_place.v

The ``-o`` keeps make from rebuilding the placement behind the released
netlist. For release 1.1 the same targets take ``FINAL_DIR=build/eco1/final``,
``VIEWS_DIR=build/eco1/views`` and ``MODEL_DIR=build/eco1/views``.

Open points of the RTL comparison
=================================

The sign-off command's ``rtl`` check passed in r11 and r13 with this note:

::

    not a full proof: 141 of 55173 compare points rest on 20000 random cycles
    (u_assembler.bip[0], u_assembler.bip[10], u_assembler.bip[11] and 138 more)
    17620 of 17761 registers' next states proved equal to the RTL

Its ``points.txt`` lists them as undecided registers: all 26 of
``u_assembler.bip`` (bits 0 to 12 and 32 to 44) and 115 bits of the word
queue ``u_assembler.u_queue.g_entry[0..5].value`` (26, 26, 25, 21, 14 and 3
an entry), at the same bit positions. These are exactly the places where the
assembler puts the HEC, in bits 12 to 0 of an XGEM header and bits 44 to 32
of the FS header, and the BIP register XORs every word. The RTL computes the
HEC as a bit-serial remainder of 51 bits (``assembler_hec``), which synthesis
turns into a flat XOR network. The check's solver command (``abc.log.cmd``)
sets a limit of 3,000 conflicts a point, and wide XOR cones of different
structure are hard for such a solver, so it stops undecided. The same check
against the synthesized netlist (``equiv``) proved all 17,761 registers, where
both sides come from the same synthesis.

The project's proof covers these points. Run on the placed netlist and, with
the new target, on the routed netlist that release 1.0 hands off, it proved
both equal to the RTL with free register matching, from both resets, with
``scan_en`` and ``test_mode`` at 0:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs
     - Macro input pins
     - Other compare points
     - Open
   * - placed (``3_2_detail_place.v``)
     - 252 of 252
     - 1,638 of 1,638
     - 498
     - 0
   * - routed (``final/penichel_utc.v``)
     - 252 of 252
     - 1,638 of 1,638
     - 498
     - 0

Every effect of the HEC registers reaches ``phy_data`` through the queue, the
encoder and the scrambler, so a difference in them would show at an output.
The proof does not pair registers one to one, and it does not look at
glitches or crossings. The specification (section Equivalence) and the README
now state this.

Mutant survivor 110
===================

The project's equivalence checker was tried first (``make mutant-checker``):
the whole block synthesized from a copy of the RTL with the enable of parity
row 2's clock gate tied to 1, against the RTL. It found no relation between
the registers of the two designs and ended without an answer after 1,313 s of
search, as in an earlier run of the same job outside make (1,339 s, 4
threads). Its log is quoted in the tools notes. The open proof of run record
r12 therefore stands in, now as ``make mutant-proof`` with its own script
(``scripts/mutant_proof.tcl``):

- The mutant is made by sed on a copy of the encoder under ``build/``, and the
  target checks that exactly one line changed.
- On both copies every clock gate becomes a load enable of its registers
  (enable or test enable), the base-matrix store is removed and its read word
  becomes an input shared by both sides, and each parity row masked by its
  live flag is added as a wire.
- Every signal of the parity rows is left out of the matching (169 names), so
  the masked rows stand in for them. Common logic is merged, simple points are
  proved directly, and the rest by one step of induction.

::

    Found 3136 unproven $equiv cells in module equiv:
      Proving induction step 1. (3321253 clauses over 1260722 variables)
      Proof for induction step holds. Entire workset of 3136 cells proven!
    PASS mutant_proof: 12334 of 12334 equivalence points proven by one step of induction, ROTATORS = 3

The proof now covers the whole encoder at the block's 3 rotators, where r12
proved 2 rotators in full and 3 only on the parity rows. A run at 2 rotators
without the merging step also passed (12,335 points, 30 min 50 s), with the
same 3,136 points left to the induction as in r12. Most of the time goes to
the induction, 1,812 s of the 1,959 s that the proof tool ran.

``make mutant-proof-fault`` runs the same on the control of r12, in which row
2 also keeps its content while its live flag is clear. The proof fails there
with 256 points unproven, bits 512 to 767 of the masked rows, which are row 2:

::

    FAIL mutant_proof: 256 of 12334 equivalence points unproven
    caught: mutant_proof fails on row 2 keeping its content while its live flag is clear

Its first run missed the verdict, because the script printed it on its own
channel while the proof tool was still writing the list of unproven points,
so the FAIL line landed in mid-line. The script now prints through the tool's
log, and the second run caught the control.

Timing models against flat timing
=================================

``make model-compare`` times the routed netlist with its SPEF and each
committed functional model in a wrapper, at SS and at FF, each in its own
session, with the port constraints of the model SDC, no derates and
propagated clocks. The flat side also keeps the block's inner exceptions.
Model slack minus flat slack, per port end, in ps:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Port ends
     - Median
     - Most pessimistic
     - Most optimistic
   * - SS, setup
     - 668
     - -10.12
     - -23.25 (``scan_in[13]``)
     - +0.21 (``scan_out[4]``)
   * - SS, hold
     - 668
     - -10.53
     - -23.87
     - -0.04
   * - FF, setup
     - 668
     - -6.33
     - -13.74
     - +0.01
   * - FF, hold
     - 668
     - -6.57
     - -13.85
     - +0.08

The target fails on any port end that a model reads more than 1 ps
optimistic, or that the flat block times and a model does not. Averaged by
port group, the inputs are 10 ps (``tbus_in``) to 21 ps pessimistic and the
outputs under 0.5 ps.

Two ports are outside that bound and are reported on their own. The hand-off
SDC bounds ``core_rst_n`` and ``hresetn`` by a maximum delay that ignores
clock latency. The flat block follows it, but a model's setup arc from these
pins already holds the clock tree's latency (``core_rst_n`` has a setup of
-231.7 ps at SS), so the model reads far more slack:

::

    model_compare: ss setup: core_rst_n +262.91 ps (model 831.73, flat 568.82), outside the bound
    model_compare: ss setup: hresetn +174.07 ps (model 1546.51, flat 1372.44), outside the bound
    model_compare: ff setup: core_rst_n +159.27 ps (model 739.19, flat 579.92), outside the bound
    model_compare: ff setup: hresetn +109.70 ps (model 1541.81, flat 1432.11), outside the bound

This is a weakness of the models, now listed in the README, the integration
notes (section Port budgets) and the release notes. Run r13 reported 636 port
ends and at most +0.12 ps of optimism. Leaving out the 32 scan ports and the
two resets here gives exactly r13's figures (636 ends, medians -10.12 and
-6.33 ps, most optimistic +0.12 ps at SS), so r13 had left these ports out
without saying so.

``make model-compare-fault`` takes 50 ps off the clock-to-output arcs of
``phy_valid`` in a copy of the SS model and is caught:

::

    model_compare: ss setup: phy_valid is 49.87 ps optimistic (model -45.93, flat -95.80)
    FAIL model_compare: 1 problems, bound 1 ps

Bus plan
========

The bus plan's table now separates the pair that the router is held to
(only the through bus, M5/M6, whose 90% rule stays) from the pair that
carries most of a segment's wire, which is measured on every segment. On
the released layout ``make bus-plan-doc`` gave the figures of r11 and wrote
the table into the bus plan (excerpt ``excerpts/r14-bus-plan.txt``):

::

    Buffer to encoder      read heads to the registers they feed  3072 flops -> 576 flops none          - M5/M6 40%  ...
    Buffer to encoder      assembler output to encoder input      80 flops -> 160 flops   none          - M3/M4 63%  ...
    Encoder to PHY         encoder output to line FIFO            66 flops -> 2080 flops  none          - M3/M4 51%  ...
    Encoder to PHY         line FIFO to PHY port register         2080 flops -> 65 flops  none          - M3/M4 57%  ...
    PASS bus_plan: 10 segments, every station found and every slack met (routed, parasitics from penichel_utc.spef)

``make bus-plan-fault`` still fails the renamed middle station (2 of 10
segments) and the DEF with its M6 signal wires cut back (4 of 10).

Not checked
===========

- The shift-mode model was not compared with flat timing, and the models were
  compared without derates, as in r13.
- The mutant proof covers the encoder alone, with the base-matrix store's read
  word free, and compares the two copies from a common start state.
- ``make mutant-proof`` takes longer than the half hour aimed at for one
  target.
- The equivalence checker was not tried on the mutant with the key that its
  log suggests, because that key weakens the claim (tools notes).
- Nothing here was run on release 1.1, whose files do not exist yet.
