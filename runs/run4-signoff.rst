====================================================
run4-signoff: make signoff with the top's gates on SLVT
====================================================

Commit f37663f, which carries the third power grid (83f969c) and the top's row clock gates on SLVT
(a198e54, run record top-clock-skew), was cloned into a fresh folder, ``build`` was linked to an empty
folder, and the whole sign-off ran with an empty HOME:

.. code-block:: text

   make -k signoff SIGNOFF_RECORD=--record

``-k`` lets flat timing run after a failing own check, so that no step was run by hand. Both levels were
rebuilt to GDS with their hand-off views; the sign-off command then ran on the partition (four jobs,
about 31 minutes) and on the top (eight jobs, about 160 minutes), and the own checks and flat timing
followed. The partition's routed DEF is the release's (sha256 prefix 62a8d943fd54). The top's is
da3dba0182f7, the same as the top rebuilt from run3-signoff's build with the same change, and the
one whose pins ``doc/pin_order.rst`` lists. Both sign-off runs wrote their rows into
``runs/signoff.csv``.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``l1d_part``
     - ``l1d_top``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, ir open
   * - Setup WNS at SS, func and mbist
     - +47.2 ps
     - +18.4 ps
   * - Hold WNS, every mode and corner
     - +6.3 ps (FF)
     - +9.1 ps (FF)
   * - Port skew of ``clk`` at SS, func (bound 45 ps)
     - 8.7 ps
     - 12.2 ps
   * - Clock skew figure (no bound)
     - 24.7 ps
     - 86.5 ps
   * - Power at the workload
     - 121.9 mW
     - 582.2 mW
   * - Static IR drop
     - 0.61%
     - 1.57% VDD (11.0 mV), 1.95% VSS (13.6 mV at ``u_part2``), limit 1.6%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The excerpts are in ``runs/excerpts/l1d_part-signoff-run4.txt`` and ``l1d_top-signoff-run4.txt``. The IR
drop is that of run3-signoff to the tenth of a millivolt; the grid did not change, and the cells moved
by the new clock tree do not move the worst points, which lie at the partitions' pins.

The sign-off's clock skew figure of the top rose from 51.7 ps (run3-signoff) to 86.5 ps. It carries no
bound, and which clock pins it spans was not read from the command's report, so its rise is not
explained here. The specification's bounds are judged by the own clock tree check below, on the
top's registers, and the partitions' clock pins, which now spread over 29.4 ps at SS against 2.2 ps,
are timed through the partitions' views in the sign-off's setup and hold and in flat timing, which pass.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Check
     - Result
     - Figures
   * - ``check-part``, ``check-top``
     - pass
     - floorplan targets of both levels
   * - ``check-shares-part``, ``check-shares-top``
     - pass
     - SLVT 0.00% and 15.62%; hold buffers 3.29% and 3.91% of the cell area
   * - ``check-chains-part``, ``check-chains-top``
     - pass
     - 10 chains of 587 to 588 flops; 40 chains of 783 to 785 flops (0.26% apart)
   * - ``scan-shift-part``, ``scan-shift-top``
     - pass
     - 10 and 40 chains, 0 wrong bits
   * - ``mbist-part-layout``, ``mbist-layout``, ``mbist-cycles-layout``
     - pass
     - all 96 macros pass in 2,566 ``clk`` cycles; stuck cells set exactly fail bits 53 and 93
   * - ``xcheck-part-layout``, ``xcheck-layout``
     - pass
     - 3,507 ``clk`` edges, 0 unknown control values
   * - ``clock-tree-part``
     - pass
     - skew 20.6 ps (all) and 14.8 ps (ungated) at SS, 22.6 and 17.3 ps at FF
   * - ``clock-tree-top``
     - pass
     - ``clk`` skew 33.7 ps (all) and 28.0 ps (ungated) at SS, 32.2 and 32.2 ps at FF, bounds 50 and
       35 ps; ``hclk`` and ``tck`` at most 4.3 ps
   * - ``clock-tree-cases``
     - pass
     - the check fails against a 1 ps bound and on a missing layout, as it must
   * - ``check-ir-share``
     - fail
     - top 1.946%, partition 0.61%, sum 2.556% against 2.4% (3.195% against 3% at 1.25 times)
   * - ``prove-reset-bypass``, ``prove-scan-select``
     - pass
     - ``rst_n`` reaches only ``rst_q`` in each level; every scan flop takes SI in scan mode
   * - ``flat-timing``
     - pass
     - see below

Flat timing
===========

Both netlists with their extracted parasitics, every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func and mbist
     - Hold WNS, every mode
   * - SS
     - +14.7 ps
     - +21.3 ps
   * - FF
     - +202.6 ps
     - +9.2 ps

What failed
===========

- The top's static IR drop on VSS (1.95%) and the share-out check of both levels (2.56%), after three
  grids (runs/top-grid.rst). Both stay in ``signoff/pending``.
- ``make signoff`` therefore ends with a non-zero status, after flat timing.
