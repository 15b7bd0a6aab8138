====================================================
top-cts-2: port fences lifted, a tree of SLVT buffers
====================================================

The flow of commit 01cd893 was run on the top's floorplan of that morning, whose netlist came from the
RTL before 236e620, against the routed partition's views of part-route-2. Its aim was the cause of
top-cts-1's miss of -178 ps.

Port fences
===========

The floorplan fences the arbiter, scheduler, invalidate buffer, fill buffer and response registers
beside their west-edge ports. Repair buffers join no fence, so the legalizer had moved the buffers of
the port paths out of the fenced band, up to 190 um away: ``st_kill_set[3]`` ran through a buffer at
y = 134 um from a register at y = 320 um, beside its pin at y = 327 um. With the fences lifted after the
first global placement, the registers stay where the fences put them and the buffers stand by the
ports. Placed WNS went from -198 ps to +20.3 ps, TNS to 0.

Clock tree
==========

Because the partitions' registers sit about 310 ps behind their clock pins at SS, the builder clocks the
top's registers late to meet them. Their mean latency was 707 ps, and the 5% derates cost about 100 ps
on every path between branches. Built without the partitions, the top's own tree reached its registers
at 468 to 571 ps with RVT buffers and at 331 to 432 ps with SLVT buffers. With SLVT buffers and the
partitions on the tree, the mean register latency fell from 707 to 541 ps, and the top after the tree
read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Placed
     - +20.3 ps
     - 0
     - +6.4 ps
   * - After the tree and repair
     - -61.9 ps
     - -1.96 ns
     - +2.6 ps

The worst ends after the tree were the core reset's path to ``u_part3`` and the load ports' input
cones into the arbiter. Both changes went into the flow.
