===============================================
kill-queue-rule: a bench case for survivor 99
===============================================

Survivor 99 of the top's control draw (release 1.1) keeps the kill queue's blocked flag at 0:

.. code-block:: text

   survivor 99 (control): rtl/l1d_kill.v:160: u_fill.hold_ports stuck at 0 in 'if (!rst_n) begin', in the logic of u_kill.blocked

No run caught it, because the interface document did not fix the ready timing around the kill queue's
backpressure, so no case could check it. The RTL is frozen, so we worked the timing out from the RTL,
wrote it into the interface document's Kill queue section and wrote the bench case from that section.

Cause and fix
=============

A cycle holds requests back when the requests made before it and still waiting, the lookups that
compare in it and a victim chosen in it number ten or more. For a run of such cycles from ``P`` to
``Q`` the RTL holds both load ports, ``fill_ready`` and ``inv_ready`` low from ``P`` + 1 to ``Q`` + 1 and
keeps invalidates out of the tag slots there. An invalidate that waits in ``Q`` + 1 takes port 1's slot
in ``Q`` + 2, with both load ports still low. Under the mutant it takes a slot in ``P`` + 1 instead,
beside a load carried from ``P``, so its notice comes before the carried load's and both load ports are
ready in ``Q`` + 2. The old list for ``ldN_req_ready`` gave ``ld0`` high in ``Q`` + 2 even without the
mutant.

The new run ``kill_queue`` fills ten lines into two ways each, so that a load of one kills both ways,
and loads them on both ports from cycle 0 of a burst. The model of the queue in the bench puts ``P`` at
cycle 9, where the two ports meet on one sub-bank at different sets and ``ld1``'s load is carried. An
invalidate accepted in cycle 8 waits through the run. The case checks the five ready outputs in every
cycle of a 48-cycle window, the first ``ld0`` load after the run and every kill notice, by set, way and
cycle, against the model. A second case adds a fill whose tag write takes ``Q`` + 2, so the invalidate
takes ``Q`` + 3.

Working out that second case showed a break of an older promise. With ``ld1_req_ready`` low in ``Q`` + 3
and ``ld0_req_ready`` high, a load of the invalidated line accepted on ``ld0`` in ``Q`` + 3 compares in the
same cycle as the invalidate and hits. The document had every load accepted from ``A`` + 6 on miss. An
exploratory run of the second case with that load aimed at the invalidated line gave:

.. code-block:: text

   BENCH ERROR cycle 1065 (959625): ld0 addr 1412e85ad418 accepted 1059: hit in way 0, 7 cycles after an invalidate of the line was accepted

The document now states this exception, and design review row B4 keeps it open. The committed case
loads another line in that cycle.

The same work recounted the specification's bound on the queue. At most nine requests wait after ``P``,
and at most seven more can follow (the compares of ``P`` and ``P`` + 1, the slot of ``P`` with a load
carried from it, and one victim), which is sixteen. The specification had ten and six. Under the mutant
the invalidate can add an eighth.

Results
=======

At 5dec400, on Verilator builds made with the sign-off's options. The mutated build takes the sign-off's
mutated sources of release 1.1 unchanged, with this bench and RTL, and the unmutated draw is
``+signoff_mutant=150``:

.. code-block:: text

   +signoff_mutant=99
   BENCH ERROR cycle 689 (620325): kill queue: cycle 634 (held 627 to 632, invalidate slot 634): ready st,inv,fill,ld1,ld0 10000, expected 10100
   BENCH ERROR cycle 689 (620325): kill queue: cycle 635 (held 627 to 632, invalidate slot 634): ready st,inv,fill,ld1,ld0 10000, expected 11111
   BENCH ERROR cycle 689 (620325): kill queue: first ld0 load after the backpressure accepted 636 hit 0, expected 635 and a miss
   BENCH ERROR cycle 689 (620325): kill queue: notice 36 is (44,0) in 666, expected (41,0) in 666
   ...
   BENCH ERROR cycle 1113 (1001925): kill queue with a tag write: cycle 1059 (held 1053 to 1056, invalidate slot 1059): ready st,inv,fill,ld1,ld0 10000, expected 10001
   BENCH FAIL 11 errors

   +signoff_mutant=150
   BENCH cycle 689: kill queue: burst from 618, requests held back 627 to 632, invalidate slot 634
   BENCH cycle 1113: kill queue with a tag write: burst from 1044, requests held back 1053 to 1056, invalidate slot 1059
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (release 1.1)
     - After
   * - ``kill_queue`` under mutant 99
     - no such run
     - BENCH FAIL, 11 errors
   * - ``kill_queue`` on the unmutated draw and on the RTL
     - no such run
     - BENCH PASS, 1113 cycles, 0.1 s
   * - Other eleven runs on the RTL
     - pass
     - pass, cycles unchanged
   * - Sign-off bench (``--only bench``, four jobs)
     - 11 of 11 runs
     - 12 of 12 runs, 17 of 17 items, 91 s
   * - ``l1d_top`` mutants, all modules
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - ``l1d_top`` mutants, control
     - 19 of 20 (95%), survivor 99
     - 20 of 20 (100%), 99 caught by ``test=kill_queue``
   * - ``l1d_top`` branch coverage
     - 431 of 447 (96.42%)
     - 432 of 447 (96.64%)

The last three rows come from the sign-off's own checks run as ``make bench-top`` runs them
(``--only lock,design,bench,coverage,mutants``), with four jobs instead of eight. The draw is the same,
and its mutant check took 644 s. The partition's checks, which run the same bench, pass as before: 11
of 11 runs, 30 of 30 and 19 of 20 mutants with survivor 96 (row B2), 287 s for the mutants. The
sign-off's bench check needs no partition views. The ``lock`` check
fails on this branch because the locked limit files have moved on from its copies, which this change
does not touch.
