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

The mutant holds at 0 the ``closed`` input of the hold multiplexer that the ``else if (reset_seen)``
branch reads where ``reset_seen`` is low, so in a cycle with ``hresetn_core`` and ``live_core`` high
and ``reset_seen`` low, ``closed`` is cleared instead of kept. The other branches are as in the RTL:
``hresetn_core`` low still sets ``closed``, and ``live_core`` low still keeps it and sets
``reset_seen``. The sign-off's elaborated RTL of run release-1.4 has that multiplexer at line 131, with
inputs ``u_regs.closed`` and 0 selected by ``u_regs.reset_seen``. The mutant therefore acts only where
the ``clk`` side sees ``hresetn`` high before it has seen ``live`` fall, that is, before the AHB side's
reset has begun.

Counting the ``clk`` edges after ``hresetn`` rises as e1 (within 0.9 ns of the rise) to e4:
``hresetn_core`` rises at e2, ``closed`` falls at e3 under the mutant, and the first take is sampled at
e4, from 2.7 ns after the rise. With ``hresetn`` at its minimum of 5.0 ns that is from 7.7 ns after the
fall. The AHB side's reset passes its own two-stage synchronizer and clears ``request`` and
``request_write`` at the third ``hclk`` edge after the fall, between 5.0 and 7.5 ns after it, and that
edge also lowers ``live``. The take is then a read, which has no side effect (the register clears act
on writes), and its acknowledge rises at e5 and falls at e6, before the AHB side's acknowledge
synchronizer samples it out of reset at the fifth ``hclk`` edge after the fall. No port shows it at
the rated periods. Against the mutant the crossing rests on that 0.2 ns; with the flop, ``closed``
stays high until ``live`` has been seen low and high again, whatever the clocks' phases and ratio.

Holding ``closed`` at 0 throughout (``request_open`` equal to ``hresetn_core``) is a different fault:
the crossing opens at e2, the first take is sampled at e3, from 6.8 ns after the fall, and a power-up
write can land before the clear.

One-off runs, with the project's bench on the simulator, rtl/ of commit 2026169 and a copy of the
bench that was not committed (it adds the case below to ``power_up`` and a monitor of the crossing;
``+test=power_up +power_ups=0``):

* The case: ``rst_n``, ``hresetn`` and ``trst_n`` low from 0 for their minimum lengths (1.8, 5.0 and
  0.33 ns), ``clk`` rising at 0.51 + 0.9k ns and ``hclk`` at 2.45 + 2.5k ns, the AHB side's request a
  write of 0x0003_0001 to ``INJ_CTRL`` (word 6), not sampled by ``clk`` before the reset
  (``power_up(0.51, 2.45, ...)`` with no ``clk`` edges before the fall).
* RTL as it is: ``INJ_CTRL`` reads 0 and the run passes.
* Mutant 28, written into the RTL copy as a final ``else closed <= 1'b0;`` in that ``always`` block
  (the same multiplexer input at 0): the take is sampled at 7.71 ns, after the clear at 7.45 ns, as a
  read of word 6, and the run passes.
* ``closed`` held at 0 throughout: the take is sampled at 6.81 ns as a write of word 6, ``INJ_CTRL``
  reads 0x0003_0001 after initialization, the first fill takes the armed two-bit error and its load
  returns uncorrectable, ``UE_COUNT`` reads 1: 4 errors in the case. The bench's own case
  ``hresetn first, late hclk edge`` (``clk`` at 0.15 ns, ``hclk`` at 2.4 ns) fails in the same way
  (4 errors) on the committed bench, as does random power-up 1 of the default eight (``INJ_MASK_LO``
  written), so the bench catches that fault.

An earlier version of this section described the mutant as ``closed`` held at 0 and put its first take
at the third ``clk`` edge after ``hresetn`` rises, 7.7 ns after the fall. The time is that of the fourth
edge at its earliest, which is right for the mutant; the edge count and the description were not, and
for ``closed`` held at 0 throughout the third edge comes from 6.8 ns. Before the one-off runs, a trace
of the ``power_up`` case ``rst_n first, late hclk edge`` showed a read under the mutant, and 900 random
power-ups (seeds 11 to 13, ``+power_ups=300``) passed under it.
