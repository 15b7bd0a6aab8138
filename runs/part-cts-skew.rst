====================================================
part-cts-skew: macro buffers off the register leaves
====================================================

The routed partition of part-route-3 met timing but not the specification's bound of 35 ps on the skew
of its ungated registers. We rebuilt it from synthesis on eight threads, first with the clock tree
script of part-route-3, which gave the same figures as part-route-3, and then with the change of
commit 3aa40e5 below. The flow and the clock tree check ran from the repository root:

.. code-block:: text

   make route-part flow-check-part PART_BUILD=build/h_part
   make clock-tree-part PART_BUILD=build/h_part CHECK_BUILD=build/h_part_checks

Late registers
==============

The clock tree check read, at SS and FF:

.. code-block:: text

   clk   ungated registers      2852  min  306.1  mean  312.4  max  342.4  spread  36.3 ps
         latest   register  342.4 ps  g_bank[1].u_subbank.event_row_syndrome[0]$_DFF_P_/CLK
   FAIL clk skew of ungated registers 36.3 ps, over 35 ps
   clk   ungated registers      2852  min  162.0  mean  168.9  max  201.4  spread  39.5 ps
   FAIL clk skew of ungated registers 39.5 ps, over 35 ps

Every register later than the bound allows sits under one level-six buffer, ``clkbuf_6_10__f_clk`` at
(126.1, 112.9) um. Its leaf ``clkbuf_leaf_90_clk`` at (70.3, 117.5) um clocks fifteen of sub-bank 1's
syndrome event registers along the north edge, between x = 27 and 77 um, at 340 to 342 ps. The leaf
``clkbuf_leaf_86_clk`` clocks pending-store queue and ``kill_last`` registers at 334 to 336 ps. The mean
of the ungated registers is 312 ps.

The tree builder had balanced the tree at 306.7 to 314.1 ps (CTS-0901). The step that hangs the SRAM
clock pins on the tree then drove a copy of the nearest register leaf from that leaf's input net. All
nine macros on the north edge are nearest to leaves under ``clkbuf_6_10__f_clk``, so their buffers went
onto its output net, which grew from 5 loads to 14 and stretched from x = 19 to 169 um (219 um of routed
wire). The other eleven macro buffers went onto other branch nets. Timed on the
placement's wire estimate, the hanging alone moved ``event_row_syndrome[0]`` from 329 to 365 ps,
because the input of ``clkbuf_leaf_90_clk`` arrived 22 ps later, with a slower edge. Placement is not
the cause, since the same registers on the same leaves arrive with the rest of the tree once the macro
buffers are off their branch.

Fix
===

After the macros are hung, every clock net that carries both register leaves and macro buffers gets
a copy of its own driver, placed beside the driver and fed from the driver's input. The macro buffers
move to the copy, so that the register leaves keep the loads that the tree builder balanced, and each
macro still takes the same number of buffer stages as the registers around it. Seven nets were split.

Figures
=======

Clock figures are those of the clock tree check, without derates. Slack is the flow's, on the extracted
routes with the derates, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Skew of ungated registers, SS
     - 36.3 ps
     - 14.8 ps
   * - Skew of ungated registers, FF
     - 39.5 ps
     - 17.3 ps
   * - Skew of all registers, SS and FF
     - 42.6 and 39.5 ps
     - 20.6 and 22.6 ps
   * - Spread of the SRAM clock pins, SS and FF
     - 70.3 and 40.9 ps
     - 78.4 and 42.4 ps
   * - Setup WNS at SS
     - +27.5 ps
     - +20.0 ps
   * - Hold WNS at FF
     - +9.1 ps
     - +9.7 ps
   * - Hold WNS at SS, setup WNS at FF
     - +10.3 and +125.0 ps
     - +21.3 and +120.7 ps
   * - Hold buffers after routing
     - 3,025 (3.94% of cell area)
     - 2,532 (3.29% of cell area)
   * - Cells, standard-cell area
     - 41,267, 6,270 um2
     - 41,095, 6,284 um2
   * - Router violations
     - 0
     - 0

Sign-off, run for power, IR drop, slack and clocks on the changed layout
(``--only power,ir,slack,clocks -D part_build=build/h_part``), passed all four:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - part-route-3
     - After
   * - Setup WNS at SS, func and mbist
     - +25.3 ps
     - +47.2 ps
   * - Hold WNS at FF, every mode
     - +8.9 ps
     - +6.3 ps (``scan_in[9]`` to ``scan_lockup_9``)
   * - Static IR drop, VDD / VSS
     - 0.61% / 0.49%
     - 0.61% / 0.49%
   * - Clocks (tree, port skew, slew)
     - pass
     - pass

The worst setup path after the change runs from ``g_bank[0].u_subbank.err_syndrome[2]`` to its output
port. Its launch clock is unchanged (324.9 ps), and its data path came out of the routed repair 46 ps
slower, still above the repair's 15 ps margin.

The flow gives the same layout on four threads and on eight. The flow at commit 7ebb890, on four
threads with eight for the router, wrote the same routed DEF as the eight-thread run
(``PART_BUILD=build/h_part4``).

Not checked
===========

- Sign-off was run only for power, IR drop, slack and clocks on this layout. DRC, LVS, equivalence,
  electrical, the benches and the record were not run on it. Part-route-3 therefore stays the
  signed-off layout until a whole run is made.
- The SRAM clock pins spread a little more. The latest, 394 ps at SS, is a macro whose copied leaf is a
  BUFx2 cell, which this change does not alter.
- The top was not rebuilt against this partition's views, so the top's clock tree check and flat timing
  still rest on part-route-3.
- The other own checks (scan shift, MBIST, four-state, shares, chains) were not run on this layout.

Status
======

The change was held back at first, because the rebuilt partition had to pass the whole sign-off before
the top was built and signed against it. It was applied again at commit 1a33648 and signed off from a
clean checkout of f569666 (``make signoff SIGNOFF_RECORD=--record``): SIGNOFF PASS with 28 checks,
setup +47.2 ps at SS and hold +6.3 ps at FF in every mode, IR drop 0.61%, no DRC violation, and the
sign-off's own clock skew figure 24.7 ps (runs/excerpts/l1d_part-signoff.txt). The clock tree check on
that layout (``make clock-tree-part``) read the figures of the table above:

.. code-block:: text

   clk   ungated registers      2852  min  305.1  mean  310.8  max  319.9  spread  14.8 ps
   ok   clk skew of ungated registers 14.8 ps (at most 35 ps)
   ok   clk skew of ungated registers 17.3 ps (at most 35 ps)

The layout is the same as the eight-thread trial above, so the figures of the partial sign-off stand.
The pending row is removed.
