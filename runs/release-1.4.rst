=====================================================
release-1.4: the mended top laid out and signed off
=====================================================

Release 1.3's fenced top (revision 1 of ``l1d_top``) had three functional bugs in modules of the top,
rows D1 to D3 of the design review. We mended them in the RTL and laid the top out again from its own
sources, since the fence patches now stand in ``rtl/`` and ``tb/``. The partition did not change.
``make -k signoff SIGNOFF_RECORD=--record`` then ran on a clean clone of commit aba01c6, with ``build/``
linked to an empty folder, an empty HOME and the environment cleared to PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE, on 15 cores and 48 GB.

Cause and fix
=============

* D1, a register write at power-up. The AHB side's request flops are cleared only through the
  synchronized ``hresetn``, at the third ``hclk`` edge after it falls, and the address and data flops
  never. With every reset at its minimum length the ``clk`` side leaves ``rst_n`` about 4 ns after
  power-up and took whatever request the AHB side's flops powered up with, so an access that no master
  sent could write ``INJ_CTRL``, ``WAY_FENCE`` or the injection masks. ``hresetn`` now also passes a
  synchronizer into ``clk`` (``u_ahb_reset_core``), and the core takes no request from the time it sees
  ``hresetn`` low until it has seen the AHB side's own reset begin and end, through a ``live`` flop of
  the AHB side and its ``clk`` synchronizer. ``rst_n`` leaves that state alone, so an access that waits
  through ``rst_n`` alone is still served after it.
* D2, an invalidate's tag error found in pipe 1. The log took pipe 0's set and ways whenever pipe 0's
  ``error_inval`` flag was set, and that flag is set in every cycle in which pipe 0 holds no load, idle
  or not. The choice now also needs pipe 0's error.
* D3, the ``A`` + 6 invalidate bound. The invalidate held both load ports only in the cycle after the
  kill queue's backpressure. When a fill's tag write then took its slot, it waited once more holding
  ``ld1`` alone, so a load accepted on ``ld0`` in the invalidate's slot, ``A`` + 7, compared with it
  and hit. The invalidate now counts the cycles that it waits, and from ``A`` + 5 on a cycle in which
  it finds no slot holds both ports' ready low in the next, whatever delayed it.

The constraints bound ``hresetn``'s path to its new ``clk`` synchronizer to 900 ps, and the sign-off's
crossing list and the reset proof take in the new synchronizers.

Tests before and after
======================

Each test runs inside a listed run of the bench, since the top's bench keeps to twelve runs.

.. list-table::
   :header-rows: 1

   * - Row
     - Run and case
     - RTL before the mend
     - RTL of commit 012c3d0 on
   * - D1
     - ``resets``, ``power_up``: both orders of release at the minimum lengths, a late ``hclk`` edge,
       eight random power-ups
     - 8 errors
     - passes
   * - D2
     - ``tagerr``, ``inval_log``: a multi-way hit and a parity error through pipe 1 with pipe 0 idle
     - 2 errors
     - passes
   * - D3
     - ``kill_queue``, ``inval_bound``: 36 cases, six lengths of backpressure, loads of the line on
       either port or both in every cycle from ``A`` on, with and without a fill's tag write in ``Q`` + 2
     - 11 errors
     - passes

The mutant check of the top keeps one survivor in the new logic, mutant 28 on ``u_regs.closed``, which
has no effect that a port can show (run record mutant-survivors).

Layout
======

Synthesis gave 44,470 cells, 7,988 of them registers, against 44,376 in release 1.2. The flow's own
sessions after the last repair read setup +12.3 ps at SS and hold +10.8 ps at FF, with no router
violation. The outline, the pins and their positions, the grid and the partition are those of release
1.2, and the pin order table differs only in the DEF's hash. The routed top's ``final.def`` has sha256
e1cbaa303203, the partition's ``6_final.def`` 62a8d943fd54.

``make`` exited 0 after 99 minutes, with a CI run beside its first hour.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass every check of the sign-off command on the locked limits. ``record`` is not applicable
because ``--record`` wrote the figures (runs/signoff.csv). The top's lines that matter here:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 28 (all): rtl/l1d_regs.v:131: u_regs.closed stuck at 0 in 'end else if (reset_seen) begin', in the logic of u_regs.closed
   PASS  ir           drop/VDD 1.255 % (at most 1.6), 8.78 mV at clkbuf_leaf_46_clk (146.286, 272.43)
                      drop/VSS 1.2463 % (at most 1.6), 8.72 mV at u_part2 (380.577, 440.201)
   ok   partition and top drop 1.876% at the workload's power (at most 2.4%)
   ok   partition and top drop 2.345% at 1.25 times the workload's power (at most 3.0%)

The ``rtl`` check proves the routed top equal to the mended RTL in one step, and ``make equiv-top``
proved it again on the same layout (``final.def`` e1cbaa303203) in the CI run of commit 0db4a50
(EQUIVALENT, exit 0). Excerpts:
runs/excerpts/l1d_part-signoff-release-1.4.txt, runs/excerpts/l1d_top-signoff-release-1.4.txt.

Figures
=======

The partition's figures are those of release 1.2 to the last digit, since its layout did not change.

.. list-table:: The top against release 1.3's fenced top
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO)
     - Release 1.4
   * - Setup WNS at SS, func and mbist
     - +8.6 ps
     - +16.4 ps (``u_part0/scan_out[0]`` to ``scan_lockup_0_2/D``)
   * - Hold WNS, every mode and corner
     - +9.2 ps
     - +10.2 ps at FF (``ahb_hwrite`` to ``u_regs.u_ahb.pending_write``)
   * - Flat timing, setup at SS and hold at FF
     - +4.3 ps, +9.5 ps
     - +14.2 ps, +9.7 ps
   * - Synthesized cells (sign-off count)
     - 43,722
     - 44,450
   * - Standard-cell area
     - 10,355.7 um2
     - 10,435.6 um2
   * - Wire length
     - 1,139,641 um
     - 1,197,867 um
   * - Power at the workload
     - 384.8 mW
     - 385.4 mW
   * - IR drop, VDD and VSS
     - 1.01% and 1.25%
     - 1.26% and 1.25%
   * - Mutants, all modules and control
     - 100% and 100%
     - 96.7% (survivor 28) and 100%
   * - Coverage, lines and branches
     - 99.2% and 96.7%
     - 99.2% and 96.7%

The top's worst VDD drop now lies at a leaf buffer of the core clock tree in the spine, where release
1.3's lay at ``u_part0``'s centre line, and stays under the 1.6% share. The wire is 5.8% longer than
release 1.2's, from the same scripts on a netlist with 74 more cells; we have not traced where it grew.

Own checks
==========

Every own check passed on the new layout: SLVT 18.39% of cells and hold buffers 2.85% of cell area at
the top, 40 chains of 783 to 785 flops (0.26% apart, 7,876 scan flops) that shift with no wrong bit,
MBIST on all 96 macros through the TAP in 2,566 ``clk`` cycles with stuck cells setting exactly fail bits
53 and 93, the four-state reset check, both exception proofs (``hresetn`` reaches the D pins of its two
synchronizers and nothing else), the flow check and the views against the layout. Flat timing across
both levels read setup +14.2 ps at SS and +211.3 ps at FF, and hold +21.3 ps at SS and +9.7 ps at FF.

The top's ungated ``clk`` registers keep 0.4 ps of their 35 ps skew bound at SS (34.6 ps, 42.6 ps over
all registers), against 0.7 ps in release 1.2. At FF they read 26.5 and 27.8 ps, and the partitions'
clock pins 1.9 ps at SS and 1.5 ps at FF.

What was not run
================

* The new tests ran in the RTL bench and, inside the ``resets``, ``tagerr`` and ``kill_queue`` runs, on
  the synthesized and routed netlists from four start states (the sign-off's ``gatesim``), all at zero
  delay. No power-up was simulated with the layout's delays.
* Release 1.3's ECO rules and scripts were not run, since they are out of the build. They run at commit
  70390d8.
* Synthesis warns that from power-up the netlist can give unknowns at ``ahb_hrdata`` and 186 other
  outputs where the RTL gives a value, through flops without a reset such as pipe 0's ``error_inval``.
  We did not trace each of them. The four-state reset check on the routed top, which starts every flop
  unknown, passes with 0 unknown control values in 3,507 ``clk`` edges.

Release bars
============

After ``make signoff`` both levels passed, so ``signoff run --release`` ran on each level of the same
clean clone, with its own ``--out`` (build/signoff-release/LEVEL), the partition's on three jobs and the
top's on eleven, side by side.

.. code-block:: text

   SIGNOFF PASS l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both met the release bars, with nothing open. Their ``record`` checks (28 items each) found every main
figure within 2% of the rows that ``make signoff`` had just recorded. The partition's run took 60 minutes
and the top's 53. Excerpts: runs/excerpts/l1d_part-release-bars-1.4.txt,
runs/excerpts/l1d_top-release-bars-1.4.txt.
