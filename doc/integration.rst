=================
Integration notes
=================

The chip places ``l1d_top`` eight times as a hard macro, once beside each core's load-store unit (LSU).
The LSU abuts the top's west edge, which carries the load, store, fill and invalidate pins, and the L2
fill bus reaches those pins through the LSU's channel. The bus, scan and TAP pins sit on the south edge.
Power comes from the bumps above the block. The four partitions (``l1d_part``) are inside the top and
need nothing from the chip.

The figures below come from release 1.4. Its top is revision 1 of ``l1d_top``, laid out anew from its
RTL (``final.def`` sha256 e1cbaa303203), and its partition is that of release 1.0 (``6_final.def``
62a8d943fd54). Run release-1.4 built both levels from a clean clone of commit aba01c6 and ran the whole
sign-off on them. Each section names the report, check or run behind its figures, and a figure that
comes from an earlier layout says so. Both levels are signed off (run release-1.4), and the last section
lists what is open or rests on estimates.


Outline and pins
================

The top is a square of 510.708 by 510.708 um with its origin at the lower left corner. Its signals use
M1 to M7, and its supply grid covers the whole outline on M8 and M9, so the chip routes nothing across
it. The pins lie on two edges, as placed in the routed top of run release-1.4:

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 8 34 8 24 16

   * - Edge
     - Pins
     - Ports
     - Layer
     - Span (um)
     - Pitch (um)
   * - west
     - 718
     - ``ld0_*``, ``ld1_*``, ``st_*``, ``fill_*``, ``inv_*``, ``clk``, ``rst_n``
     - M4
     - y from 377.196 down to 133.500
     - 0.336 to 0.384
   * - south
     - 171
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``, ``tap_*``, ``tck``, ``trst_n``
     - M5
     - x from 19.980 to 240.348
     - 1.296 to 1.344
   * - north, east
     - 0
     -
     -
     -
     -

The west pins lie in the spine, above the south-west partition, which ends at y = 131.5 um, and below
the north-west one, which starts at y = 379.2 um. The south pins lie under the south-west partition.
The exact pin shapes are in the top's LEF.

West edge order
---------------

From north to south the west edge carries:

* the ``ld0`` response with its 64 data bits first, then the store data and byte enables and the kill
  notice
* in the middle, beside the arbiter, the ``ld0`` request, the store request, ``clk``, ``rst_n``, the
  ``ld1`` request and the invalidate request
* the ``ld1`` response with its data last, then the fill done pulse, the fill handshake, beat and line,
  and the 256 fill data bits at the south end

Each bus runs from bit 0 at its north end. The interface document's West edge order section specifies
this order, port by port and bit by bit, as the order in which the LSU presents its signals, and gives
the reasons for it. The Pin order document lists all pins with their positions as built. It is generated
by ``scripts/pin_order.tcl`` from the routed top's DEF (``make pin-order``) and must be rewritten
whenever the top is routed again.

``make check-pin-order``, which CI runs, reads the routed top's table and compares it with the interface
document (each pin on its edge with its direction and width, and the west ports and their bits in the
specified order) and with the floorplan of the specification (718 and 171 pins, horizontal layers on the
west edge, the west pins within the spine, no two closer than the 0.048 um track pitch). It also fails
when the committed table is not the routed top's. ``make pin-order-cases`` shows the check failing on a
swapped store handshake, on two swapped bits of a way bus, on a missing ``rst_n``, on a missing table, on
an interface document without the west edge order and on a stale table.

The committed table is that of release 1.4's routed top (DEF sha256 e1cbaa303203).

The LSU's own pin order must still be compared with the specified order before the two blocks abut.

Supply and bumps
----------------

The top has one power domain, VDD and VSS. Its LEF gives both as pins over the area, and none sits on an
edge. It is fed from a bump array over the whole outline that the chip's bump map must reproduce:

* 10 x 10 bumps at 50 um pitch, the first at (25, 25) um from the top's lower left corner
* VDD and VSS in a checkerboard, VDD at (25, 25) and wherever column plus row is even, 50 bumps of each
* a 16 um pad at each bump over the M9 straps, which run north to south, 2.0 um wide, VDD and VSS
  alternating 1.0 um apart, one pair every 6 um, with the M8 straps alike from east to west

The sign-off's IR analysis feeds the grid at the points in ``signoff/l1d_top.bumps.toml``, 2 um apart
along each strap of the bump's rail that lies wholly under its pad, 920 points for VDD and 1,080 for
VSS. ``scripts/bump_sources.py`` writes them from the routed top's M9 straps (``make bump-sources``),
and on release 1.4's layout it writes the committed file unchanged. The grid and its IR figures hold for
this bump map only.

Under the mesh, M7 straps carry the current down to the top's M6 straps and to the partitions' M6 supply
pins. A VDD and a VSS strap of M7 flank each partition's vertical centre line (x = 130.209 um for
``u_part0`` and ``u_part1``, 380.577 um for ``u_part2`` and ``u_part3``), where the sign-off draws the
partition's current, with further pairs every 1.35 um within 5.4 um of the line and every 2.7 um beyond.
The specification's Power and IR drop section gives the whole grid and derives it. The top fills its
empty rows with decap cells before fillers, 358,305 decap and 48,132 filler cells in the routed top of
run release-1.4 (counted in its DEF).

Power is counted over the workload's full-load window (two loads and one store every cycle, a line fill
every 16), with each macro at its timing view's own power and nothing added, and each partition at the
top with the power of its own run. The figures below come from the sign-off itself, in run release-1.4
(commit aba01c6) on this layout, and the last row from ``make check-ir-share`` in the same run.

.. list-table:: Power and IR drop at the workload
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Run
   * - Power, each partition
     - 78.0 mW
     - release-1.4
   * - Power, top with its partitions
     - 385.4 mW, 0.55 A on each rail at 0.7 V
     - release-1.4
   * - Static IR drop, top (share 1.6%)
     - 1.255% on VDD (8.8 mV), 1.246% on VSS (8.7 mV)
     - release-1.4
   * - Static IR drop, partition (share 0.8%)
     - 0.621% on VDD, 0.495% on VSS
     - release-1.4
   * - Both levels (2.4%, or 3% at 1.25 times)
     - 1.876%, or 2.345% at 1.25 times
     - release-1.4

All IR drop figures are estimates, because the macro views are typical-only and charge a fixed clock
energy every cycle.


Clocks
======

The three clocks are asynchronous to each other. The top builds a tree from each clock pin to its
registers, and the ``clk`` tree also reaches the tag macros and the four partitions' clock pins.

.. list-table:: Clocks and insertion delay (mean over the registers, with the spread in parentheses)
   :header-rows: 1
   :widths: 10 10 14 12 27 27

   * - Clock
     - Pin
     - func and mbist
     - shift
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
   * - ``clk``
     - west
     - 900 ps
     - 10 ns
     - 539.2 (512.9 to 555.5)
     - 371.4 (354.1 to 381.9)
   * - ``hclk``
     - south
     - 2.5 ns
     - 10 ns
     - 94.5 (93.2 to 95.8)
     - 60.8 (59.8 to 62.1)
   * - ``tck``
     - south
     - 10 ns
     - 10 ns
     - 180.9 (180.0 to 182.2)
     - 121.9 (120.9 to 123.1)

The insertion delays are read from each clock pin to the top's own edge-triggered registers with
extracted parasitics and without derates (``make clock-tree-top`` in run release-1.4). The four
partitions' clock pins hang on one balanced branch that the top's flow builds before the tree, and they
arrive at 238.9 to 240.9 ps at SS and 173.6 to 175.2 ps at FF, 1.9 ps and 1.5 ps apart, within the
specification's 5 ps. The partitions' registers, read through their timing view, arrive at 497.1 to
611.7 ps at SS and 317.3 to 376.2 ps at FF. The same check holds the top's ``clk`` registers to their
skew bounds:

.. list-table:: Skew of the top's ``clk`` registers (run release-1.4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - SS
     - FF
     - Bound
   * - All 7,786
     - 42.6 ps
     - 27.8 ps
     - 50 ps
   * - Ungated 2,922
     - 34.6 ps
     - 26.5 ps
     - 35 ps

The tree is built of SLVT buffers and clock gates. The leaf listing of ``make clock-tree-top
CLOCK_LEAVES=FOLDER`` on release 1.2's layout showed each leaf cluster of registers on a BUFx12f, except
the 512 gated rows of the valid and PLRU bits, whose eight registers hung on the BUFx24 behind their
row's clock gate. The listing was not made for release 1.4's layout.

The sign-off reads its own clock skew figure over every ``clk`` sink, lockup latches included, with its
derates, and holds it to no bound. In run release-1.4 it reads 63.8 ps at SS, from
``u_plru.g_row[160].row[7]`` at 0.508 ns to the lockup latch ``scan_lockup_19_0`` at 0.571 ns.

The chip's clock tree must meet the following.

* The port budgets count from the mean clock arrival at the top's registers, not from the clock pin.
  The chip's tree must therefore reach the top's ``clk`` pin earlier than the LSU's and the L2
  channel's port registers by the insertion delay above, as the top does for each partition's clock
  pin. Where the chip's clock at such a register differs from that arrival, the difference is skew that
  the register's side of the budget must carry. A register clocked early also takes hold margin from
  the top's inputs, which are timed with a minimum input delay of 0. The same holds for ``hclk`` at the
  bus master and ``tck`` at the test controller.
* The hand-off SDC of each mode gives the budgets against the built tree with its reference register,
  and the top's Liberty views time the ports from their clock pin, so chip-level timing with either view
  includes the insertion delay.
* The top is closed with a setup uncertainty of 3% of each period (27 ps, 75 ps and 300 ps) and a hold
  uncertainty of 8 ps. The jitter of the chip's clocks must fit within them.
* The top's own sign-off times all inputs, the clocks included, as driven by a ``BUFx4_ASAP7_75t_R``,
  and all outputs into 5 fF (10 fF on the bus, TAP and scan outputs). The Liberty views leave the
  drive to the chip.
* ``clk`` and ``hclk`` must keep running while their resets are low.
* In the shift mode the tester drives all three clocks at 10 ns and in phase.


Resets
======

All three resets are asynchronous and active low. ``rst_n`` and ``hresetn`` each pass a two-flop
synchronizer in their clock's domain, and ``hresetn`` passes a second one in the ``clk`` domain, which
shuts the register crossing. ``trst_n`` resets the TAP directly. The specification's Resets section gives
their effects and derives their minimum lengths.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 1.8 ns (2 ``clk`` periods)
     - The top then initializes all data rows. The ready outputs are low as sampled at the third
       ``clk`` edge after ``rst_n`` falls and at every later edge until initialization has finished.
       Counting the first ``clk`` edge that samples ``rst_n`` high as edge 1, they are high as sampled
       from edge 262, the first edge that can take a transfer.
   * - ``hresetn``
     - ``hclk``
     - 5.0 ns (2 ``hclk`` periods)
     - Clears the AHB-Lite slave and its half of the register crossing, and abandons an access in
       progress. The ``clk`` side takes no request from the second ``clk`` edge after ``hresetn`` falls
       until it has seen the slave's own reset begin and end, so a request that the slave holds from
       power-up is never carried out. The counters and the error log are kept.
   * - ``trst_n``
     - TAP
     - 0.33 ns
     - Works with ``tck`` stopped. The TAP also stays in Test-Logic-Reset while ``scan_mode`` is 1.

No order between the resets is required. The minimum lengths hold for each reset alone and for any
overlap. An MBIST run leaves the data arrays zero. An ``rst_n`` reset must therefore follow it before
functional use. The constraints bound ``rst_n`` and ``hresetn`` from their pin by one period of their
clock (900 ps and 2.5 ns), ``hresetn`` to its ``clk`` synchronizer by 900 ps and ``trst_n`` by one
``tck`` period, with no hold check, and by 10 ns each in the shift mode, where each reset reaches its
flops straight from its pin.


Registers and revision
======================

Release 1.4's top is revision 1 of ``l1d_top``, laid out from its RTL, which holds the way fence. Its
``ID`` register reads 0x11D0_0108, with the revision (1) in [15:8] and ``WAYS`` (8) in [7:0]. The
interface document's AHB-Lite registers section gives every register. For the chip's software these
points matter:

* ``WAY_FENCE`` at offset 0x24 keeps fills out of every way whose bit is set.
* ``rst_n`` clears ``WAY_FENCE``, the reset after MBIST included, so software writes it again after
  every reset.
* Software must never fence every way, which acts as no fence.
* In revision 0, the top of release 1.2, offset 0x24 is unmapped.

The RTL of revision 1 in release 1.4 also holds three mends that are seen at the ports (design review,
rows D1 to D3):

* The register crossing stays shut from ``hresetn`` until the AHB side's own reset has cleared its
  request (Resets above).
* An invalidate's tag error found in pipe 1 is logged in ``LOG_WHERE`` with its own set and ways.
* An invalidate that waits for a tag slot holds both load ports' ready low, so no load accepted from
  ``A`` + 6 on hits the invalidated line (interface document, Where requests meet).

Release 1.3's top also reads revision 1 but lacks these mends (Open items and estimates below).


Port budgets
============

The budgets are the external delays of ``constraints/l1d_top.sdc`` (``func``, and ``mbist``, which
selects the BIST paths of the tag macros) and ``constraints/l1d_top_shift.sdc`` (``shift``). Each counts
from the mean arrival of the named clock at the top's registers, and all minimum delays are 0.

.. list-table:: Port budgets (maximum external delay)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift`` (10 ns)
     - Far side
   * - ``ld0_*``, ``ld1_*``, ``st_*``
     - ``clk``
     - 360 ps
     - 5 ns
     - LSU
   * - ``fill_*``, ``inv_*``
     - ``clk``
     - 450 ps
     - 5 ns
     - L2 through the LSU's channel
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 5 ns
     - bus master
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``
     - 5 ns
     - 5 ns
     - test controller
   * - ``tap_tdo``
     - ``tck``, falling edge
     - 5 ns
     - 5 ns
     - test controller
   * - ``scan_in``
     - ``clk``
     - 5 ns, and at most 10 ns to any register
     - 5 ns
     - tester
   * - ``scan_out``
     - ``clk``, falling edge in ``shift``
     - not timed
     - 5 ns
     - tester

In the shift mode the tester holds the functional ports while it shifts, and they keep only the
tester's budget. ``ahb_hresp`` is always 0, and the inputs that the top never reads are listed in the
top's sign-off configuration (address bits [2:0] of the loads and stores, ``st_req_addr`` above the set
index, ``ahb_haddr[1:0]``, ``ahb_hsize`` and ``ahb_htrans[0]``).


Test access
===========

Scan
----

The top has full scan in 40 chains, entered at ``scan_in[39:0]`` and left at ``scan_out[39:0]`` on the
south edge. ``scan_en`` selects the scan input of each flop and opens the clock gates. ``scan_mode``
takes each synchronized reset straight from its pin and holds the TAP in reset. Chain 10 ``p`` + ``j``
runs through its share of the top's flops (196 or 197) and then through segment ``j`` of partition
``u_partp`` (587 or 588 flops).

.. list-table:: Chains of the routed top (``make check-chains-top``, run release-1.4)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Chains
     - 40, of 783 to 785 flops (0.26% apart): 24 of 785, 12 of 784 and 4 of 783
   * - Scan flops
     - 31,380, the top's 7,876 and 5,876 in each partition
   * - Lockup latches
     - two in each chain, at the start of its partition segment and behind the segment's
       ``scan_out``, and two more in chain 0 where it changes between the ``clk``, ``hclk`` and
       ``tck`` flops, 82 in all
   * - Shift clocks to load or unload all chains
     - 785, or 7.85 us at 10 ns
   * - Polarity
     - each flop inverts (the chain runs through ``QN``), so chains of 783 and 785 flops invert and
       chains of 784 do not

The shift runs as follows:

#. Hold ``scan_mode`` and ``scan_en`` at 1, ``trst_n`` at 0, and ``rst_n`` and ``hresetn`` at 1.
#. Clock ``clk``, ``hclk`` and ``tck`` together at 10 ns.
#. Change ``scan_in`` while the clocks are low, within the 5 ns input budget.
#. Strobe ``scan_out`` while the clocks are low. Each chain ends in a lockup latch that is open while
   ``clk`` is low, so ``scan_out`` changes after the falling edge.

A bit that enters before rising edge ``k`` of a chain of ``L`` flops is seen at ``scan_out`` after edge
``k`` + ``L`` - 1, since a lockup latch adds no shift cycle. ``make check-chains-top`` writes the chain
table (length, inversions, latches, first and last flop of each chain) and a netlist from the routed
layout, and the figures above are those of release 1.4's layout. The shift simulation on the routed
netlists of this layout passed all 40 chains with no wrong bit (``make scan-shift-top``, run
release-1.4).

The eight ``WAY_FENCE`` flops are ``clk`` scan flops on chain 14, in the top's share ahead of segment 4
of ``u_part1``. Counted from ``scan_in[14]`` they are flops 149 to 152 (ways 7, 0, 1 and 2), 156 and
157 (ways 5 and 3) and 159 and 160 (ways 4 and 6) of the chain's 785, as traced in the netlist that
``make check-chains-top`` wrote in run release-1.4.

A capture must pulse ``clk`` apart from ``hclk`` and ``tck``. With the three clocks in phase at their
pins, the ``hclk`` and ``tck`` registers are clocked about 445 ps and 360 ps before the ``clk`` registers
at SS (insertion delays above), so a ``clk`` flop behind a crossing from those domains can take the
value launched at the same edge. The shift mode leaves the hold to a scan flop's D pin unchecked, which
is right only while ``scan_en`` is 1. Patterns that pulse the three clocks together must instead mask
the ``clk`` flops that sample a signal of the ``hclk`` or ``tck`` domain:

* ``u_regs.u_request_sync.stage1`` and ``u_regs.u_core.command_*`` (the register request and its fields)
* ``u_regs.u_live_sync.stage1`` (the AHB side's ``live`` flop)
* ``u_ahb_reset_core.stage1`` (``hresetn``)
* ``u_test_ctrl.u_start_sync.stage1`` (the TAP's start flop)

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. ``tap_tms`` and
``tap_tdi`` are sampled on the rising edge of ``tck`` and ``tap_tdo`` changes on the falling edge. The
interface document's TAP section gives the data registers and the fail bit of each macro.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Instruction
     - Use
   * - 0001
     - ``IDCODE``
     - reads 0x111D_0001, selected after reset
   * - 1000
     - ``MBIST_START``
     - a 1 shifted into its 1-bit register starts MBIST at Update-DR
   * - 1001
     - ``MBIST_STATUS``
     - 98 bits, ``done`` first, then ``pass`` and the 96 fail bits
   * - 1111 and any other
     - ``BYPASS``
     - 1 bit

MBIST
-----

March C- runs on all 96 macros at once at core clock, one engine in each partition and one for the tag
macros at the top. The procedure is:

#. After a reset of all three domains, leave the cache idle. A start drops the operations in flight
   and holds the ready outputs low until MBIST is done.
#. Load ``MBIST_START`` and shift a 1 through Update-DR. The TAP sends one ``tck`` pulse, and the
   ``clk`` side starts all five engines on its rising edge. A start during a run restarts them and
   clears the fail bits.
#. Load ``MBIST_STATUS`` and capture and shift its 98 bits until ``done`` (bit 0) reads 1. Until then
   ``done`` and ``pass`` read 0 and the fail bits have no meaning.
#. Read ``pass`` (bit 1), which is ``done`` with no fail bit set, and the fail bits, bit ``i`` + 2
   for the macro with fail index ``i``.
#. Reset with ``rst_n`` before functional use.

All 96 macros run in parallel in 2,566 ``clk`` cycles, 2.31 us at 900 ps, measured on the routed netlists
of release 1.4's layout as the cycles in which all ready outputs are low (``make mbist-cycles-layout`` in
run release-1.4, method in run record routed-scan-mbist). 2,560 of them are March C- on 256 words, and
six are the engines' start, drain and done registers. The start crossing before them and the ``done``
crossing into ``tck`` after them come on top, and so does the TAP's polling, about 110 ``tck`` cycles for
each status read. In the simulation ``done`` was read on the fourth poll. A stuck cell set in one data
macro and in one tag macro set exactly fail bits 53 and 93 on the routed netlists of this layout
(``make mbist-layout`` in run release-1.4).


Hand-off views
==============

``make handoff`` writes all views of both levels, the top's being those of revision 1, and builds the
layouts first where they are missing. The paths are those of the default build folders, and
``TOP_BUILD`` and ``PART_BUILD`` move them. The views are not committed.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 36 30 16

   * - View
     - ``l1d_top``
     - ``l1d_part``
     - Target
   * - GDS
     - ``build/l1d_top/final.gds``, with the partition's cells merged in
     - ``build/l1d_part/6_final.gds``
     - ``gds-top``, ``gds-part``
   * - LEF
     - ``build/l1d_top/handoff/l1d_top.lef``
     - ``build/l1d_part/views/l1d_part.lef``
     - ``handoff-top``, ``views-part``
   * - Liberty at SS, TT and FF
     - ``build/l1d_top/handoff/l1d_top_SS.lib`` (``_TT``, ``_FF``)
     - ``build/l1d_part/views/l1d_part_SS.lib`` (``_TT``, ``_FF``)
     - ``handoff-top``, ``views-part``
   * - Netlist
     - ``build/l1d_top/handoff/l1d_top.v``
     - ``build/l1d_part/handoff/l1d_part.v``
     - ``handoff-top``, ``handoff-part``
   * - Netlist with supply pins
     - ``build/l1d_top/handoff/l1d_top_pg.v``
     - ``build/l1d_part/handoff/l1d_part_pg.v``
     - ``handoff-top``, ``handoff-part``
   * - SPEF at SS, TT and FF
     - ``build/l1d_top/handoff/l1d_top_SS.spef`` (``_TT``, ``_FF``)
     - ``build/l1d_part/handoff/l1d_part_SS.spef`` (``_TT``, ``_FF``)
     - ``handoff-top``, ``handoff-part``
   * - SDC of each mode
     - ``build/l1d_top/handoff/l1d_top_func.sdc`` (``_shift``, ``_mbist``)
     - ``build/l1d_part/handoff/l1d_part_func.sdc`` (``_shift``, ``_mbist``)
     - ``handoff-top``, ``handoff-part``
   * - West edge pin list
     - ``build/l1d_top/handoff/west_pins.txt``
     -
     - ``handoff-top``
   * - Pin order table
     - ``doc/pin_order.rst``, committed
     -
     - ``pin-order``

The top's LEF holds its pins, its VDD and VSS pins and a blockage of every layer that it uses. Its
Liberty views hold the ``func`` mode at each corner, and ``make handoff`` checks them against the routed
top's own timing at its ports (``make view-check-top``, within 2 ps). In run release-1.4 the views of
both levels agreed with their layouts at all three corners as follows.

.. list-table:: Largest difference between view and layout (run release-1.4)
   :header-rows: 1
   :widths: 40 30 30

   * - Arcs
     - ``l1d_top``
     - ``l1d_part``
   * - Setup and hold
     - 0.13 ps
     - 0.01 ps
   * - Clock-to-output, late and early
     - 1.50 ps
     - 0.58 ps
   * - Combinational (from ``rst_n``)
     - 0.37 ps
     -

The netlists leave out the filler cells, and the one without supply pins also leaves out the tap and
decap cells. The top's netlist instantiates ``l1d_part`` four times and the SRAM macros by their kit
names. The kit's extraction rules hold one model, so the three SPEF files of a level carry the same
wires. Each SDC is the mode as the sign-off reads it on the routed layout, with propagated clocks. The
west edge pin list is a plain text form of the west edge order, written with the netlist.


Open items and estimates
========================

Run release-1.4 (commit aba01c6, this layout) gave SIGNOFF PASS at both levels on the specification's
limits, and every own check of ``make signoff`` passed. The table gives its worst slacks.

.. list-table:: Worst slack in run release-1.4
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``l1d_part``
     - ``l1d_top``
   * - Setup at SS, ``func`` and ``mbist``
     - +47.2 ps
     - +16.4 ps
   * - Hold at FF, every mode
     - +6.3 ps
     - +10.2 ps
   * - Flat timing across both levels, setup at SS and hold at FF
     -
     - +14.2 ps, +9.7 ps

The top's worst setup path at SS runs from ``u_part0/scan_out[0]`` into the lockup latch
``scan_lockup_0_2``, and its worst hold path at FF from ``ahb_hwrite`` to
``u_regs.u_ahb.pending_write``. The share-out check of both levels passes on the levels' own runs (Power
and IR drop table above).

These items are open or rest on estimates:

* The mutant check passes at both levels, with one survivor in each. Survivor 96 of the partition's
  control draw has no test, because no port of the top shows it (design review row B2).
* Survivor 28 of the top's draw over all modules lets the register crossing's ``closed`` flop fall
  before the ``clk`` side has seen the AHB side's reset begin. Its first take comes from 7.7 ns after
  ``hresetn`` falls, after the AHB side's reset has cleared the request (by 7.5 ns), so it is a read and
  no port shows it at the rated clock periods. No test catches it; against it the crossing would rest
  on that 0.2 ns, where the RTL rests on the ``closed`` flop. Holding ``closed`` at 0 throughout is a
  wider fault, which the ``power_up`` case catches (row B6, run record mutant-survivors, section
  Survivor 28 of release 1.4's top).
* ``ID`` still reads revision 1 (0x11D0_0108), as on release 1.3's top, which lacks the mends of rows
  D1 to D3. Software cannot tell the two tops apart by ``ID``.
* The SRAM macros have typical-only timing views, which all corners read, with their own delays
  derated by 10% either way. All timing figures through a macro, at either level and in the Liberty
  views of both, are therefore estimates, and so are all IR drop figures, since the views also give
  the macros' power.
* In the top's Liberty views the setup and hold arcs include the constraints' derates (5%, and 10% on
  the tag macros), while the clock-to-output and combinational arcs are nominal. The chip should derate
  the delay arcs as it does a cell's, and not derate the check arcs again.
* The scan, MBIST and four-state simulations are zero-delay on behavioural macro models. No capture
  cycle, test pattern or fault coverage has been simulated, and a stuck cell in a check macro has not
  been tried (run record routed-scan-mbist).
* The west edge order is specified and checked on the routed top, but the LSU's own layout has not been
  compared with it.
