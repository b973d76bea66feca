=============================================
r34: release 1.4 signed off beside release 1.3
=============================================

These are the sign-off runs of release 1.4 (the ECO of r33) and of release 1.3
beside it, on copies of one layout build.

- A ``--record`` run of ``signoff/penichel_utc_eco2.toml`` on the layout of
  commit 0180a96, in ``/work/main`` at 8 threads, gave SIGNOFF PASS (30 passed,
  record not compared) and wrote release 1.4's rows of ``runs/signoff.csv``
  (commit 7fa8825). An earlier record run was killed by the kernel when four
  sign-offs ran at once, and was run again alone.
- In a clean checkout of commit 0180a96 (the build folder copied from
  ``/work/main``, whose content stamps rebuilt nothing), release 1.3's whole
  sign-off gave SIGNOFF PASS (30 passed, within its record). Its project
  checks (scan shift, four-state, SLVT share, through-bus flops, bus plan,
  cell roles, clock lead) ran after the move below, at commit 7fa8825, and all
  passed.
- In the same checkout moved to commit 7fa8825, which adds the record and
  documents, ``make eco2-signoff`` (release 1.4's whole sign-off with its
  project checks and the changed-mask list) gave SIGNOFF PASS (31 passed, record
  within bounds) with every project check on release 1.4's layout and the
  changed-mask list passing, and ``make eco2-release`` gave SIGNOFF PASS (31
  passed) with the release bars.
- ``.ci/run`` on a clean checkout of commit 7fa8825 passed in 27 min 17 s, run
  beside three sign-offs.

``make signoff`` runs these sign-offs side by side with the project checks. It
was not run as one target here: the four runs above, in the order that the
record needs, are its parts, on commits whose sign-off inputs are the same.

Setup and hold by mode and corner
=================================

From the sign-off ``slack`` check of release 1.3 (clean checkout of 0180a96)
and of release 1.4 (record run); the change moves no worst path of the block.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - setup/func/SS
     - +40.8 ps
     - +40.8 ps
   * - hold/func/SS
     - +28.2 ps
     - +28.2 ps
   * - setup/func/TT
     - +210.9 ps
     - +210.9 ps
   * - hold/func/TT
     - +19.2 ps
     - +19.2 ps
   * - setup/func/FF
     - +219.2 ps
     - +219.2 ps
   * - hold/func/FF
     - +11.2 ps
     - +11.2 ps
   * - setup/shift/SS
     - +734.7 ps
     - +734.6 ps
   * - hold/shift/SS
     - +28.2 ps
     - +28.2 ps
   * - setup/shift/TT
     - +825.5 ps
     - +825.4 ps
   * - hold/shift/TT
     - +19.2 ps
     - +19.2 ps
   * - setup/shift/FF
     - +873.0 ps
     - +873.0 ps
   * - hold/shift/FF
     - +11.2 ps
     - +11.2 ps

The used spare flops' hops in shift at FF hold 17.1 and 22.0 ps into their SI
pins and 35.1 and 48.4 ps out of them (``runs/excerpts/r34-spare-hops.txt``),
so both new hops of each flop are timed in shift as the constraints patch
intends.

Figures of release 1.4
======================

SIGNOFF PASS with setup +40.8 ps at SS and hold +11.2 ps at FF in both modes;
``power_mw`` 89.237 mW (release 1.3 89.236 mW); ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0; ``nets_rerouted``
51; wire length 647,398 um (release 1.3 646,880 um); 75,092 timed endpoints
(release 1.3 75,084); bench line rate and stress line rate 49,777.8 Mb/s and
burst start 4 cycles with the bit at 0; the abstract the same file and the
timing models rebuilt in ``views/eco2``. Project checks on release 1.4's
layout (r33): scan shift through 16 chains of 1,110 to 1,111 flops, four-state,
SLVT 2.50%, through-bus flops, bus plan, cell roles (leakage 33.10 uW, 22
spare cells used, 104 complete free modules, farthest register 40.8 um) and
clock lead all pass; the changed-mask list passes with V1, M2 to M7 and V2 to
V6 changed.

Excerpts: ``runs/excerpts/r34-record.txt``, ``r34-signoff-1.3.txt``,
``r34-checks-1.3.txt``, ``r34-signoff-1.4.txt``, ``r34-checks-1.4.txt``,
``r34-release.txt`` and ``r34-spare-hops.txt``.
