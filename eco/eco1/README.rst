=========================================
Release 1.1: AHB accesses after a reset
=========================================

Release 1.0 answers an AHB transfer that starts in the two ``hclk`` cycles
after ``hresetn`` rises with ERROR, and so does a transfer that starts while the
bridge still sees the core in reset. A boot sequence that releases ``hresetn``
and writes ``CTRL`` at the next edge then takes a bus fault. Release 1.1 holds
such transfers with wait states and serves them. The rule is written in
``doc/interface.rst`` (Resets, AHB accesses and resets), with the 1.0 rule
beside it.

The change is a functional ECO on the routed database of release 1.0. The
released RTL, testbench, constraints and flow stay as they are, so ``make gds``
still rebuilds the 1.0 database. The patches here are applied by make to a copy
under ``build/eco1/src``, never to the checkout.

Patches
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``rtl/ahb_slave.sv`` only. A transfer sampled while the slave is in
       reset is held and served once the reset ends (``start_before_q`` keeps
       it for the slave's reset tail), except one sampled at the first reset
       edge, which began before the reset. A transfer that has not raised its
       request waits for the core up to the end of data-phase cycle 8
       (``core_wait_count``) before it gets ERROR, and one whose request is
       raised gets ERROR once the core has been seen in reset for three edges
       past that point. No request rises in the first two cycles after the
       slave leaves reset (``reset_tail_q``), so the refusal of a request that
       the reset dropped cannot close a new one.
   * - ``tb.patch``
     - The testbench cases of the new rule, and the 1.0 expectations that the
       rule changes (Testbench, below).

Registers
=========

``registers.txt`` lists the registers whose next-state logic the ECO takes
from the resynthesized patch: the changed ones (``state_q``, ``hreadyout``,
``hresp``, ``bridge_req``) and the new ones (``start_before_q``,
``reset_tail_q``, ``core_wait_count``). The ECO also takes the enable of the
bridge registers' clock gate, whose logic the patch changes through the
launch condition.

Testbench
=========

``tb.patch`` brings the testbench to the release 1.1 rule for AHB accesses
around either reset (interface specification, Resets, AHB accesses and
resets) and to the corrected limit for long bursts in a late map
(specification, Limits). It is applied with ``patch -p1`` to a copy of
``tb/``, like the RTL patch beside it. We wrote it from the specification
alone. The patch is made with ``diff -u`` between a copy of ``tb/`` and the
edited copy, with ``a/tb/...`` and ``b/tb/...`` as labels and no timestamps.

Changed expectations
--------------------

These are the only expectations of release 1.0 that the patch changes.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - File, place
     - Release 1.0
     - Release 1.1
     - Reason
   * - ``penichel_utc_tb.sv``, AHB monitor
     - outputs 1/0/0 checked from the third falling ``hclk`` edge with
       ``hresetn`` low, nothing checked for a transfer in the slave's reset
     - ``hreadyout`` 1 and ``hresp`` 0 (``hrdata`` 0 while ``hresetn`` is low)
       from the first ``hclk`` edge of the reset while the master drives IDLE.
       A transfer sampled at the first reset edge is dropped there and
       ``hreadyout`` stays 1. A transfer that starts later in the slave's
       reset has ``hreadyout`` 0 and ``hresp`` 0 until the slave leaves
       reset, or until its third edge, where it is dropped if it started
       with ``hresetn`` low. A size or alignment fault keeps its ERROR in
       data-phase cycles 2 and 3
     - ``hresetn`` alone, and AHB accesses and resets
   * - ``penichel_utc_tb.sv``, ``first_access_check``
     - read at the first or second ``hclk`` edge after ``hresetn`` rises gets
       ERROR
     - OKAY with the register's value, at every edge
     - a transfer in the slave's reset is held, then served
   * - ``penichel_utc_tb.sv``, ``run_resets``, ``hclk`` reset at every phase
       of a write
     - read at the second edge after the release gets ERROR. The written
       ``QMAP_HI`` may hold the old or the new value at every phase
     - OKAY, with the same value as the read four cycles later. The write
       sampled at the first reset edge (phase 0) leaves the old value
     - as above, and a transfer sampled at the first reset edge is dropped
   * - ``penichel_utc_tb.sv``, ``run_resets``, core reset in traffic
     - write in the first ``hclk`` cycle after ``core_rst_n`` rises may get
       OKAY or ERROR
     - OKAY, and ``ONU_ID`` then holds the value
     - ``core_rst_n`` rising before the start edge: served
   * - ``penichel_utc_tb.sv``, ``run_resets``, 2 ns core reset at every phase
       of a write
     - the write's answer is not checked. ``ONU_ID`` reads 0 or the written
       value afterwards
     - a write whose start edge comes after ``core_rst_n`` fell gets OKAY
       and ``ONU_ID`` holds the value. A write answered with ERROR leaves
       ``ONU_ID`` at 0
     - ``core_rst_n`` rising up to 7 ns after the start edge: served. A
       refused request is never executed
   * - ``penichel_utc_tb.sv``, ``run_maps``, model totals
     - ``drop_late`` 3
     - ``drop_late`` 4
     - the late map of 28 allocations closed 130 cycles ahead, below
   * - ``unit/ahb_regs_tb.sv``, slave protocol monitor
     - ``hreadyout`` 1 and ``hresp`` 0 from the second edge of an ``hclk``
       reset
     - from the first edge, and a transfer that starts in the slave's reset
       has ``hreadyout`` 0 and ``hresp`` 0 while it lasts
     - ``hresetn`` alone, and AHB accesses and resets
   * - ``unit/ahb_regs_tb.sv``, reads after a reset
     - up to 1 (``hclk`` reset) or 3 (core reset, both resets) refused reads
       before the first OKAY
     - no refused read, also after each core reset trial
     - each read starts after the core reset has ended, and the slave's own
       reset holds a transfer instead of refusing it

The ERROR that an access gets during a core reset stays. It must now come
in data-phase cycles 9 and 10 (10 cycles in the top-level monitor, nine wait
cycles in the unit bench). The reference model adds the limit for long bursts
in a late map: the first burst of n allocations in a map closed fewer than
4n + 22 cycles before its start is dropped late. The model applies it only
where no offset was pending when the map closed, so that the distance is
fixed. In the twelve runs it decides only the map of 28 allocations below.

Corrections to the first version
--------------------------------

The first version of this patch was written before the rule
was revised after its design review and before the late-map limit was
corrected. Two of its cases followed the text of that time.

- Late map. The limit then said that a map closed 130 cycles before its first
  start loses a first burst of 27 allocations, so the case expected 27 to be
  dropped. On the release 1.1 RTL the maps run of that version failed with
  these first lines:

  .. code-block:: text

     BENCH ERROR @140923: burst on the line with none expected (valid 1, burst_en 1)
     BENCH ERROR @141243: first burst of 27 allocations in a map closed 130 cycles before it: drop_late counted 0, expected 1

  The limit was one allocation off, and the specification was corrected to
  4n + 22 cycles (27 allocations pass at 130 cycles and 28 need 134). The
  case now sits at that boundary. The release 1.0 RTL gave the same lines,
  because the ECO leaves the engine as it was.
- Phase 0 of the ``hclk`` reset sweep. A write sampled at the first edge of
  the reset was expected to be held until its third edge, and the resets run
  of that version failed on the release 1.1 RTL with
  ``BENCH ERROR @9243: AHB hreadyout 1 hresp 0 for a transfer held in the slave's reset``.
  The text now drops such a transfer at that edge with ``hreadyout`` staying
  1, and the monitor follows it.

New cases
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Case
   * - ``resets``
     - A read at each of the first four ``hclk`` edges after ``hresetn``
       rises, with the release just after a falling edge and just after a
       rising edge. The reads at the first three edges all raise their
       request at the third edge after the slave's reset, so with the same
       clock phase they must end at the same edge.
   * - ``resets``
     - Byte reads and misaligned word writes at the first two edges after
       ``hresetn`` rises, for both release phases: ERROR in data-phase
       cycles 2 and 3 while the slave is still in reset, and ``ONU_ID``
       unchanged.
   * - ``resets``
     - A write to ``QMAP_HI`` sampled at the first edge of an ``hclk`` reset
       (phase 0 of the write) is dropped there, ``hreadyout`` stays 1, and
       the write is never carried out.
   * - ``resets``
     - A write to ``QMAP_HI`` driven at the second reset edge with
       ``hresetn`` still low, which AHB-Lite does not allow, for both release
       phases: ``hreadyout`` 0 until its third edge, where it is dropped,
       and the write is never carried out.
   * - ``resets``
     - A chain of 24 back-to-back accesses across an 83 ns core reset while
       bursts run, and nine chains of 6 across core resets of 30 to 54 ns
       placed at different points. Each access is judged by its start edge
       against ``core_rst_n``: ended before the fall (OKAY), started by the
       first ``hclk`` edge after the fall (either answer), rise within 7 ns
       of the start edge or before it (served), 7 to 14 ns (either answer,
       ERROR only in cycles 9 and 10), later (ERROR in cycles 9 and 10).
       The registers are read back after each chain.
   * - ``resets``
     - A read, a write of ``ONU_ID`` and a write of ``PROFILE[15]`` during a
       core reset longer than the bound get ERROR in cycles 9 and 10, and
       ``PROFILE[15]`` reads 0 after it.
   * - ``resets``
     - An access in the first ``hclk`` cycle after ``core_rst_n`` rises, just
       after a falling edge (write) and just after a rising edge (read of
       ``ID``).
   * - ``resets``
     - A write of ``ONU_ID`` whose request rose at the end of data-phase
       cycle 2, with ``core_rst_n`` falling 0.2 ns after that edge. Held low
       for 100 ns, the write gets ERROR in data-phase cycles 9 and 10, and a
       read of ``ONU_ID`` in the first ``hclk`` cycle after ``core_rst_n``
       rises (after a falling edge, then after a rising edge) is served and
       shows that the write was not carried out. The read also starts 4 and
       6.5 ns before ``core_rst_n`` rises, so that it waits past cycle 8 for
       the refusal of the old request, and is served. With a second core
       reset from just after its cycle 8 it gets ERROR by the end of cycle 16,
       unless the core had answered it.
       Held low for 2, 5, 9 and 13 ns, the write gets ERROR, either in
       cycles 9 and 10 or once the core has refused it, and is never carried
       out.
   * - ``resets``
     - A read of ``ONU_ID`` that starts while the core is in reset, with
       ``core_rst_n`` rising 10 ns after its start edge, raises its request
       by the end of cycle 8. A core reset of 2 or 2.5 ns just after that
       edge is too short for the bound, so the read ends with the core's
       answer or with ERROR from the refusal, which starts more than 6 ns
       after ``core_rst_n`` rises (the core leaves reset 1 ns or more after
       the rise, and its acknowledge crosses a two-flop synchronizer).
       Both clock phases, four trials.
   * - ``resets``
     - Both resets around a write of ``ONU_ID`` in flight, 24 trials.
       ``hresetn`` falls in data-phase cycle 1 to 6 of the write and is low
       for three ``hclk`` cycles, ``core_rst_n`` falls 0.5 ns later and
       rises from 2 ns before to 3.5 ns after ``hresetn``, and both release
       phases are used. A chain of five accesses (write, read, write and
       read of ``ONU_ID``, read of ``ID``) starts at the first ``hclk`` edge
       after ``hresetn`` rises and is judged as the chains above. The cut
       write never shows after the resets, and a repeat of the chain's
       first write after its second would show in the last read.
   * - ``resets``
     - ``QMAP_HI`` written with 0xA55A_C33C and read back, the one read word
       of the bench with bit 31 set.
   * - ``maps``
     - Maps closed 130 cycles before a first burst of 26 and of 27
       allocations (both pass) and of 28 (dropped late), and 134 cycles
       before a first burst of 28 (passes).

Limits of the checks
--------------------

- A register write carried out twice in a row cannot be seen, because a
  register write is idempotent and the memories behind the bridge are
  write-only. The bench sees a repeat only when it lands after a later write
  of the same register.
- The simulator has no metastability, so the cases in which a synchronizer
  stage resolves late (the slave in reset through the third edge after
  ``hresetn`` rises, or a core reset that the bridge sees one cycle later)
  are not reached. Where a bound allows for them, it is the looser one.
- The count of three edges in a row, for ERROR at once and for lowering a
  raised request in both resets, is checked only through core resets that
  are clearly longer or shorter. A count of two would move an ERROR by about
  one cycle, or let the first request after both resets rise a few cycles
  earlier, and the ports give no exact edge for either.
- An access that the core acknowledged just before a short core reset must
  end with the core's answer. The ports do not show whether the acknowledge
  came before the reset, and an access refused after a reset that began just
  before the acknowledge also ends with ERROR, so the bench allows either
  answer there.
