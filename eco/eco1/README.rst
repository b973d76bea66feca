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
       rule changes (listed below).

Registers
=========

``registers.txt`` lists the registers whose next-state logic the ECO takes
from the resynthesized patch: the changed ones (``state_q``, ``hreadyout``,
``hresp``, ``bridge_req``) and the new ones (``start_before_q``,
``reset_tail_q``, ``core_wait_count``). The ECO also takes the enable of the
bridge registers' clock gate, whose logic the patch changes through the
launch condition.
