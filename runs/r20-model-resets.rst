================================================
r20: timing models at the port resets
================================================

Run r20 rebuilds the functional and shift timing models of releases 1.1 and
1.0 from the released routed databases, read in place, with the views step of
commit 639c1c9, and compares them with flat timing by ``make model-compare``
of commit 0ac9879, which holds every port to the 1 ps bound. The layouts,
SPEF, netlists and constraints were not rebuilt. At most 4 threads were used,
on a machine busy with other jobs.

Cause
=====

The functional SDC bounds each port reset from its pin to its reset
synchronizer by a maximum delay that ignores clock latency, input delay
included. Flat timing of release 1.1 at SS, without derates, under the
hand-off SDC:

::

     400.00  400.00 ^ input external delay
      19.89  419.89 ^ load_slew7772/Y (BUFx6f_ASAP7_75t_L)
      27.61  447.50 ^ rebuffer587/Y (BUFx6f_ASAP7_75t_L)
       2.98  450.48 ^ u_core_reset.second_q$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
    1000.00 1000.00   max_delay
      19.31 1019.31   library recovery time
             568.83   slack (MET)

The model writer turns this path into a setup check of ``core_rst_n`` to
``core_clk`` and, as for every input, takes off the clock's arrival at the
capturing flop. In the views session, with the SDC's derates, the path is
52.99 ps late, the recovery time -19.30 ps and the early clock arrival at the
synchronizer 265.45 ps, and the SS model of release 1.1 had

::

    timing_type : setup_rising;
    rise_constraint(template_5) {
     values("-231.77,-230.12,-228.61,-225.92,-221.53,-215.63,-207.89,-198.46",\

that is 52.99 - 265.45 - 19.30 = -231.76 ps. Under the bound, which ignores
the latency, the model therefore read the clock tree's latency as extra
slack. The writer's rows for larger clock slews took off the latency at that
slew (1.33 ps more at 5 ps, 44.01 ps more at 319 ps), as measured in the same
session.

Fix
===

After writing each model, the views step finds the ports that the mode's SDC
bounds by a maximum delay ignoring clock latency, and adds to every row of
their setup tables the early clock arrival at the capturing synchronizer,
measured at that row's clock slew. The step stops on a bound that it cannot
parse, a path from such a port that the bound does not cover, a hold or
removal check at such a port, or a table whose rows still differ by more than
1 ps. On both releases and all three models only these two tables changed. The
rows now agree within 0.01 ps, for example ``core_rst_n`` at SS is 33.68 ps at
zero slews, in place of -231.77 ps. The check keeps the SDC's 5% late derate
on the path, like every other check of the models. The models built here
were not committed: release 1.1's views stay at its commit, and ``views/`` takes
release 1.2's, built with the same step (r24).

Results
=======

Model slack minus flat slack in ps, release 1.1, every port bounded
(``MODEL_BOUND_PS`` = 1). Before is the release's own models, after the ones
of this run.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port end
     - Before
     - After
   * - SS setup
     - ``core_rst_n``
     - +262.94 (model 831.77, flat 568.83)
     - -2.51 (model 566.32)
   * - SS setup
     - ``hresetn``
     - +174.37 (model 1546.71, flat 1372.34)
     - -7.55 (model 1364.79)
   * - SS setup
     - most optimistic other end
     - +0.21 (``scan_out[4]``)
     - +0.21 (``scan_out[4]``)
   * - SS hold
     - most optimistic end
     - -0.04 (``scan_out[9]``)
     - -0.04 (``scan_out[9]``)
   * - FF setup
     - ``core_rst_n``
     - +159.29 (model 739.21, flat 579.92)
     - -1.53 (model 578.39)
   * - FF setup
     - ``hresetn``
     - +109.84 (model 1541.91, flat 1432.07)
     - -4.04 (model 1428.03)
   * - FF setup
     - most optimistic other end
     - +0.01 (``phy_data[60]``)
     - +0.01 (``phy_data[60]``)
   * - FF hold
     - most optimistic end
     - +0.08 (``scan_out[14]``)
     - +0.08 (``scan_out[14]``)
   * - Verdict
     -
     - FAIL, 4 problems
     - PASS

Over the 670 setup and 668 hold port ends the medians are -10.12 and -10.53 ps
at SS and -6.32 and -6.57 ps at FF, unchanged. Release 1.0 gave the same
figures within 0.05 ps (``core_rst_n`` -2.51 and -1.53, ``hresetn`` -7.56 and
-4.04 ps) and PASS. ``make model-compare`` took 4 min 51 s.

``make model-compare-fault`` reuses the flat SS table and catches both
damaged copies of the SS model:

::

    model_compare: ss setup: phy_valid is 49.87 ps optimistic (model -45.93, flat -95.80)
    caught: model_compare fails on phy_valid 50 ps faster in the SS model
    model_compare: ss setup: core_rst_n is 47.49 ps optimistic (model 616.32, flat 568.83)
    caught: model_compare fails on the setup check of core_rst_n 50 ps short in the SS model

The views step stopped, as it should, on a copy of the SDC whose bound also
named ``xgem_valid``, a clocked input with a hold check.

Not checked
===========

- ``make model-compare`` times the models with no driving cell, so it reads
  only the tables' zero-slew entries. The other rows of the reset checks rest
  on the views step's own measurement and its 1 ps test.
- The shift model is compared with nothing; its reset checks changed in the
  same way (265.46 ps added at SS).
- A parent that times the resets as ordinary inputs of their clocks reads
  them pessimistic by the insertion delay at the synchronizers (265 ps on
  ``core_clk`` and 182 ps on ``hclk`` at SS). No parent was timed here.
- The whole sign-off, whose views check compares the committed models with
  those that ``make views`` builds, was not run.
