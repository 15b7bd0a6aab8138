=======================================
top-cts-1: the top after its clock tree
=======================================

The CI run of commit 3b1e102 placed the top at WNS -91 ps and TNS -1.57 ns at SS (top-place-3), against
the routed partition's views. After the clock tree the flow check read setup -178.1 ps and hold +4.0 ps,
which stands in ``signoff/pending`` as ``l1d_top_flow_setup``.

The tree report shows the cause. The mean register latency at SS is 707 ps, but the partitions' clock
pins are reached at about 196 ps, because the builder balances them by the latency that their views give
(about 310 ps inside the partition), while the fill buffer's words sit at up to 497 ps:

::

    CLOCK slow mean register latency 707.1 ps
      496.9 source latency u_fill.g_word[4].word[53]$_DFF_P_/CLK ^
     -196.4 target latency u_part0/clk ^
      298.1 setup skew

Every path from a top register into a partition loses that skew, on top of the long wires from the
west-edge pins to the port registers that already limit the placed top (top-place-3). A routed trial on an
uncommitted RTL of the same evening (top-route-trial) reached WNS -55 ps with no router violations, so the
layout itself routes.

The next steps are to bound the skew between the partitions' clock pins and the top's registers (a separate tree for the
partition pins with a target latency, or -max_skew on a common tree), and to move the fill buffer words and the
port registers nearer their pins. Routing, the FF corner after the tree and the top's sign-off were not
checked in this run.
