===============================================
r11: closing sign-off after the landed review
===============================================

Run r11 is the whole sign-off, with ``--record``, on the routed layout of
commit d332a96: the RTL with a read head on every queue (item F1) and the
encoder's hidden turnaround (item F2), the frozen outline (F4), the
through-bus stations and bus plan (F5), the countdown case (F6) and the hold
ECO (F7), against the new locked limits. It gave **SIGNOFF PASS**, 28 checks
passed and 6 not applicable, in 36 minutes with 8 jobs. The project's own
checks passed on the same layout. Excerpts: ``excerpts/r11-signoff.txt``,
``excerpts/r11-project-checks.txt``, ``excerpts/r11-bus-plan.txt`` and
``excerpts/r11-hold.txt``.

::

    PASS  slack        42 of 42 items passed, 483 s
    PASS  clocks       16 of 16 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 2027 s
    PASS  mutants      2 of 2 items passed, 2160 s
            note: survivor 110 (control): rtl/ldpc_encoder.sv:653: u_encoder.g_row[2].g_body.u_row.u_gate.enable stuck at 1
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS penichel_utc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Between r09 and this run the tree stage strengthened the clock drivers that
legalization had left over the slew limit (r09's only real failure), and the
encoder change was merged. Survivor 110 is proved equivalent to the original
in r12; no bench case can catch it.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (7f055ab)
     - r09 (5e56c4d)
     - r11 (d332a96)
   * - Verdict
     - PASS
     - FAIL (clock slew, record)
     - PASS
   * - Synthesized cells
     - 50,067
     - 53,306
     - 53,362
   * - Placed cells, utilization
     - 67,344, 59.4%
     - 59.2% (flow check)
     - 70,278, 61.8%
   * - Setup slack at SS
     - +94 ps
     - +79.9 ps
     - +86.4 ps
   * - Hold slack at FF
     - +5.6 ps
     - +8.4 ps
     - +8.3 ps
   * - Clock-pin slew at TT
     - 43.6 ps
     - 62.9 ps
     - 40.3 ps
   * - Port skew (east station listed as offset)
     - 16.2 ps
     -
     - 14.1 ps
   * - Clock skew
     - 57.7 ps
     -
     - 131.3 ps
   * - IR drop, VDD and VSS
     - 1.62%, 1.64%
     - pass
     - 1.62%, 1.64%
   * - Power
     - 90.8 mW
     - 90.6 mW
     - 90.8 mW
   * - Stress line rate
     - (no run)
     - 49,777.8 Mb/s
     - 49,777.8 Mb/s
   * - Coverage, lines and branches
     - 99.3%, 98.7%
     - pass
     - 99.6%, 98.9%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - pass
     - 30 of 30, 19 of 20

The clock skew figure includes the two early station branches of F5 on
purpose. No limit applies to it, and the port registers stay within 14.1 ps
of the mean apart from the listed east station.

Hold at FF by class
===================

From ``make hold-report`` on this layout (functional mode; shift mode alike,
with port inputs at +5.2 ps on ``hwdata``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold (ps)
     - Path
   * - Port inputs
     - +9.4
     - ``xgem_data[28]`` to the ingress port register
   * - Macro outputs
     - +156.7
     - queue 7 read data to its head entry
   * - Into macros
     - +14.7
     - base-matrix write data
   * - Register to register
     - +9.0
     - queue 2 gather word to its slot register
   * - Outputs
     - +49.4
     - east station to ``scan_out[0]``
   * - Scan hops
     - +8.6
     - encoder read address

None of the RTL changes made a class negative. On this layout the routed hold
read +8.0 ps before the ECO, which added 132 hold buffers (260 nets routed
again) where the extracted wires left an end under its 3 ps margin, and +8.6 ps
after it.

Not checked
===========

- The sign-off DRC deck ran on 96 of the die's 480 windows, as in r05; the
  router's own check covered the whole die with 0 violations.
- The hand-off views (``make views``) were written from this layout but are
  not checked by the sign-off command.
