==============================================================
top-setup: the reset in the partition view, no latch borrowing
==============================================================

The routed top met setup at SS with 0.0 ps in func and mbist. We rebuilt the top's flow of
commit 7ebb890 from synthesis to the last repair on eight threads against the views of the routed
partition (``build/h_setup_base2``), read the worst setup paths at SS in every mode, and then built
it again with the two changes below (``build/h_setup_latch``, partition views in
``build/h_setup_part``). The partition's layout is that of ``build/l1d_part``, and only its views were
written anew.

What the 0.0 ps was
===================

The 0.0 ps came from no flop. In func and mbist the 40 worst ends were lockup latches behind the
partitions' ``scan_out`` pins, each reading exactly 0.0 ps, because a latch whose input comes after its
opening edge borrows and is then reported with a slack of 0:

.. code-block:: text

   u_part1/scan_out[0] (l1d_part)       409.4  597.5 v
   hold254534/Y (BUFx2_ASAP7_75t_R)      30.5  914.9 v   (eight hold buffers, 317 ps)
   time borrowed from endpoint           20.5  915.0
   slack (MET)                                    0.0

Behind them the flops had +1.4 ps (``u_plru.victim_set[1]`` to ``u_plru.last1_row[4]``), the core reset
to ``u_part3/rst_n`` +14.9 ps and the store port's cone into ``u_rmw_sched.store_ready`` +20.0 ps. After
the clock tree the reset was the worst end of the top, at -98.0 ps.

The reset
=========

The partition already registers its reset at the boundary: ``rst_q`` lies 8 um from the ``rst_n`` pin
and is reached through two buffers (72 ps at SS). Its own constraints give the scan bypass, which
synthesis folded into the reset terms of 191 registers, a second cycle, and ``make
prove-reset-bypass`` proves that the bypass changes nothing with ``scan_mode`` low. The timing model
writer drops exceptions with ``-to``, however, so the view carried the bypass cone (386 ps, up to
``u_march.fail``) as a one-cycle setup of 142 to 198 ps at ``rst_n``. The top was held to a path that
the partition does not have.

A register stage in each partition would mean an RTL change and a longer reset, for a stage that is
already there. The view is therefore written from ``rst_q`` alone: ``flow/part/views.tcl`` cuts the
five pins at which the bypass cone leaves ``rst_q``'s input buffers, and the setup at ``rst_n`` becomes
-155 to -117 ps. Nothing is lost as long as the bypass ends, with their second cycle, keep more slack
than ``rst_q``, since every arrival that meets ``rst_q`` then meets them too. The script checks this at
each corner and stops otherwise:

.. code-block:: text

   RESET rst_q slack 80.4 ps, bypass ends 678.9 ps, 5 bypass pins cut      (SS)
   RESET rst_q slack 121.2 ps, bypass ends 820.2 ps, 5 bypass pins cut     (TT)
   RESET rst_q slack 146.2 ps, bypass ends 902.0 ps, 5 bypass pins cut     (FF)

With the multicycle path taken out of a copy of ``constraints/l1d_part.sdc`` the check fails as it must
(``bypass ends -221.1 ps``). The hold tables at ``rst_n`` and every other arc of the three views are
unchanged, and so is the LEF. Flat timing still applies the multicycle path to each copy through its
``rst_n`` pin.

The lockup latches
==================

The lockup latches carry nothing at core clock, yet their borrowing hides every other end. The top's
constraints now set their borrowing limit to 0 in func and mbist, so that each is timed like a flop at
its opening edge, which is tighter than the latch needs. The repairs then meet them (+6.0 ps at worst
after the last repair).

Results
=======

Setup at SS on the extracted routes after the last repair, and the worst hold over SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mode
     - Before (``h_setup_base2``)
     - After (``h_setup_latch``)
   * - func
     - 0.0 ps, ``u_part3/scan_out[4]`` to ``scan_lockup_34_0/D`` (borrowing); flops +1.4 ps,
       ``u_plru.victim_set[1]`` to ``u_plru.last1_row[4]``
     - +5.5 ps, ``ld1_req_addr[11]`` to ``u_arbiter.slot_ld[15]``; latches +6.0 ps
   * - mbist
     - as func
     - as func
   * - shift
     - +439.6 ps, ``u_regs.u_ahb.request_address[1]`` to ``u_regs.u_core.command_address[1]``
     - +259.4 ps, ``u_regs.u_ahb.request_address[0]`` to ``u_regs.u_core.command_address[0]``
   * - core reset to ``u_part*/rst_n``
     - +14.9 ps (``u_part3``)
     - +201.7 ps (``u_part2``)
   * - store port into ``store_ready``
     - +20.0 ps, from ``u_part3/psq_free[7]``
     - +31.5 ps, from ``st_req_way[1]``
   * - hold
     - +10.7 ps
     - +10.1 ps

Along the flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Placed, ideal clocks
     - +23.3 ps, TNS 0
     - -117.0 ps, TNS -5.63 ns
   * - Clock tree and repair
     - -98.0 ps, TNS -0.53 ns
     - +0.6 ps, TNS 0
   * - Global route
     - -35.0 ps
     - +12.7 ps
   * - Routed, before the last repair
     - -7.1 ps
     - -25.9 ps
   * - Last repair
     - 0.0 ps
     - +5.5 ps

Both runs pass the flow check, with no router violation, and the early sign-off passes on the placed
layout of the second run. Cell area with macros is 133,937 um2 against 133,732 um2.

Open
====

- The margin after the last repair is +5.5 ps, short of the 10 ps aimed at. The last repair aims at
  +5 ps, and the ends that routing takes below that stop there. On the same routed layout, a last
  repair aiming at +12 ps (a trial outside the flow) gave +12.3 ps in func and mbist, the worst end
  ``u_part1/scan_out[5]`` to ``scan_lockup_15_0/D``, with shift at +259.4 ps, hold at +10.1 ps and no
  violation in the router's check. The flow's last repair must aim at 10 ps or more to hold that.
- The placed WNS was -117.0 ps with the new views, against the plan's 45 ps. The worst placed path ran
  from tag macro ``g_pipe[1].u_tag_pipe.g_way[0].u_tag.u_macro`` through a full adder of 140 ps
  (``_059779_``) into ``u_valid_bits.held1_valid``. The same placement came from the views alone, so it
  does not come from the latch limit. The clock tree's repair closes it. The top built from f569666,
  against the partition with the clock tree fix of part-cts-skew, reads -12.4 ps at placement (TNS
  -12.4 ps, one end, ``u_regs.u_core.command_address[5]`` to ``response_data[0]``), and +12.4 ps setup and
  +9.6 ps hold after the last repair. We did not trace why the tag path no longer leads. The placement
  changed as a whole with the new views.
- A first build of commit 2bae72b, before the current power grid, gave +8.9 ps on the flops and the
  same 0.0 ps on the latches. The grid change moved the flops' figures by several picoseconds.
- No whole sign-off was run on the new layout, and the exception proofs were not run again on it.
