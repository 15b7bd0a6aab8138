================================
top-place-1 to -2: top placement
================================

The first placement of ``l1d_top`` against an abstract of the placed partition (commit 8422d59) missed by
253 ps with 521 ns of TNS. The top's logic had spread over the whole spine, far from the west-edge ports and
the tag macros that cycle 0 and cycle 2 read.

Four floorplan changes followed, each judged on a new placement:

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ns)
     - Commit
   * - Top rows kept in the spine's west half, south of the north partitions
     - -253
     - -232
     - 51f5df8
   * - Request pins in the middle of the west edge, wide data buses at its ends
     - -165
     - -127
     - 3fbdf88
   * - Arbiter and scheduler registers held by the request pins, spine's east half softly blocked
     - -108
     - -12
     - 6812f62
   * - Fill buffer beside the fill pins, response registers beside their data pins
     - -107
     - -1.8
     - 29bd0ed
   * - Repair may swap like pins and rebuild small cones
     - -106
     - -0.77
     - db5171b

The remaining paths start at the ports and end in cycle-0 logic: ``fill_line`` into the fill buffer,
``inv_valid`` into the invalidate buffer and the arbiter's compares on the load and store requests. After
the 360 ps and 450 ps port budgets about 470 ps are left, and the logic alone takes 260 to 370 ps of it.
The fill buffer to ``u_part2`` (544 um) and the ``ld1`` response registers to their pins follow. These are
RTL causes, and the next round registers the fill and invalidate inputs and shortens the arbitration.

The clock tree, routing and views were not checked in these runs. The partition was an abstract of its
placed database, and the figures are therefore estimates.
