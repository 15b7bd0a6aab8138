===========================================
part-route-2: input port hold against setup
===========================================

The routed ``l1d_part`` of part-route-1 was clean in every sign-off check but slack, where 29 of 13,127
endpoints missed setup at SS by up to 5.9 ps. Every one of them was a data input port running straight into
its boundary register, the worst ``inj_mask[60]`` into ``inj_mask_q[60]``.

Cause
=====

The SDC gave every data input a minimum input delay of 0 against the mean clock arrival. That claims the
top's launching register could change the pin at the clock edge itself, and each boundary register therefore
needed about 40 ps of hold buffers at FF. The same buffers take about twice as long at SS, inside the 250 ps that
the 650 ps input budget leaves the partition. Sign-off also counts the budget from a register about 6 ps
later at SS than the flow's (see below), which took the last of the setup margin.

Fix
===

Every data input is driven by a register of the top. The fastest flop in the top's netlist is DFFHQNx1 in
SLVT, whose clock-to-output at FF is 22.3 ps at the least slew and load of its Liberty table, or 21.1 ps
under the 5% early derate. The data inputs now take a minimum input delay of 20 ps (commit 6ffd1ab), and
the sign-off port entry allows it. No wire is counted, since no routed top was available to measure the
shortest one. The partition's FF view therefore asks the top for about 20 ps more hold at these pins, which
its own launching registers (33 ps for the RVT SDFHx1 that most of them are) already give.

A first rebuild with only that change passed the data ports and left two scan endpoints, a scan input
through its lockup latch into ``cmd_fill_data_q[68]/SI``, at -4.5 ps. In func and mbist, scan_en is low and
no register takes what a scan input carries, so the SDC now drops the setup of paths from the scan inputs
outside shift, as the top does. Their hold stays timed and repaired, since shift still needs it. Untimed
in setup, these inputs count as asynchronous, so the sign-off configuration lists them as crossings of
scheme other into their lockup latches in func and mbist (commit 113b442).

We rebuilt the layout from the clock tree step, where the port budgets are read against the tree. The
placement is that of part-route-1, because placement only repairs setup. Synthesis reads the SDC as well, so
the stamps call for synthesis again. The minimum input delay does not reach it, and the steps were run
with the placed database held as current.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - part-route-1
     - part-route-2
   * - Setup WNS at SS
     - -5.9 ps
     - +0.2 ps
   * - Setup endpoints missing at SS
     - 29 of 13,127
     - 0
   * - Hold WNS at FF / SS
     - +8.0 ps / +27.1 ps
     - +8.7 ps / +17.3 ps
   * - Hold buffers after the tree (flow)
     - 2,739
     - 1,855
   * - Hold buffers after routing (flow)
     - 3,901
     - 3,902
   * - Standard-cell area
     - 6,406 um2
     - 6,389 um2
   * - Router violations / DRC
     - 0 / 0
     - 0 / 0

After routing, the flow's own report read +5.4 ps of setup and +7.1 ps of hold, both corners in one
session.

Reference register
==================

The port budgets count from one register's clock pin, the one nearest the mean arrival. The flow loads
the slow and fast corners in one session and takes the register nearest both means at once
(``cmd_ld_q[0]``, 322.1 ps late at SS), while sign-off loads one corner a session and takes the nearest at
that corner (``u_psq.g_entry[6].select[3]`` at SS, 328.2 ps; ``u_psq.merge_data[371]`` at FF). One SDC in a
two-corner session cannot name a different register for each corner, and the flow therefore keeps 15 ps of setup in
hand on the extracted routes instead. With the hold buffers gone from the data ports, that margin now
covers the difference.

Sign-off
========

The whole sign-off of this layout passed 25 checks and failed two. Crossings failed because the run
started before the scan inputs were listed. With the entry, crossings alone passed 5 of 5 on the same
layout. Mutants failed at 73.3% caught (22 of 30, at least 85), unchanged by layout. Figures are in
runs/signoff.csv and the check lines in runs/excerpts/l1d_part-signoff.txt.

Open
====

The setup margin at SS is thin: +0.2 ps, on ``inj_way[1]`` into its boundary register. The port paths hold
an input buffer and the remaining hold buffers, and the next change to the top's latency or to the
partition's tree may take it. Whole-flow timing of the top with the new views was not run, so the
20 ps hold asked of the top at these pins is checked only by the top's own sign-off.

Picture
=======

.. figure:: ../doc/images/l1d_part.png

   The routed partition of part-route-2, metals M2 to M6 from its GDS, drawn by flow/part/picture.py.
