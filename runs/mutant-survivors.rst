====================================================
mutant-survivors: bench cases for the five survivors
====================================================

The mutant check of run4-signoff passed at both levels but left five mutants that no run caught, three
in the partition's draw and two in the top's:

.. code-block:: text

   survivor 15 (all): rtl/l1d_psq.v:144: u_psq.g_entry[4].killed stuck at 0 in 'killed | kill_entry[e]', in the logic of u_psq.g_entry[4].killed
   survivor 96 (control): rtl/l1d_part.v:312: g_bank[0].u_subbank.serve[1] stuck at 1 in 'serve[1] | serve[3]', in the logic of ld1_rsp_valid
   survivor 97 (control): rtl/l1d_sram_check.v:26: u_march.bist_we stuck at 1 in 'bist_sel ? bist_we : we', in the logic of g_bank[0].u_subbank.g_check_macro[1].u_sram.macro_we
   survivor 99 (control): rtl/l1d_kill.v:160: u_fill.hold_ports stuck at 0 in 'if (!rst_n) begin', in the logic of u_kill.blocked
   survivor 104 (control): rtl/l1d_march.v:47: u_part2.u_march.second_next stuck at 1

The RTL is frozen, so the draw keeps its numbers. Each case below was first run with ``+signoff_mutant=N``
on a build of the sign-off's mutated sources with this bench, and then the sign-off's own check ran
again. The findings are rows B1 to B5 of
the design review.

Cause and fix
=============

* 97 and 104 leave MBIST passing. The check macro under 97 writes in every cycle, but the macro model
  reads before it writes, so every compare still matches. Under 104 partition 2's engine never reads at
  all. Both leave their macros all ones where the specification has every word zero after MBIST, and
  nothing in the bench looked at the arrays before the ``rst_n`` that clears them. The MBIST run now
  fills a line into the empty cache after the second MBIST run and expects ``CE_COUNT``, ``UE_COUNT`` and
  ``TAG_COUNT`` to stay zero. The fill reads one row in every sub-bank. 97 gives ``UE_COUNT`` 4 and 104
  gives 2.
* 15 lets a killed full store rejoin its held row for one cycle only. The ECC run's killed-store case held
  the write off for 12 cycles after the invalidate, and a sweep of that hold from 0 to 24 cycles on
  entry 4 of partition 0 showed the mutant only at 10. The hold is now 10 to 13 cycles, varying with the
  entry and partition, and the row read that follows must count the uncorrectable way again.
* 96 and 99 have no test (rows B2 and B4). Under 96 the partition's ``ld1_rsp_valid`` is stuck high, but
  a partition that does not serve a load drives zero data and flags, so the top's response is unchanged.
  99 is not a reset fault: the kill queue's blocked flag is 0 in reset either way. Outside reset it only
  moves the ready timing around the kill queue's backpressure, which the interface document does not fix.
  The mutated bench still passes the resets run under 99.

Results
=======

Commit 60cac80 (bench) with the same draw, ``--only lock,design,bench,coverage,mutants``, two jobs for
each level. The partition's mutant check took 653 s and the top's 1394 s. The top's report still
prints:

.. code-block:: text

   note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 99 (control): rtl/l1d_kill.v:160: u_fill.hold_ports stuck at 0 in 'if (!rst_n) begin', in the logic of u_kill.blocked

and the partition's:

.. code-block:: text

   note: survivor 96 (control): rtl/l1d_part.v:312: g_bank[0].u_subbank.serve[1] stuck at 1 in 'serve[1] | serve[3]', in the logic of ld1_rsp_valid

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (run4-signoff)
     - After
   * - ``l1d_part`` mutants, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - ``l1d_part`` mutants, control
     - 18 of 20 (90%), 1 proved equivalent
     - 19 of 20 (95%), 1 proved equivalent
   * - ``l1d_top`` mutants, all modules
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - ``l1d_top`` mutants, control
     - 18 of 20 (90%), 1 proved equivalent, 1 set aside
     - 19 of 20 (95%), 1 proved equivalent, 1 set aside
   * - Survivors
     - 15, 96, 97 (partition), 99, 104 (top)
     - 96 (partition), 99 (top)
   * - Bench, coverage
     - pass, pass
     - pass, pass at both levels

.. list-table:: Mutated bench runs
   :header-rows: 1
   :widths: 14 26 60

   * - Mutant
     - Run
     - Result
   * - 15
     - ``ecc +banks=high``
     - BENCH FAIL: row read after a killed full store in entry 4 of partition 0, ``UE_COUNT`` 1c, expected 1d
   * - 97
     - ``mbist``
     - BENCH FAIL: fill after MBIST, ``UE_COUNT`` 4, expected 0
   * - 104
     - ``mbist``
     - BENCH FAIL: fill after MBIST, ``UE_COUNT`` 2, expected 0
   * - 99
     - ``resets``
     - BENCH PASS
   * - none
     - ``ecc +banks=high``, ``mbist``
     - BENCH PASS

The simulated length of every run is unchanged to the microsecond (``mbist`` 15 us, ``ecc +banks=high``
63 us), as the fill and the new holds add only a few hundred cycles. The runs' wall time added up to
30.1 s at each level, with both levels' checks running side by side, against 19.9 s (partition) and
38.9 s (top) in run4-signoff.

The ``lock`` check failed at both levels, because the locked limit files have moved on from this
branch's copies, which this change does not touch. Gate-level runs and the layout checks were not run.


Survivor 28 of release 1.4's top
================================

The mutant check of the top passed on the RTL with the register crossing's power-up mend (row D1 of the
design review), with one survivor in the draw over all modules:

.. code-block:: text

   survivor 28 (all): rtl/l1d_regs.v:131: u_regs.closed stuck at 0 in 'end else if (reset_seen) begin', in the logic of u_regs.closed

Under it, ``closed`` falls in the first cycle in which the ``clk`` side sees ``hresetn`` high and has not
yet seen the AHB side's reset, so the crossing opens two ``clk`` edges after ``hresetn`` rises. The AHB
side's reset takes effect at the third ``hclk`` edge after ``hresetn`` falls, 7.5 ns after it at the
latest, and clears ``request`` and ``request_write`` there. With ``hresetn`` at its minimum of 5.0 ns,
the earliest take under the mutant is at the third ``clk`` edge after ``hresetn`` rises, 7.7 ns after
the fall, by which time ``request_write`` is 0. The take is then a read, which changes no register, and
its acknowledge falls again before the AHB side leaves reset, so no port shows it. A trace of the new
case with ``hclk``'s first edge late (``rst_n first, late hclk edge``) shows that read under the mutant,
and 900 random power-ups (seeds 11 to 13, ``+power_ups=300``) pass. The flop stays in the RTL, since
without it the crossing's safety would rest on that 0.2 ns.

