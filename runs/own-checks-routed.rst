=======================================================
own-checks-routed: the own checks on both routed levels
=======================================================

We ran the project's own checks on the routed ``l1d_part`` and on the routed ``l1d_top`` built against
its views, with the checks at commit 6a61abb. Both levels were being rebuilt while the checks ran, so
the final DEF and database of each level and the partition's views were copied to a folder of their own
first, and every check read those copies:

.. code-block:: text

   make -k check-own-routed CHECK_BUILD=build/own_checks/routed \
       PART_ROUTED=COPY/part/6_final.def TOP_ROUTED=COPY/top/final.def \
       PART_ROUTED_DB=COPY/part/6_final.odb TOP_ROUTED_DB=COPY/top/final.odb \
       PART_LEF=COPY/part/views/l1d_part.lef PART_LIB=COPY/part/views/l1d_part_SS.lib

The partition's DEF has the MD5 sum 3aac3d25c028... and was synthesized while a1bb7cb was the latest
commit. The top's DEF has 61eccb489736... and was built against that partition's views. The whole run took six
minutes.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Check
     - Result
     - Figures
   * - ``check-shares-part``
     - pass
     - SLVT 1 of 41,267 cells (0.00%), hold buffers 3,025 with 3.94% of the cell area
   * - ``check-shares-top``
     - pass
     - SLVT 11,645 of 77,920 cells (14.94%), hold buffers 4,076 with 3.25% of the cell area
   * - ``check-chains-part``
     - pass
     - all 5,876 scan flops on 10 chains of 587 to 588 flops (0.17% apart)
   * - ``check-chains-top``
     - pass
     - all 7,858 scan flops of the top on 40 chains of 783 to 785 flops (0.26% apart), each through one
       partition segment, all 40 segments used
   * - ``scan-shift-part``
     - pass
     - 10 chains, 0 wrong bits
   * - ``scan-shift-top``
     - pass
     - 40 chains, 0 wrong bits
   * - ``mbist-part-layout``
     - pass
     - all 96 macros pass; a stuck data cell sets exactly fail bit 53, a stuck tag cell exactly bit 93
   * - ``mbist-layout``
     - pass
     - the same three runs on both routed netlists
   * - ``xcheck-part-layout``
     - pass
     - 3,507 ``clk`` edges after reset, 0 unknown control values
   * - ``xcheck-layout``
     - pass
     - 3,507 ``clk`` edges after reset, 0 unknown control values
   * - ``clock-tree-part``
     - fail
     - ungated register skew 36.3 ps at SS and 39.5 ps at FF, over 35 ps
   * - ``clock-tree-top``
     - fail
     - ungated ``clk`` register skew 41.2 ps at SS, over 35 ps; met at FF
   * - ``clock-tree-cases``
     - pass
     - the check fails on a 1 ps bound and on a missing layout, as it must
   * - ``check-ir-share``
     - not run
     - the top has no IR-drop figure until a whole sign-off of the top runs

Mends
=====

Two checks stopped on details of the routed netlists, and both were mended without changing what they
judge.

- The rebuilt partition's chain 5 stopped after 440 flops. Timing repair had put a clock inverter
  (``CKINVDCx20``) on the scan path behind ``u_psq.g_entry[3].select[7]``, which the trace did not take for
  an inverter. The trace now follows it and counts its inversion (commit 166f44f).
- At the top, chain 0 shifted out unknown on all 129 bits. It holds the test controller's ``tck`` flops,
  which are scan flops, and the bench held ``tck`` low. The bench now clocks ``tck`` with the shift clock,
  as the shift mode defines every clock (commit 88c8d5a).

Clock trees
===========

Insertion delay is read at each edge-triggered register from its clock port, with extracted parasitics
and without derates. At the top, the partitions' registers are each partition pin's arrival plus the
least and greatest tree delays of the partition's view, which carry the partition's derates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sinks (ps)
     - part SS
     - part FF
     - top SS
     - top FF
   * - ``clk`` registers, min / mean / max
     - 299.8 / 312.9 / 342.4
     - 162.0 / 172.3 / 201.4
     - 502.2 / 531.0 / 545.9
     - 348.6 / 363.1 / 378.3
   * - ``clk`` skew, all / ungated
     - 42.6 / 36.3
     - 39.5 / 39.5
     - 43.7 / 41.2
     - 29.7 / 29.7
   * - SRAM clock pins, min / max
     - 330.3 / 400.6
     - 174.3 / 215.2
     - 530.0 / 543.7
     - 368.6 / 378.9
   * - Partition clock pins, min / max
     -
     -
     - 208.0 / 214.9
     - 147.9 / 152.7
   * - Partition registers, min / mean / max
     -
     -
     - 468.7 / 529.4 / 592.9
     - 294.0 / 326.4 / 360.1
   * - ``hclk`` registers (87), skew
     -
     -
     - 97.2 mean, 1.7
     - 60.6 mean, 2.1
   * - ``tck`` registers (114), skew
     -
     -
     - 177.6 mean, 3.1
     - 121.0 mean, 2.4

In the partition, 99% of the registers lie between 300 and 330 ps at SS. The tail beyond 335 ps is 21
flops, 15 of them ``event_row_syndrome`` of sub-bank 1, and one of those is also the latest at FF. At the
top, the earliest ``clk`` registers at SS are 53 flops of the error log and of the register crossing's
core side (``u_regs.u_log``, ``u_regs.u_core``), between 502 and 515 ps, ahead of the bulk between 515 and
546 ps.

Final layouts
=============

The checks ran again with ``make -k check-own-routed`` at commit f38e07c on the final layouts: the top of
top-route-3 (layout of commit df943eb, whose flow pads the scan inputs for hold) and the partition of
part-route-3 with its via cells renamed. Everything above holds, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-shares-top``
     - pass: SLVT 11,078 of 78,201 cells (14.17%), hold buffers 4,370 with 3.53% of the cell area
   * - ``clock-tree-top``
     - pass: ungated ``clk`` register skew 33.6 ps at SS and 22.1 ps at FF, all registers 43.5 and 25.8 ps
   * - ``clock-tree-part``
     - fail, unchanged: 36.3 ps at SS and 39.5 ps at FF against 35 ps
   * - ``prove-reset-bypass``, ``prove-scan-select``
     - pass on both final netlists
   * - ``check-ir-share``
     - not run: the top's IR-drop figure comes from its whole sign-off run

Open
====

- The ungated ``clk`` register skew misses its 35 ps bound in the partition at both corners. The check
  stays in and fails until the partition's tree is rebalanced.
- At FF the partitions' registers arrive about 37 ps ahead of the top's on average (326.4 against
  363.1 ps), while at SS they are within 2 ps. The skew bounds do not cover this offset, and hold across
  the partition ports is left to the timing sign-off.
- ``check-ir-share`` waits for the top's IR-drop figure from a whole sign-off run of the top.
