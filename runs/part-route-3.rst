==================================================
part-route-3: the partition rebuilt from synthesis
==================================================

Part-route-2 was routed from the placement of part-route-1, with its netlist held as current. This run
rebuilt ``l1d_part`` from synthesis to GDS and views at commit 87b07d5, with nothing taken from an earlier
build. Since part-route-2 the macro clock pins and the scan chains are hung and stitched by procedures
shared with the top, and the steps are chained by content stamps. The RTL and the partition's SDC
are those of part-route-2.

The flow read its inputs at that commit, and sign-off and the checks ran in a clean checkout of it,
from the repository root:

.. code-block:: text

   make gds-part views-part PART_BUILD=build/part_fresh
   signoff run signoff/l1d_part.toml -j 4 --out build/signoff_part_fresh -D part_build=build/part_fresh
   make flow-check-part PART_BUILD=build/part_fresh
   make -k check-shares-part check-chains-part scan-shift-part mbist-part-layout xcheck-part-layout \
       PART_BUILD=build/part_fresh PART_LAYOUT=build/part_fresh/6_final.def

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - part-route-2
     - part-route-3
   * - Setup WNS at SS, func and mbist
     - +0.2 ps
     - +25.3 ps
   * - Setup WNS at FF, func and mbist
     - +111.9 ps
     - +121.6 ps
   * - Setup WNS in shift, SS and FF
     - 0 ps
     - 0 ps
   * - Hold WNS at SS, every mode
     - +17.3 ps
     - +9.5 ps
   * - Hold WNS at FF, every mode
     - +8.7 ps
     - +8.9 ps
   * - Placed cells
     - 42,244
     - 41,267
   * - Standard-cell area
     - 6,389 um2
     - 6,270 um2
   * - Hold buffers after routing (flow)
     - 3,902
     - 3,025 (3.94% of cell area)
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0
   * - Static IR drop, VDD / VSS
     - 0.60% / not noted
     - 0.61% / 0.49%
   * - Power at TT
     - 121.8 mW
     - 121.7 mW

The setup of 0 ps in shift is the lockup latch behind each scan input, which borrows 0.50 ns of its
4.98 ns allowance (``scan_in[6]`` to ``scan_lockup_6``). The worst setup at SS is ``st_data[58]`` into its
boundary register, the worst hold at FF ``u_psq.g_entry[7].data[49]`` into the SI pin of
``u_psq.merge_bytes[49]``. The flow's own report after routing read +27.5 ps of setup and +9.1 ps of
hold, both corners in one session. Both IR drops are under the partition's share of 0.8%.

Sign-off
========

26 checks passed, among them slack, electrical, drc, lvs, ir, equiv and crossings. Mutants stay open at
73.3% caught (22 of 30, at least 85), as listed. The record check failed on one figure: 180 excepted
endpoints against 984 in runs/signoff.csv. In func and in mbist, the false path from the scan inputs
covers 10 endpoints in both runs, while the setup and the hold multicycle from ``rst_n`` now cover 40
each, where they covered 241 (2 x (10 + 40 + 40) = 180). Traced through the logic, ``rst_n`` reaches the same 241 register data pins besides its
boundary register in both layouts, so the figure appears to follow which paths are worst rather than
what the constraint reaches. The other 21 recorded figures are within their bounds. The check lines are in
runs/excerpts/l1d_part-signoff.txt.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flow check (macros, supplies, routes, router DRC, slack)
     - pass, setup +27.5 ps, hold +9.1 ps
   * - Shares
     - pass, SLVT 1 of 41,267 cells, hold buffers 3.94% of cell area
   * - Chains
     - fail, chain 5 stops at net ``_01446_`` after 440 flops
   * - Scan shift, MBIST, four-state
     - not run by make, since they take the netlist that the chain trace writes

The chain is whole. Repair on the global routes sized the inverter ``rebuffer11082`` in chain 5 to
``CKINVDCx20_ASAP7_75t_L``, a clock inverter, and the trace follows only buffers and inverters whose
names begin with BUF, HB or INV. The routed partition holds nine such clock inverters, all on data nets.
A copy of the trace that also follows CKINV cells, run by hand and not committed, found all ten chains
(587 to 588 flops, 0.17% apart, every flop once). On the netlist that it wrote, scan shift passed on all
ten chains, MBIST passed with good macros and set exactly fail bits 53 and 93 with a stuck cell, and
the four-state check found no unknown control output in 3,507 clock edges.

Open
====

- The chain trace must follow clock inverters too, or the flow must keep them out of data repair. Until
  then the chain check, and the three simulations behind it, fail on this layout.
- The recorded figures of the partition in runs/signoff.csv are those of part-route-2.
- Mutants, as before.
