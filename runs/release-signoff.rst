=====================================================
release-signoff: make signoff from a clean checkout
=====================================================

We cloned commit f569666 into an empty folder, linked ``build`` to an empty folder, and ran the whole
sign-off with an empty HOME:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It rebuilt both levels from the RTL to GDS and their hand-off views in about five minutes, then ran the
sign-off command on the partition (27 minutes, four jobs) and on the top (132 minutes, eight jobs). The
routed DEFs have the sha256 prefixes 62a8d943fd54 (``l1d_part``) and 558a1c1bd53b (``l1d_top``), the
same as the layouts built in the working tree from the same inputs. Both runs wrote their rows into
``runs/signoff.csv``. Make stopped before the floorplan, own and flat timing checks because the top failed.
We ran them on the same build with the Makefile of f569666:

.. code-block:: text

   make -k check-part check-top check-own-routed flat-timing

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
     - SIGNOFF FAIL, 28 checks pass, ir fails
   * - Setup WNS at SS, func and mbist
     - +47.2 ps
     - +2.9 ps
   * - Hold WNS at FF, every mode
     - +6.3 ps
     - +9.0 ps
   * - Clock skew (sign-off figure)
     - 24.7 ps
     - 43.0 ps
   * - Power at the workload
     - 121.9 mW
     - 581.2 mW
   * - Static IR drop, VDD
     - 0.61%
     - 4.53% (limit 1.6%)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - Release run (``--release``)
     - SIGNOFF PASS, 29 checks with the record
     - not run, since the top fails

The excerpts are in ``runs/excerpts/l1d_part-signoff.txt``, ``l1d_part-signoff-release.txt`` and
``l1d_top-signoff.txt``. The top's IR drop is read in runs/top-grid.rst. Each partition's current is
drawn at its centre line on every M6 supply strap, and the thin strap runs to the nearest M7 joints
lose most of the 31.7 mV.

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
     - floorplan targets of both levels (partition 240.4 x 121.5 um, top 510.708 um square)
   * - ``check-shares-part``, ``check-shares-top``
     - pass
     - SLVT 0.00% and 15.70%; hold buffers 3.29% and 4.44% of the cell area
   * - ``check-chains-part``, ``check-chains-top``
     - pass
     - 10 chains of 587 to 588 flops; 40 chains of 783 to 785 flops (0.26% apart)
   * - ``scan-shift-part``, ``scan-shift-top``
     - pass
     - 10 and 40 chains, 0 wrong bits
   * - ``mbist-part-layout``, ``mbist-layout``
     - pass
     - all 96 macros pass; the stuck data and tag cells set exactly fail bits 53 and 93
   * - ``xcheck-part-layout``, ``xcheck-layout``
     - pass
     - 3,507 ``clk`` edges, 0 unknown control values
   * - ``clock-tree-part``
     - pass
     - ungated register skew 14.8 ps at SS and 17.3 ps at FF
   * - ``clock-tree-top``
     - pass
     - ungated ``clk`` register skew 33.7 ps at SS and 30.8 ps at FF
   * - ``clock-tree-cases``
     - pass
     - fails on a tight bound and on a missing layout, as it must
   * - ``check-ir-share``
     - fail
     - top 4.53%, partition 0.61%, sum 5.14% against 2.4% (6.43% against 3% at 1.25 times)
   * - ``prove-reset-bypass``, ``prove-scan-select``
     - pass
     - ``rst_n`` reaches only ``rst_q`` in each level; every scan flop takes SI in scan mode
   * - ``flat-timing``
     - fail, mended
     - see below

Flat timing
===========

Flat timing failed at SS in func and mbist, on 20 ends, all of the same kind:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_part3/u_march.fail[8]$_DFFE_PP_
   Path Group: path delay
           -40.7   slack (VIOLATED)

These are the partition's reset bypass ends, which ``prove-reset-bypass`` shows do not depend on
``rst_n`` outside scan, and which the partition's constraints give a second cycle. The flat script
applied that multicycle path, but the top's ``set_max_delay 900`` on the ``rst_n`` port outranks a
multicycle path, so the bypass stayed at one cycle. The top's sign-off reads the partition through its
view, which takes ``rst_n``'s checks from ``rst_q`` alone, and did not see them. Commit 9b7f208 gives
these paths a bound of two core cycles of their own in the flat script. Run again on the same build:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
   * - SS func, before and after the mend
     - -40.7 ps, +3.6 ps
     - +21.3 ps, +21.3 ps
   * - SS mbist, before and after the mend
     - -40.7 ps, +3.6 ps
     - +21.3 ps, +21.3 ps
   * - SS shift
     - +3,340.1 ps
     - +21.3 ps
   * - FF func and mbist
     - +198.9 ps
     - +9.4 ps
   * - FF shift
     - +4,054.4 ps
     - +9.4 ps

Only SS func and mbist were run again after the mend, since the other runs had no failure and the mend
touches only these paths.

Not run or open
===============

- The top is not signed off: its IR drop fails, and so does the share-out check that sums both levels.
- The top's release run was not made.
- The floorplan checks and the run-time measurement of MBIST were not part of ``make signoff`` at
  f569666. Both were added later. The floorplan checks were run by hand above, and the MBIST run time
  is in runs/routed-scan-mbist.rst.
- ``make signoff`` at f569666 had the hand-off views of that commit, without the top's LEF and Liberty,
  which later commits add (``make handoff``).
