==========================================
top-route-3: the routed top and its sign-off
==========================================

The top's flow of commit df943eb ran from synthesis to GDS against the views of the partition of
part-route-3, with eight threads (``make gds-top THREADS=8``). Since top-cts-2 the RTL works out the store
queue's fill both ways ahead of the late drop (a1bb7cb), the placement repair aims 15 ps past the target,
the routed top has a last-repair stage of its own, and the flow's mode keeps the hold from ``scan_in``.
The GDS takes the partition's cells in place of their namesakes (2efd245).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Mean register latency (SS)
   * - Placed, ideal clocks
     - -35.6 ps
     - -0.09 ns
     - +12.7 ps
     -
   * - Clock tree and repair
     - -68.1 ps
     - -1.61 ns
     - +6.7 ps
     - 521 ps
   * - Global route
     - +7.1 ps
     -
     - +10.0 ps
     -
   * - Routed, extracted, last repair
     - 0.0 ps
     - 0
     - +8.8 ps
     - 478 ps

Global routing left three gcells one track over. Detailed routing ended with no violation, and the
router's check of the final layout finds none. Cell area with macros is 133,586 um2, 52% of the core.

The placed figure is within the 45 ps that the plan allows. The worst placed ends are the core reset's
path to ``u_part3`` and the tag macros' outputs into the kill and valid registers. After routing, the
last repair closes the three ends of top-route-1: the store port's input cone into ``store_ready`` and
the reset to the east partitions, whose timing view states the partition's one-cycle reset bypass as a
setup of about 210 ps.

Sign-off
========

The whole sign-off ran at commit b2bd4c5 (``signoff run signoff/l1d_top.toml -j 8 --out
build/signoff_top_final``), in about 80 minutes, a third of them DRC over 541 windows. An excerpt is in
``runs/excerpts/l1d_top-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, SS / FF
     - Hold WNS, SS / FF
   * - func
     - 0.0 ps / +209 ps
     - +29.7 ps / +8.5 ps
   * - mbist
     - met / +209 ps
     - met / +8.5 ps
   * - shift
     - +3.4 ns / met
     - +29.7 ps / met

Slack and corners pass in every mode at SS, TT and FF, and so do DRC, LVS, equivalence with the RTL and the
synthesized netlist, structure, crossings, grid, placement, macros, power, coverage and mutants. Two
checks fail:

- IR drop: 18.1% on VDD (127 mV, inside ``u_part0``) and 17.3% on VSS (inside ``u_part2``) from the 50
  bumps of each supply, against 1.6%. The worst points lie in the north partitions, far from the nearest
  strap joins of the top's grid to the partitions' M6 supply pins, so the next grid must join them more
  densely.
- Electrical: four pins over the 0.32 ns slew limit, worst ``_046111_/A1`` at 0.77 ns at SS, in every
  mode. The flow's repairs did not reach them.

Two earlier attempts of this run stopped on the configuration: the crossings had no entries, and the
partition's via cells had merged with the top's in the GDS, which the layout check found. Both are mended
(b2bd4c5, 2efd245).
