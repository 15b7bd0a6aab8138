======================================================
run3-signoff: make signoff on the third grid
======================================================

We cloned commit 8ff54a8, which carries the top's third power grid (83f969c), linked ``build`` to an
empty folder and ran the whole sign-off with an empty HOME:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

Both levels were rebuilt to GDS with their hand-off views in about ten minutes. The sign-off command then
ran on the partition (27 minutes, four jobs) and on the top (about 160 minutes, eight jobs). The partition's
routed DEF is the release's (sha256 prefix 62a8d943fd54) and the top's is b3126fec875d, the same as the
top built in the working tree from the same inputs. Both runs wrote their rows into ``runs/signoff.csv``.
The own checks ran after them, and make stopped after ``check-own-routed`` failed, so flat timing was
run by hand on the same build (``make -k flat-timing``).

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
     - +10.8 ps
   * - Hold WNS, every mode and corner
     - +6.3 ps (FF)
     - +9.8 ps (FF)
   * - Clock skew (sign-off figure)
     - 24.7 ps
     - 51.7 ps
   * - Power at the workload
     - 121.9 mW
     - 581.7 mW
   * - Static IR drop
     - 0.61%
     - 1.57% VDD, 1.95% VSS (limit 1.6%)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The excerpts are in ``runs/excerpts/l1d_part-signoff-run3.txt`` and ``l1d_top-signoff-run3.txt``, and the
IR drop is read in runs/top-grid.rst. The top's release run was not made, since the top is open.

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
     - SLVT 0.00% and 19.58%; hold buffers 3.29% and 4.16% of the cell area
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
     - ungated register skew 14.8 ps at SS and 17.3 ps at FF
   * - ``clock-tree-top``
     - fail
     - ``clk`` skew at SS 51.9 ps over all registers and 38.6 ps over ungated ones (bounds 50 and 35 ps);
       at FF 27.9 and 26.1 ps
   * - ``check-ir-share``
     - fail
     - top 1.95%, partition 0.61%, sum 2.56% against 2.4% (3.19% against 3% at 1.25 times)
   * - ``prove-reset-bypass``, ``prove-scan-select``
     - pass
     - ``rst_n`` reaches only ``rst_q`` in each level; every scan flop takes SI in scan mode
   * - ``flat-timing``
     - pass
     - see below

Flat timing
===========

Both netlists with their extracted parasitics, every mode at SS and FF (``make -k flat-timing``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func and mbist
     - Hold WNS, every mode
   * - SS
     - +9.9 ps
     - +21.3 ps
   * - FF
     - +204.7 ps
     - +9.7 ps

What failed
===========

- The top's static IR drop on VSS (1.95%) and the share-out check of both levels (2.56%), after three
  grids (runs/top-grid.rst).
- The top's ``clk`` skew at SS in the own clock tree check, 51.9 ps over all registers and 38.6 ps over
  ungated ones. The release's layout read 41.4 and 33.7 ps, so the new grid, which changed the top's
  placement, tree and routing, took it over the bounds. The cause has not been traced.

The skew's cause, RVT row clock gates in a tree of SLVT buffers, was traced afterwards and fixed in
a198e54 (runs/top-clock-skew.rst, run4-signoff).
