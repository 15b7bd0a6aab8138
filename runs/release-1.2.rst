=================================================
release-1.2: whole sign-off of release 1.2
=================================================

``make -k signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit cb11312, with ``build/``
linked to an empty folder, an empty HOME and the environment cleared to PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE, on 15 cores and 48 GB. The RTL and every layout script are those of release 1.1, and both
routed layouts came out byte for byte as before: partition ``6_final.def`` sha256 62a8d943fd54 and top
``final.def`` b466af65f345. ``make`` exited 0 after 75 minutes.

What changed since release 1.1 is the specification's limits, which no longer set ``macro_mw``, the
bench's ``kill_queue`` run (run record kill-queue-rule), and the removal of the power stand-ins.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass every check of the sign-off command on the locked limits. Power and IR drop now run in
the sign-off itself, and the top's level check reads the partition's run as PASS. ``record`` is not
applicable because ``--record`` wrote the figures (runs/signoff.csv).

.. code-block:: text

   l1d_part  PASS  power  78.02 mW on the run test=workload, mode func, corner TT
             PASS  ir     drop/VDD 0.62129 % (at most 0.8), 4.35 mV at sram_clock_buffer_12 (19.602, 120.15)
                          drop/VSS 0.49471 % (at most 0.8), 3.46 mV at sram_clock_buffer_12 (19.602, 120.42)
   l1d_top   PASS  power  384.8 mW on the run test=workload, mode func, corner TT
                          note: each l1d_part counts with the 78.02 mW of its own run
             PASS  ir     drop/VDD 1.01 % (at most 1.6), 7.07 mV at u_part0 (130.209, 437.885)
                          drop/VSS 1.2463 % (at most 1.6), 8.72 mV at u_part2 (380.577, 440.201)
             PASS  levels l1d_part: build/signoff/l1d_part/report.json says PASS

These are the figures of release 1.1's stand-in runs, to the last digit, since the stand-in
configuration differed from the limits of today only in the ``macro_mw`` lines that the sign-off
refused. A partition run and a top run of ``--only power,ir,levels`` on the unchanged layouts before the
release (working tree at 0752e1b) showed the refusal gone: both passed power and IR drop with the same
figures, and the top's level check failed only because that partition run had no recorded power figure
yet.

Release bars
============

After ``make signoff`` both levels passed, so ``signoff run --release`` ran on each level of the same
clean clone, with its own ``--out`` (build/signoff-release/LEVEL), the partition's on three jobs beside
the top's sign-off and the top's on eleven.

.. code-block:: text

   SIGNOFF PASS l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both met the release bars, with nothing open. Their ``record`` checks found every main figure within 2%
of the rows that ``make signoff`` had just recorded. The partition's run took 46 minutes and the top's 39.
Excerpts: runs/excerpts/l1d_part-release-bars-1.2.txt, runs/excerpts/l1d_top-release-bars-1.2.txt.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l1d_part``
     - ``l1d_top``
   * - Setup WNS at SS, func and mbist
     - +47.2 ps
     - +7.5 ps (``st_req_addr[4]`` to ``u_rmw_sched.pending[5]``)
   * - Hold WNS, every mode and corner
     - +6.3 ps (FF)
     - +9.2 ps (FF)
   * - Clock skew (sign-off figure)
     - 24.7 ps
     - 70.8 ps
   * - Port skew of ``clk`` at SS
     - 8.7 ps
     - 14.3 ps
   * - Mutants, all modules and control
     - 100% and 95% (survivor 96)
     - 100% and 100% (20 of 20; 97 set aside by rule)
   * - Coverage, lines and branches
     - 100% and 98.9%
     - 99.2% and 96.6%
   * - Power at the workload
     - 78.0 mW
     - 384.8 mW
   * - Static IR drop
     - 0.62% VDD, 0.49% VSS
     - 1.01% VDD, 1.25% VSS
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - Cells, standard-cell area
     - 32,232 synthesized, 6,284 um2
     - 44,376 synthesized, 10,336 um2

Own checks (``make signoff``): floorplans, SLVT and hold-buffer shares (top 15.07% and 2.46%,
partition 0.00% and 3.29%), chains (40 chains of 783 to 785 flops), scan shift with 0 wrong bits, MBIST
through the TAP on all 96 macros in 2,566 cycles, X checks, the clock trees of both levels (top 34.3 and
34.3 ps at SS; partition clock pins 0.6 ps apart), the proofs of the timing exceptions, the views
against their layouts and flat timing (setup +3.4 ps at SS and +190.8 ps at FF, hold +21.3 ps at SS and
+9.5 ps at FF) pass. ``check-ir-share`` read both levels' own runs and passed (0.621% and 1.246%,
together 1.868% against 2.4%, and 2.334% against 3% at 1.25 times). The macro power checks passed at both
levels (lowest 3.158, 3.186 and 3.123 mW against 2.5, 1.5 and 1.5 mW) and failed as they must on the
doctored table and on a missing one.

The top's control mutants are all caught: survivor 99 of release 1.1 now fails the ``kill_queue`` run.
The partition's survivor 96 stands, with its argument in the design review's row B2.

Sign-off time
=============

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Builds of both levels to GDS and the partition's views
     - 0 min
     - 2 min
   * - Partition's sign-off
     - 2 min
     - 32 min
   * - Top's GDS, hand-off views and own checks (beside the partition's)
     - 2 min
     - 14 min
   * - Top's sign-off
     - 32 min
     - 75 min
   * - IR share and macro power checks
     - 75 min
     - 75 min

The top's sign-off took 43 minutes with 14.6 jobs busy on average (51 minutes in release-1.1, which
stopped its power and IR drop early on the refusal). Without the stand-ins, ``make signoff`` takes 75
minutes against 124.

Not run or not checked: the slower machine of the time-outs was not measured. The layouts are release
1.1's, so the picture, the pin order table and the hand-off views are unchanged in content.

Excerpts: runs/excerpts/l1d_part-signoff-release-1.2.txt, runs/excerpts/l1d_top-signoff-release-1.2.txt.
