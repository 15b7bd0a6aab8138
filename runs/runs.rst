====
Runs
====

One row for each layout run that decided something. Timing is at the SS corner with 5% OCV and the
specification's uncertainty. Placed figures use the placer's wire estimates and ideal clocks, and routed
ones the extracted routes. Area is the standard-cell area unless the row says otherwise. A record of each run
stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 9 9 8 9 8 12 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - ``part-place-1``
     - l1d_part
     - placed
     - -118.3
     - -1.70
     - -6.3
     - n/a
     - n/a
     - 18,532 with macros
     - ed9fcaa
   * - ``part-place-2``
     - l1d_part
     - placed
     - 0.0
     - 0
     - +18.7
     - n/a
     - n/a
     - 18,638 with macros
     - 0de0402
   * - ``top-place-1``
     - l1d_top
     - placed
     - -253
     - -521
     -
     - n/a
     - n/a
     -
     - 8422d59
   * - ``top-place-2``
     - l1d_top
     - placed
     - -106
     - -0.77
     - +31
     - n/a
     - n/a
     - 132,522 with macros
     - db5171b
   * - ``part-route-1``
     - l1d_part
     - routed, sign-off
     - 0
     - 0
     - +5.9
     - 0
     - 0
     - 6,351
     - 9f7db85
   * - ``part-route-1b``
     - l1d_part
     - routed, sign-off
     - -5.9
     - -0.08
     - +8.0
     - 0
     - 0
     - 6,406
     - b8012e8
   * - ``top-route-trial``
     - l1d_top
     - routed
     - -55
     - -5.9
     - +1.5
     - 0
     - 0
     -
     - 32441ad flow, uncommitted RTL
   * - ``top-place-3``
     - l1d_top
     - placed
     - -91
     - -1.57
     - +8.6
     - n/a
     - n/a
     - 132,984 with macros
     - 3b1e102
   * - ``top-cts-1``
     - l1d_top
     - clock tree
     - -178
     -
     - +4.0
     - n/a
     - n/a
     -
     - 3b1e102
   * - ``part-route-2``
     - l1d_part
     - routed, sign-off
     - +0.2
     - 0
     - +8.7
     - 0
     - 0
     - 6,389
     - 6ffd1ab
   * - ``part-route-3``
     - l1d_part
     - routed, sign-off
     - +25.3
     - 0
     - +8.9
     - 0
     - 0
     - 6,270
     - 87b07d5
   * - ``top-cts-2``
     - l1d_top
     - clock tree
     - -61.9
     - -1.96
     - +2.6
     - n/a
     - n/a
     - 133,341 with macros
     - 01cd893 flow, netlist before 236e620
   * - ``top-route-1``
     - l1d_top
     - routed
     - -9.0
     - -0.02
     - +11.6
     -
     - 0
     -
     - cba8dca
   * - ``top-route-2``
     - l1d_top
     - routed
     - 0.0
     - 0
     - +10.4
     - 2 gcells
     - 0
     - 133,662 with macros
     - 1c1e4ec
   * - ``top-route-3``
     - l1d_top
     - routed, sign-off
     - 0.0
     - 0
     - +8.8
     - 3 gcells
     - 0
     - 133,586 with macros
     - df943eb
   * - ``part-cts-skew``
     - l1d_part
     - routed
     - +20.0
     - 0
     - +9.7
     - 0
     - 0
     - 6,284
     - 3aa40e5
   * - ``top-grid``
     - l1d_top
     - routed, last repair
     - 0.0
     - 0
     - +10.6
     - 21 tracks
     - 0
     - 133,765 with macros
     - 97bba12
   * - ``top-slew``
     - l1d_top
     - routed, last repair
     - 0.0
     - 0
     - +10.0
     - 2 tracks
     - 0
     - 133,722 with macros
     - ef58a51
   * - ``top-setup``
     - l1d_top
     - routed, last repair
     - +5.5
     - 0
     - +10.1
     - 25 tracks
     - 0
     - 133,937 with macros
     - 7ebb890
   * - ``routed-scan-mbist``
     - l1d_part, l1d_top
     - routed, simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f569666
   * - ``release-signoff``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +2.9
     - 0
     - +6.3, +9.0
     - n/a
     - 0
     - 6,284 and 10,569
     - f569666
   * - ``top-grid-3``
     - l1d_top
     - routed, last repair
     - +13.0
     - 0
     - +10.3
     - 11 tracks
     - 0
     - 133,880 with macros
     - 83f969c
   * - ``run3-signoff``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +10.8
     - 0
     - +6.3, +9.8
     - n/a
     - 0
     - 6,284 and 10,645
     - 8ff54a8
   * - ``top-clock-skew``
     - l1d_top
     - routed, last repair
     - +13.2
     - 0
     - +9.5
     - 6 tracks
     - 0
     - 133,828 with macros
     - a198e54
   * - ``run4-signoff``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +18.4
     - 0
     - +6.3, +9.1
     - n/a
     - 0
     - 6,284 and 10,593
     - f37663f
   * - ``mutant-survivors``
     - l1d_part, l1d_top
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 60cac80
   * - ``kill-queue-rule``
     - l1d_top
     - RTL bench, mutant 99
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5dec400
   * - ``top-partition-clocks``
     - l1d_top
     - routed, last repair
     - +13.2
     - 0
     - +10.6
     - 3 tracks
     - 0
     - 133,572 with macros
     - 98c3e4a
   * - ``ir-estimate``
     - l1d_top
     - routed, IR estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f320af9
   * - ``power-basis``
     - l1d_part, l1d_top
     - routed, power and IR drop (stand-in)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b8423fa
   * - ``release-1.1``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +7.5
     - 0
     - +6.3, +9.2
     - n/a
     - 0
     - 6,284 and 10,336
     - fc02a36
   * - ``release-1.2``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +7.5
     - 0
     - +6.3, +9.2
     - n/a
     - 0
     - 6,284 and 10,336
     - cb11312
   * - ``eco-fence``
     - l1d_top (fenced)
     - functional ECO, routed, sign-off
     - +8.6
     - 0
     - +9.2
     - n/a
     - 0
     - 10,356
     - 04b4c4d
   * - ``release-1.3``
     - l1d_part, l1d_top (fenced)
     - routed, sign-off
     - +47.2, +8.6
     - 0
     - +6.3, +9.2
     - n/a
     - 0
     - 6,284 and 10,356
     - b79c5ff
   * - ``release-1.4``
     - l1d_part, l1d_top
     - routed, sign-off
     - +47.2, +16.4
     - 0
     - +6.3, +10.2
     - n/a
     - 0
     - 6,284 and 10,436
     - aba01c6
