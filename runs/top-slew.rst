============================================
top-slew: slew of the routed top's test nets
============================================

The whole sign-off of the routed top at commit b2bd4c5 failed ``electrical`` on four pins over the
0.32 ns slew limit, in every mode, with capacitance well inside its limit:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _046111_/A1 0.7694 ns (at most 0.32), _079768_/B 0.7273 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst _046111_/A1 0.5221 ns (at most 0.32), _079768_/B 0.4564 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst _046111_/A1 0.4016 ns (at most 0.32)

Diagnosis
=========

All four pins are on one net, ``_009896_``, the inverse of ``scan_mode``. Synthesis drives it with an
INVx1 (``_046109_``) beside the AHB reset synchronizer at the south edge, and it feeds the scan_mode
multiplexers of two reset synchronizers and the TAP's reset gate.

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell, place (um)
     - Slew SS / TT / FF (ns), flow check on the b2bd4c5 layout
   * - ``_046109_/Y`` (driver)
     - INVx1, (85.1, 3.0)
     - 0.713 / 0.449 / under
   * - ``_057324_/A1``
     - OA222x2, AHB reset bypass, (86.4, 2.4)
     - 0.713 / 0.449 / under
   * - ``_079768_/B``
     - AND2x2, TAP reset, (14.0, 2.7)
     - 0.713 / 0.449 / under
   * - ``_046111_/A1``
     - OA222x2, core reset bypass, (74.5, 310.8)
     - 0.750 / 0.507 / 0.386

The routed net is 383 um long with no buffer. Every mode holds ``scan_mode`` constant (0 in func and
mbist, 1 in shift), and the flow's constraints keep the func constant through every stage, with only
``scan_en`` set free for its buffer tree. A constant net carries no slew in the timing engine, so the
placement repair, the routed repair and the last repair never saw it, and ``report_check_types`` in the
flow's reports listed no violation. The sign-off reads slew without the constants, which is why the
same pins fail in every mode. No late repair made the net. The driver and its loads are synthesis's,
placed near the three register groups they serve.

The eight-thread build of commit 042e7b6 in ``build/h_slew`` has the same net, but there the routed
repair happened to see it and put four buffers on it (worst 0.306 ns at SS, 14 ps inside the limit),
so the fault came and went with the layout.

Fix
===

- ``flow/top/route.tcl`` and ``flow/top/eco.tcl`` lift the case analysis on ``scan_mode`` before any
  repair. ``scan_mode`` has no input delay, so this adds no timed path, and the repairs now see its nets.
  On the rebuilt top the routed repair reports five pins at or over their limits instead of two,
  upsizes ``_046109_`` to INVx3 and buffers the net (worst slew on the whole ``scan_mode`` tree 69 ps).
- ``scripts/check_flow.tcl`` (``make flow-check-top`` and ``flow-check-part``) now reads slew and
  capacitance at the SS, TT and FF corners, with the case analysis lifted from every input and from the
  pins that the SDC names, and fails on any pin over its limit.
- ``flow/top/report.tcl`` lists slew and capacitance violators without the test constants as well.

The check fails on the b2bd4c5 layout with the sign-off's four pins at SS and TT and one at FF. Its
figures read 2 to 4% below the sign-off's, which extracts on its own. ``make flow-check-slew-case`` runs
the check on the last layout under a 60 ps limit (``tests/cases/top_slew_limit_tight.sdc``) and
expects it to fail (10,061 pins at SS on the rebuilt top).

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst slew, SS / TT / FF (ns)
     - Setup, hold (ps)
     - Area with macros (um2)
     - Flow check
   * - b2bd4c5 (sign-off)
     - 0.769 / 0.522 / 0.402
     - 0.0, +8.8
     - 133,586
     - not run then
   * - b2bd4c5 (flow check)
     - 0.750 / 0.507 / 0.386
     - -0.0, +8.8
     - 133,586
     - fails, 4 / 4 / 1 pins
   * - 042e7b6, eight threads (``build/h_slew``)
     - 0.306 at SS
     - -0.0, +9.9
     - 133,589
     - passes
   * - With the fix (``build/h_slew_fix``)
     - no pin over, ``scan_mode`` tree 0.069 at SS
     - -0.0, +10.0
     - 133,722
     - passes

Setup reads -0.0 ps, which the flow check counts as met, as it did before the fix.

Not checked
===========

- The sign-off's own ``electrical`` check was not run on the fixed layout: the top's configuration
  reads the layout from ``build/l1d_top`` and names no variable for it.
- The rebuilt top was made from the route step on, from the clock tree of ``build/h_slew``. A whole
  ``make route-top flow-check-top`` from synthesis also passes, but it took in uncommitted constraint
  changes of the working tree and is not counted here.
- The 5% OCV derate is not applied in the flow check, since the timing engine scales delays and not
  slews with it. Shift and mbist modes are not timed by the flow check. With the constants lifted, their
  slews equal func's, as in the sign-off.
- The hold of scan_mode's new buffers in shift is left to the sign-off's timing.
