=============================
part-place-1: first placement
=============================

The first placement of ``l1d_part`` at full size (commit ed9fcaa, RTL as of the partition datapath's first
commit) missed the 900 ps cycle by 118 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-1
     - part-place-2
   * - Cells after placement
     - 40,622
     - 37,670
   * - Area with macros (um2)
     - 18,532
     - 18,638
   * - WNS / TNS
     - -118.3 ps / -1.70 ns
     - 0.0 ps / 0
   * - Hold, ideal clocks
     - -6.3 ps
     - +18.7 ps
   * - SLVT share
     - 0.0%
     - 3 cells

The worst path ran from the kill set register through the kill compare, the PSQ byte select and the
encoder into ``wd_in`` of a check macro, about 20 logic levels in the write cycle. The ``err_*`` boundary
outputs missed by 24 ps as well.

The merge of the entries already held was moved a cycle ahead into a register (commit e8624eb), and the
store written in the cycle before the write is carried on its own as the latest store, so the write cycle
holds only a byte select and the encoder. The error outputs were shortened in commit 3248b96. Placement
then met timing (part-place-2, commit 0de0402), with the reset bypass towards the BIST address as the
worst remaining path at +7.8 ps.

The clock tree, routing and the fast corner were not checked in these runs.
