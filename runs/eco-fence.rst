====================================================
eco-fence: the way fence as an ECO on the routed top
====================================================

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


Plan
====

The specification of release 1.3 gave this plan for the ECO, and the sections above report on it.

Change to the RTL
-----------------

The frozen RTL, scripts and ``make`` targets of release 1.2 stay as they are, and the base top still builds
to the same routed database. The change is a patch that ``make`` applies to a copy of the RTL, and it
touches only these modules of the top:

* ``l1d_regs_core`` holds ``WAY_FENCE``, reads it back, reads the revision in ``ID``, and gives ``F``.
* ``l1d_regs`` passes ``F`` out of the register block.
* ``l1d_fill`` masks the valid and PLRU rows with ``F`` and adds case 3 to the victim choice.
* ``l1d_plru`` captures ``F`` with the victim for its update, and its update logic is unchanged.
* ``l1d_top`` wires ``F`` from the register block to the fill and PLRU units.

The port list is unchanged, and ``l1d_part`` and every module that it instantiates are untouched. Of
the top's registers, 8 are new and 37 have a new next-state function. These 37 are exactly the registers
that an equivalence check of the patched RTL against the frozen RTL, register by register, flags. One of
them is the fill's bit of ``u_kill.staged_valid``, which takes the fill's valid ANDed with the OR of its
victim ways. That OR is 0 in revision 0 when the set's valid and PLRU rows are all set, and always 1 with
case 3. No new flop feeds this bit. The patched synthesis keeps the OR of the victim ways, so the bit
still reads the chosen set's rows.

.. list-table:: Registers of revision 1 that are new or have a new next-state function
   :header-rows: 1
   :widths: 40 10 50

   * - Register
     - Bits
     - Cause
   * - ``u_regs.u_core.way_fence`` [7:0]
     - 8
     - new
   * - ``u_regs.u_core.response_data`` [8:0]
     - 9
     - read-back of ``WAY_FENCE`` in [7:0], revision in [8]
   * - ``u_fill.victim_way`` [2:0]
     - 3
     - victim choice
   * - ``u_plru.victim_way`` [7:0]
     - 8
     - victim choice and ``F``
   * - ``u_valid_bits.held2_ways`` [7:0]
     - 8
     - victim choice
   * - ``u_kill.staged_ways`` [23:16]
     - 8
     - victim choice (the fill's entry)
   * - ``u_kill.staged_valid`` [2]
     - 1
     - case 3 (the fill's entry always has a way)

ECO layout plan
---------------

The ECO starts from release 1.2's routed top, the database that its last stage writes after the final
repair and fill (``build/l1d_top/final.def``). These stay frozen, and every exception is listed with its
reason in the ECO's own sign-off configuration:

* the ports, their pins and the pin order, and the outline
* the partition's views and the placement of the four instances
* the placement of every start cell, except the swept cells of the old cones and the decap and filler
  cells where new cells go, which are the only start cells removed (none is moved)
* the power grid, and the wires of every net that the change does not touch
* the clock tree, except the new flops' clock pins

The cones of the changed registers come from the synthesis of the patched RTL and replace the old ones,
and the list of changed registers is the table above. Each new cone is cut at nets of the routed
database that compute the same function as one of its nets. These are found by simulating both netlists
from the same random values on the boundary points (register outputs, ports, and the pins of the macros
and partitions) and matching the nets' signatures, a complementary one through an inverter. What becomes
dead is swept. A match rests on random values alone, and the final proof that the ECO's netlist equals
the patched RTL guards it. Note that random values would not show the change of ``u_kill.staged_valid``
[2], which needs rows of all ones, so the list of changed registers must not come from signatures.

The new cells are placed on free sites beside the logic that they talk to, and the free sites are filled
again after routing. The victim choice, its masks and the ``WAY_FENCE`` flops lie among the victim
registers, which the routed top has at about x = 160 to 178 um and y = 225 to 251 um, with the fill unit's
victim register at x = 140 um, y = 233 um. The write decode and the read-back gates lie beside the
register block's response registers, which sit in the strip south of ``u_part1`` at about
x = 90 to 160 um. The changed cones get no timing budget of their own. What must hold is the top's
sign-off slack, not negative in any mode at SS or FF, and flat timing across the hierarchy, as in
release 1.2. Existing cells on the paths into the changed registers may be swapped in place to the SLVT
cell of the same function and size, which keeps their footprint, pins and wires. The ECO's run record
gives the slack of the changed ends before and after.

The new flops are scan flops. Each is stitched between a core-clock scan flop near it in placement and
that flop's successor, ahead of any lockup latch that follows the flop, so it stays inside a run of
core-clock flops and needs no latch of its own. The routed top's chains hold 783 to 785 flops. Even with
all eight new flops on one chain they hold 783 to 793, 1.3% apart, inside the 2% target. The chain table
of the integration notes (lengths, shift clocks, and which chains invert) changes in revision 1, and the
ECO's run record gives the new one.

Each new flop's clock pin joins the nearest leaf buffer of the ungated core-clock tree at which the
arrival at every sink, the new flop's included, stays inside the present ungated spread, so the 35 ps
bound on the ungated registers still holds. The top's own clock tree check judges it on the ECO's layout.
The tree is otherwise kept as built.

Cost
----

Synthesized alone, the register block grows by 60 cells (8 flops and 52 gates) and the fill unit by 89
gates, and the PLRU unit adds 8 OR gates in front of its victim register, so the function needs about 150
gates.

Synthesis of the whole patched top gives 44,324 cells against the base's 44,396, with 7,978 registers
against 7,970 and 86,896 um2 of cells against 86,891. The cell count falls because the synthesizer
builds the rest of the top differently, and compared gate by gate the cones of 6,683 registers differ
between the two netlists. The ECO therefore takes the cones of the 45 registers above alone. In the base
netlist the fill's bit of ``u_kill.staged_valid`` reads the chosen set's rows as well, so 1,444 cells,
the row multiplexers among them, serve only the 37 changed registers, and the cut keeps most of them.
Cut by signatures against the base netlist, the 45 cones need 253 new gates and 7 inverters besides the 8
flops, and 83 base cells become dead. That is more than the modules alone need, because the whole top's
synthesis merges the masks into the row logic in a different way. In the routed top the cells that serve
only the other 36 changed registers number 189 with their buffers, against 85 in the base netlist.

We expect about 300 cells added (8 flops, about 260 gates and inverters, and their buffers) and, at
the same ratio, about 180 swept. Nets rerouted is the sign-off's figure of nets whose wires differ
between the start and the final layout on any layer, new and removed nets included. The goals allow half
again for buffering and repair:

.. list-table:: ECO goals
   :header-rows: 1
   :widths: 25 20 55

   * - Figure
     - Goal
     - Basis
   * - cells added
     - at most 450
     - about 300: 8 flops and about 260 gates and inverters, with their buffers
   * - cells moved
     - 0
     - every start cell is locked
   * - nets rerouted
     - at most 1,200
     - about 800: about 300 new nets (one for each added cell), about 185 start nets that gain a load at
       a cut, about 115 that lose one to a swept cell or a changed register, about 180 removed with the
       swept cells, and about 20 clock leaves and scan links
