==================================================
eco-fence: the way fence as an ECO on the routed top
==================================================

``make eco`` took release 1.2's routed top (``build/l1d_top/final.def``, sha256 b466af65f345) and the
patched RTL (``eco/rtl.patch``) to the fenced top in ``build/l1d_top_eco`` in under five minutes on four
threads, and ``signoff run signoff/l1d_top_eco.toml -j 12`` signed it off on the same build. Every input
of both runs is that of commit 04b4c4d. The partition's run that the fenced top's level check reads is
release-1.2's, copied into the build with its GDS. This is a development run: the clean-checkout
``make signoff`` of release 1.3 is a run of its own.

What was added and where
========================

The patch touches four modules of the top: the register block holds ``WAY_FENCE`` and reads it back
with the revision in ``ID``, the fill unit masks the valid and PLRU rows of the chosen set and adds the
third case of the victim choice, and the PLRU unit takes the fenced ways into its victim register.
Synthesis keeps these four modules whole and builds them in place, so their ports stay nets that the
routed top already has. The ECO then replaces the cones of the 45 registers that the patch changes or
adds (8 new ``WAY_FENCE`` flops and 37 changed registers: the response register's low bits, the victim
registers of the fill and PLRU units, ``u_valid_bits.held2_ways``, the fill's entry of
``u_kill.staged_ways`` and the fill's bit of ``u_kill.staged_valid``). Which registers changed was
decided by proof, not by simulation, since random simulation misses ``u_kill.staged_valid[2]``. Each
patch round is proved against the new netlist register by register, and this one closed in two rounds.

The new cells sit beside the victim registers east of the tag macros, along the spine's south edge,
and beside the register block's response registers south of ``u_part1`` (picture below). Every start
cell was locked during placement. The eight new flops joined the chains nearest them, one each on chains
3, 4, 12, 13, 22, 23, 32 and 33, behind a core-clock scan flop, so no lockup latch was needed, and their
clock pins joined one leaf buffer of the ungated core-clock tree (``clknet_leaf_72_clk``).

.. image:: ../doc/images/l1d_top_eco.png

Timing closure
==============

The first patch missed setup at SS by 50 ps after repair. The rows of the chosen set arrive from the
existing 256-to-1 multiplexers at about 1,120 ps (clock latency included), and the new victim choice
added seven levels behind them. Synthesis had also built the fill unit on its own, so it took the late
rows for early ones. Three changes closed it: the victim choice forms its three cases side by side and
selects among them in one level (five levels from the rows to the one-hot victim), the kept modules are
built in place with the whole design's arrival times, and the repair swaps cells on the worst paths into
the changed registers to SLVT of the same function and size, in place, until SS keeps 10 ps. 35 start
cells and 20 new cells were swapped; without the swaps the top read -6.9 ps.

.. list-table:: Timing, func mode, own sessions on extracted routes and flat timing
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO before repair
     - ECO
   * - Setup at SS (flow check)
     - +13.2 ps
     - -227.2 ps
     - +9.9 ps
   * - Hold at FF (flow check)
     - +10.6 ps
     - +10.6 ps
     - +10.6 ps
   * - Flat timing, setup at SS and hold at FF
     - +3.4 ps, +9.5 ps
     -
     - +4.3 ps, +9.5 ps

The worst setup path of the fenced top runs from ``fill_beat`` to ``u_fill.ready``, which the ECO did not
change. Among the changed registers the worst are ``u_fill.victim_way[0]`` (+11.5 ps) and
``u_kill.staged_valid[2]`` (+14.6 ps).

Frozen table and cost
=====================

The fenced top's sign-off passed every check but ``record``, which had no rows for the new
configuration yet (``--record`` writes them):

.. code-block:: text

   PASS  frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes;
                 V7, M8, V8, M9: 0 changes; 0 frozen.except names that match no change
   PASS  goals   cells_added 389 (at most 450), cells_moved 0 (at most 0), nets_rerouted 914 (at most 1200)
   SIGNOFF FAIL l1d_top-eco (not signed off): 30 passed; failed: record; not applicable: antenna,
                rebuilt, faults

.. list-table:: Cost against release 1.2's top
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Fenced top
   * - Cells added, removed, resized, moved
     -
     - 389, 179, 35, 0
   * - Nets rerouted (the sign-off's frozen figure)
     -
     - 914
   * - Placed cells
     - 77,174
     - 77,384
   * - Standard-cell area
     - 10,336.3 um2
     - 10,355.7 um2 (+0.19%)
   * - Wire length
     - 1,131,958 um
     - 1,139,641 um (+0.68%)
   * - Sign-off setup at SS, hold at FF
     - +7.5 ps, +9.2 ps
     - +8.6 ps, +9.2 ps
   * - Power at the workload, IR drop VDD and VSS
     - 384.8 mW, 1.01% and 1.25%
     - 384.8 mW, 1.01% and 1.25%

The specification expected about 300 cells added and 800 nets rerouted. Of the 389 added cells, 267 come
from the patch (the 8 flops among them) and the rest are repair buffers and the inverters that keep a
cut net's polarity. The 179 removed cells are the old cones' cells that only changed registers used,
listed under ``[frozen]`` except by ``scripts/frozen_except.py``; decap and filler cells moved aside for
the new cells are not compared by the sign-off. The 35 resized cells are the in-place SLVT swaps.

The bench, coverage and mutants ran on the patched RTL and bench. The fenced workload held its
throughput (1,842 loads and 947 stores per 1,000 cycles with way 1 fenced, against 1,840 and 940 in the
plain workload), and the ``fence`` cases passed inside the ``review`` run. Mutants: 30 of 30 and 20 of 20
caught. One mutant of the draw landed in the new logic (the all-fenced detection in
``l1d_regs_core``, stuck at 0), and the ``review`` run's fence cases caught it. Coverage reached 99.2% of
lines and 96.7% of branches.

Own checks
==========

``make check-eco-layout`` passed on this layout: SLVT 15.02% of cells and hold buffers 2.45% of cell
area, 40 chains of 783 to 786 flops (0.38% apart) that shift with no wrong bit, MBIST on all 96 macros
through the TAP in 2,566 cycles with stuck cells setting exactly fail bits 53 and 93, the four-state
reset check, clock trees (ungated ``clk`` registers 34.3 ps at SS and 26.3 ps at FF, partition pins 0.6
and 1.0 ps), both exception proofs, the flow check, the pin order (the committed table but for the DEF's
hash), the two-step equivalence with the patched RTL, flat timing and the views against the layout.
Proved in one step, the routed netlist gave no answer from the equivalence tool (exit 2), which found no
relation between its registers and the RTL's, so the proof runs in two steps (tools/README.rst).

Release 1.3's clean-checkout run
================================

``make -k signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit b79c5ff with an empty HOME
(run release-1.3) and exited 0 after 76 minutes. It built the partition (``6_final.def`` 62a8d943fd54),
release 1.2's top (b466af65f345) and the fenced top (``final.def`` sha256 34fb6b943025, byte for byte the
development build's), ran the partition's sign-off beside the layouts and the own checks of every level,
then the fenced top's sign-off:

.. code-block:: text

   SIGNOFF PASS l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal the development run's: 389 cells added, 179 removed, 35 resized, 0 moved, 914 nets
rerouted, setup +8.6 ps at SS, hold +9.2 ps at FF, 384.8 mW, IR drop 1.01% and 1.25%, flat timing +4.3 ps
of setup at SS, IR share 1.868% (2.334% at 1.25 times), mutants 100% and 100%. ``--record`` wrote the
fenced top's rows of runs/signoff.csv. The release bars (``signoff run --release``) were not run for
release 1.3. Excerpt: runs/excerpts/l1d_top_eco-signoff-release-1.3.txt.
