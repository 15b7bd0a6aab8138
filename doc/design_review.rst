=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, each working concrete cases
through it. Rows R1 to R15 come from that review, rows S1 to S6 from a second review of the plan's port
rules, rows M1 to M5 from the counterexamples and decisions of the protocol models, rows C1 to C11 from
the closure of the layouts, where a finding changed the design, rows B1 to B6 from the mutants that
survived the sign-off's bench, rows F1 to F14 from the review of the way fence plan of release 1.3
(specification at commit a2fd849), and rows D1 to D3 from bugs found in the fenced top of release 1.3.
The last columns name the testbench run (``+test=NAME``) or the script that covers the case. In the ``review`` run each row has its own case, selected with ``+case=``
and the row's ID, or for rows M1 to M5 the case name given in the row. Every finding of the first five
groups is fixed in the specification, and their status is that of the bench at commit f899f8a, where
every run passes, and of the layouts recorded in the runs table.

Rows F1 to F14 are fixed in the specification, except F12, which is accepted. Their cases run in the
bench's ``fence`` run, one case at a time with ``+case=NAME`` (``reset``, ``one_way``, ``seven_ways``,
``all``, ``mid_traffic`` and ``hits``), and at the end of the ``review`` run, which is how the top's
sign-off runs them. The ECO layout plan and Cost sections that some of them name now stand in the run
record eco-fence, since release 1.4 lays the top out from RTL that holds the fence.

Rows D1 to D3 are fixed in the RTL at commit 012c3d0. Each test fails on the RTL before that commit and
passes on it, and runs inside a listed run of the sign-off's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A fill writes way 3's tag macro for set 9 while a load looks up a line valid in way 3 of set 5. The
       macro cannot be read, the load misses, and the refill puts the line into a second way.
     - high
     - Valid bits in flops. Tag macros are written only by a fill's step 3, in a cycle with no lookup,
       and lookups always read every way.
     - review, random
     - passes
   * - R2
     - A store waits for its row read, a younger load hits the same way, and a kill then drops the PSQ
       entry. The load misses its own older store, and a store still in the partition's input register
       escapes the kill and merges into the next line.
     - high
     - A kill marks stores at every stage as never written, and a killed entry still forwards to loads
       accepted before the kill.
     - review
     - passes
   * - R3
     - A load that looked up just before a kill returns a hit after it. The LSU's store from that hit
       arrives after the kill and merges into the new line.
     - high
     - The kill notice goes out at least 8 cycles after the kill, after every earlier lookup has
       responded, and stores to the killed way are dropped up to the notice.
     - review
     - passes
   * - R4
     - The kit's macro models OR each write into the word, so initialization leaves unknowns, stores can
       only set bits and March C- fails on good macros.
     - high
     - Our own model of each macro type, which overwrites, goes unknown after an idle cycle and can stick
       one cell, in every simulation.
     - review, mbist, random
     - passes
   * - R5
     - Two fills to one set without a hit between them both choose the PLRU way. Overlapping, they mix
       two lines in one way, and in sequence they evict each other while other ways are empty.
     - high
     - Victim is the first invalid way, else the PLRU way, never a way being filled, and it becomes most
       recently used when chosen.
     - review
     - passes
   * - R6
     - Both ports load from one sub-bank at different sets two cycles running. With ready left high, a
       load waits twice and answers after 8 cycles.
     - high
     - A port whose load was carried has ready low in the next cycle, and the carried load has first
       priority. Forced slots never take a slot a carried load needs.
     - throughput, review
     - passes
   * - R7
     - Both ports stream loads to one sub-bank, so a store's or fill's RMW never gets a slot, the PSQ
       fills and the misses that wait for the fill livelock.
     - high
     - An RMW operation that has waited 16 counted cycles gets a forced slot, with both load ports'
       ready low. It issues within 16 counted cycles, one more for a carried load and one for each other
       forced operation of its sub-bank (see M4).
     - review
     - passes
   * - R8
     - Two stores to one row close together both read the macro, and the second write loses the first
       store.
     - high
     - A set is held from its RMW read, and a later store or fill to it merges into that write without a
       read.
     - review, random
     - passes
   * - R9
     - An invalidate reads one tag copy, finds a parity error and clears nothing while the other copy
       keeps hitting. An invalidate racing a fill's tag write sees neither. A multi-way hit treated as a
       miss leaves both ways valid.
     - high
     - Lookups and invalidates clear and kill every way in error or matching more than once, and an
       invalidate matches the fill in progress until its tag write.
     - review, tagerr
     - passes
   * - R10
     - ``tap_tdo`` changes on the falling edge of ``tck``. Timed to the rising edge with a 5 ns output
       delay, it has -0.3 ns of slack.
     - high
     - The output delay of ``tap_tdo`` is referenced to the falling edge, as IEEE 1149.1 times it.
     - sign-off timing, mbist
     - passes: the top's sign-off times ``tap_tdo`` against the falling edge in every mode and corner
   * - R11
     - The outline did not add up. Two 270 um partitions with three 10 um gaps need 570 um in a 560 um
       die, and 270 x 135 um is 59% utilized, not 62%.
     - medium
     - Partition 264 x 132 um at 62%, die side 2W + 30 = 558 um, spine 2W + 10 - 2H = 274 um.
     - floorplan check in CI
     - passes at both placed levels
   * - R12
     - Correction, way select and forwarding in one cycle take about 1.07 ns at SS in RVT cells.
     - medium
     - Syndromes are computed in cycle 3 into the row register, and the cycle 4 cone uses LVT or SLVT
       within the 25% cap.
     - sign-off timing, SLVT share script
     - passes: SLVT shares of 0.00% and 14.17% on the routed levels, and setup met at sign-off at
       both levels
   * - R13
     - A fill's victim or an 8-byte store that is found uncorrectable keeps its old bits, and the new
       doubleword is lost for good.
     - medium
     - Only a partly written uncorrectable way keeps its bits. A wholly replaced doubleword is encoded
       afresh.
     - ecc
     - passes
   * - R14
     - A synchronized ``trst_n`` cannot reset the TAP with ``tck`` stopped. A level MBIST start fires
       again after the reset that must follow MBIST.
     - medium
     - ``trst_n`` resets the TAP asynchronously, and the start is a one-shot command.
     - resets, mbist
     - passes
   * - R15
     - The LSU cannot tell when a missed line becomes valid.
     - medium
     - ``fill_done_valid`` pulses once for every fill, in order, from the first cycle in which loads
       to the line hit.
     - review
     - passes
   * - S1
     - A store to a line with a request outstanding goes to L2 after L2 has read the line for the fill.
       The filled line lacks the store, and the next load returns stale data.
     - high
     - The LSU holds such a store until the fill ends and looks the line up again, and a line request
       never passes an older store to that line.
     - review
     - passes
   * - S2
     - L2 presents an invalidate while the line's fill waits for ``fill_ready``. The invalidate finds
       nothing, and the fill then installs a line that L2 has invalidated.
     - high
     - L2 presents an invalidate of a line only after the first beat of any earlier fill of it has been
       accepted, and the fill counts as in progress from then.
     - review
     - passes
   * - S3
     - A tag error kills several ways in one cycle, but only one notice is sent. Stores to the other ways
       are no longer dropped, and a fill can make one of them valid with a stale store still coming.
     - high
     - Notices are queued, one per (set, way). Each way is dropped until its own notice, and no fill
       makes it valid before then.
     - review, tagerr
     - passes
   * - S4
     - A fill cancelled by an invalidate ends without a pulse, and the LSU waits for ever to replay.
     - medium
     - ``fill_done_valid`` pulses for every fill that ends, in order, with ``fill_done_cancelled`` = 1
       for a cancelled one. A replay that misses requests the line again.
     - review
     - passes
   * - S5
     - A start toggle reset by ``trst_n``, or a synchronizer reset by ``rst_n``, looks like a new start
       and runs MBIST over live data, so a fill in progress can then validate a line of zeros.
     - high
     - The start is a one-``tck`` pulse from a flop that resets to 0. The ``clk`` side starts only on its
       rising edge, with synchronizer and previous-value flops that reset to 1.
     - mbist, resets
     - passes
   * - S6
     - Tag macros hold random bits after reset, so every lookup reports parity errors in invalid ways.
       A parity error in one way also turns a good hit in another way into a miss and a refill.
     - medium
     - Parity is checked only in ways whose valid flop is set. With exactly one good match the load hits,
       and the bad-parity ways are cleared and killed.
     - tagerr
     - passes
   * - M1
     - Line A hits way 0 for a store lookup. An invalidate of A clears way 0, and a load of A misses, so
       the LSU asks L2 for A. The store is then accepted in the notice window and dropped, and L2 sends
       the fill before it takes the store from the LSU. The line ends valid without the store.
     - high
     - The LSU sends no request for a line while a store to it is between its lookup and its acceptance
       at ``st_req``.
     - review (``model_store_refill_race``)
     - passes
   * - M2
     - A load of A accepted in ``X`` - 2, while A is being filled, misses and answers in ``X`` + 4, after
       ``fill_done_valid``. The LSU asks for A again, and L2 fills a line that is already valid.
     - high
     - A miss of a load accepted before its line's ``fill_done_valid`` is replayed, not requested again.
       A store whose lookup missed while its line is requested waits for that pulse and is looked up
       again.
     - review (``model_stale_miss``)
     - passes
   * - M3
     - A store to (S, way 1) takes its RMW read, and a fill of (S, way 0) reads S again before the
       store's write. The fill's write puts back the old way 1, and the store is lost.
     - high
     - A sub-bank issues an RMW read only while it holds no row, and a store or fill of the held set
       merges into that row, a store accepted in the read's own cycle included.
     - review (``model_second_read``)
     - passes
   * - M4
     - A read whose wait count ran while another row of its sub-bank was held became forced in a slot
       that the held-row rule forbade it, and the arbiter deadlocked. Two operations of one sub-bank that
       become forced together issue one after the other, and a carried load can take the slot first, so
       the stated bound of one cycle past the count failed.
     - high
     - A read counts only while no row is held in its sub-bank, and a write counts from ``r`` + 3. The
       bound is 16 counted cycles plus one for a carried load and one for each other forced operation of
       the sub-bank.
     - review (``model_forced_slots``)
     - passes
   * - M5
     - A store to (S, v) accepted shortly before a fill's kill of (S, v) in ``K`` is still merged by a
       write whose macro cycle is ``K`` + 1. Read as killed from ``K``, the rules forbid that write, and
       the reason why the store never reaches the new line was not written down.
     - medium
     - A kill keeps its stores out of every write from macro cycle ``K`` + 2 on. A write in ``K`` + 1 can
       carry one into the old row, whose way is invalid and which the fill's own write replaces.
     - review (``model_kill_write``)
     - passes
   * - C1
     - The top's whole sign-off read a static IR drop of 127 mV (18.1%) on VDD and 121 mV on VSS against
       1.6%. Each bump fed one 1.6 um strap of M8 and one of M9 per rail every 50 um, and the 30 mA that a
       bump over a partition carries spread along them at 0.25 ohm per um.
     - high
     - The grid is derived from the current budget (specification, Power and IR drop): M8 and M9 filled
       with 2.0 um straps of both rails every 6 um, M6 over the tag macros, and each bump fed over its
       16 um pad. The third grid puts an M7 pair on each partition's centre line, where the sign-off
       draws the partition's current, denser M7 pairs beside it and V6 and V8 arrays at the densest legal
       cut pitch.
     - sign-off ir and check_ir_share on top-grid and run3-signoff
     - passes in the stand-in on the specification's new power basis: 1.01% on VDD and 1.25% on VSS on
       the third grid (release-1.1, fc02a36); on the first basis the third grid read 1.57% and 1.95%
       (run3-signoff, run4-signoff) and the second 4.53% (f569666)
   * - C2
     - The partition's timing view charged the top for the reset bypass cone, which the partition's
       constraints give a second cycle, as a one-cycle setup of 142 to 198 ps at ``rst_n``, so the core
       reset to the east partitions had 15 ps of slack before the clock tree and -98 ps after it.
     - medium
     - The view takes ``rst_n``'s checks from ``rst_q`` alone, since ``rst_q`` sits 8 um from the pin and the
       bypass is proved inert outside scan. The view script stops at any corner where the bypass ends
       keep less slack than ``rst_q``. A register stage per partition was not needed.
     - prove-reset-bypass; top-setup
     - passes: the top's sign-off of f569666 meets setup at SS (+2.9 ps), and flat timing does once it
       carries the partition's reset exception (+3.6 ps, release-signoff)
   * - C3
     - The top met setup at SS with eight threads (0.0 ps) and missed it with four (-0.0 ps), because the
       placer and the repairs give a different layout for another count, and CI ran four.
     - medium
     - Every layout step of the top runs on eight threads in CI, in make signoff and in the recorded runs,
       and the command line cannot change it. The partition keeps its own pinned counts (four, eight for
       the router).
     - CI (route-top, flow-check-top)
     - passes
   * - C4
     - The partition's ungated registers spread over 36.3 ps at SS and 39.5 ps at FF against 35 ps. The
       step that hangs the SRAM clock pins on the tree put the macros' buffers on the branch nets of the
       register leaves, and one such net went from 5 loads to 14.
     - medium
     - Every clock net that drives both register leaves and macro buffers gets a copy of its driver for the
       macros, so that the leaves keep the loads that the tree builder balanced.
     - clock-tree-part; part-cts-skew
     - passes (14.8 ps at SS, 17.3 ps at FF; partition SIGNOFF PASS at f569666)
   * - C5
     - On the third grid's layout the top's ``clk`` registers spread over 51.9 ps at SS (38.6 ps ungated)
       against 50 and 35 ps, while FF passed. The row clock gates were RVT cells in a tree of SLVT
       buffers, so the gated branches, balanced against the ungated ones, came 8 ps late at SS and 3 ps
       early at FF.
     - medium
     - The top's clock tree script puts each row clock gate on the SLVT gate of the same footprint before
       the tree is built.
     - clock-tree-top; top-clock-skew
     - passes: 33.7 and 28.0 ps at SS, 32.2 and 32.2 ps at FF (top-clock-skew at a198e54, and the whole
       sign-off run4-signoff at f37663f)
   * - B1
     - Mutant 15 of the partition: entry 4's killed flag lasts one cycle. The killed full store then
       rejoins its own held row, and replaces the uncorrectable way it must leave alone, if the write
       reaches the macros in one particular cycle after the kill. Every killed-store case held the write
       off for 12 cycles after the invalidate, which puts it outside that cycle.
     - low
     - The killed-store case of the ECC run holds the write for 10 to 13 cycles after the invalidate,
       varying with the entry, so that each partition writes the row in each of four cycles after the
       kill.
     - ecc +banks=high (mutant-survivors)
     - caught
   * - B2
     - Mutant 96 of the partition: ``ld1_rsp_valid`` stuck at 1. No port of the top shows it, because the
       top takes a partition's response data and flags only with its valid, and a partition that does
       not serve a load drives zeros on all of them. Its array data and flags are gated by its own
       serve, and a forwarded byte needs an eligible entry, which needs the partition's own lookup of
       that load.
     - none
     - None. A test would have to read the partition's own output inside the top.
     - argument (mutant-survivors)
     - survives
   * - B3
     - Mutant 97 of the partition: one check-bit macro writes in every MBIST cycle. The macro model
       reads before it writes, so March C- still passes, but its last element writes ones and leaves
       that macro all ones, against every word zero after MBIST.
     - low
     - The MBIST run fills a line into the empty cache after MBIST. Its row reads cover every sub-bank,
       and ``CE_COUNT``, ``UE_COUNT`` and ``TAG_COUNT`` must stay zero.
     - mbist (mutant-survivors)
     - caught
   * - B4
     - Mutant 99 of the top: the kill queue's blocked flag never rises. The flag is 0 in reset with and
       without the mutant, so the reset tests cannot see it. An invalidate that waits through a run of
       backpressure (``P`` to ``Q``) then takes a tag slot in ``P`` + 1, beside a load carried into that
       cycle, instead of ``Q`` + 2. Both load ports are ready in ``Q`` + 2, the invalidate's notice comes
       before the carried load's, and in the worst case the queue needs seventeen entries against its
       sixteen. The interface document fixed none of these cycles, and its list for ``ldN_req_ready`` had
       ``ld0`` high in ``Q`` + 2, where the RTL holds both ports low. The specification gave the queue as
       twelve entries held at six, where the RTL has 16 held at 10.
     - medium
     - The interface document's Kill queue section now gives the requests, their issue and notice cycles,
       the backpressure count, the ready outputs up to ``Q`` + 2 and the invalidate's slot, as the RTL
       behaves. No kill is lost or sent twice (at most nine requests wait after ``P`` and seven more can
       follow), no invalidate is lost and nothing waits for ever. One promise does not hold: where a
       fill's tag write takes ``Q`` + 2, the invalidate takes ``Q`` + 3 with ``ld0_req_ready`` high, and a
       load of its line accepted on ``ld0`` there still hits, seven cycles after ``A``, where the
       document had every load from ``A`` + 6 on miss. Row D3 closes that case.
     - kill_queue (kill-queue-rule)
     - caught: 11 errors under mutant 99 and none without it, and the sign-off's mutant check catches
       it (5dec400); the load after ``A`` + 6 is fixed by row D3
   * - B5
     - Mutant 104 of the top: partition 2's March engine never enters the read step. Each element only
       writes, nothing is compared, and its macros are left all ones (each doubleword then has syndrome
       FF), against every word zero after MBIST.
     - low
     - The fill after MBIST of row B3 finds partition 2's rows uncorrectable in ``UE_COUNT``.
     - mbist (mutant-survivors)
     - caught
   * - C6
     - The partitions' ``clk`` pins at the top spread over 29.4 ps at SS (2.2 ps before the row gates went
       to SLVT). The tree builder reached each pin as early as its distance from the clock port allowed,
       and the east partitions, whose hit vector has no cycle to spare, were clocked last.
     - medium
     - One balanced branch from the centre of the four pins, built before the tree so that the tree
       builder counts it; every cluster leaf a BUFx12f; a 5 ps bound on the pins in the specification.
     - clock-tree-top, clock-tree-cases; top-partition-clocks, release-1.1
     - passes: pins 0.6 ps apart at SS and 1.0 ps at FF, registers 34.3 and 34.3 ps at SS, 27.1 and
       26.2 ps at FF (release-1.1 at fc02a36)
   * - C7
     - The sign-off's power counted each macro twice: the views' own clock energy (3.18 mW a macro)
       and the specification's 2.5 or 1.5 mW on top, over a whole workload run whose preload and drain
       run far below full load.
     - high
     - The specification's limits count the views' power alone over the full-load window that the
       bench prints; an own check holds every macro at or above the specification's figure.
       signoff 1.6d refuses the limits' macro_mw of 0, so a stand-in run without those lines gives
       power and IR drop.
     - macro-power-part, macro-power-top, macro-power-cases, check-ir-share; power-basis, release-1.1
     - open on the tool: power and IR drop of both levels stop on signoff 1.6d's refusal of
       ``macro_mw`` = 0 (``signoff/pending``); the stand-in passes (partition 0.62%, top 1.25%, together
       1.87%) and every macro counts 3.12 mW or more (release-1.1 at fc02a36)
   * - C8
     - The pin order check compared the routed top with the floorplan script that placed it, so it could
       not catch a wrong order.
     - medium
     - The interface document's West edge order section specifies the LSU's order by bus and bit, and
       the check holds the routed top to it.
     - check-pin-order, pin-order-cases; release-1.1
     - passes (release-1.1 at fc02a36, CI at 19f8291)
   * - C9
     - ``scan_mode`` was freed for the repairs in three layout scripts, and the flow check read
       ``set_case_analysis`` only from the mode's own SDC file, so a constant set in a sourced file hid
       its nets' slew.
     - low
     - The top frees ``scan_mode`` once, where the constraints are read for routing and the last repair;
       the flow check lifts every case analysis that the timer holds; CI runs the view check's cases.
     - flow-check-top, flow-check-sourced-case, view-check-cases; release-1.1
     - passes (release-1.1 at fc02a36, CI at 19f8291)
   * - C10
     - ``make signoff`` took 3 h 40 min here and about six and a half hours on a machine 2.5 times slower,
       past its four-hour time-out: the top's sign-off ran one tool at a time for most of its run.
     - medium
     - Decap-first fill takes the top's database from 3.7 to 0.5 million cells; the partition's sign-off
       runs beside the top's layout and the own checks; the top's gets 12 jobs; tools get twice their
       time-outs.
     - make signoff; release-1.1 (tools/README.rst, Sign-off time)
     - closed here: ``make signoff`` in 124 minutes, the top's sign-off in 51 with 13.6 jobs busy
       (release-1.1 at fc02a36); about five hours expected on a machine 2.5 times slower, which was not
       measured
   * - C11
     - The limits of release 1.1 set ``macro_mw`` to 0 for every macro type, and the sign-off command
       takes that key only above zero, so power and IR drop stopped at both levels and the top's level
       check could not read the partition's run. Release 1.1 could only be judged through stand-in runs
       of its own configurations.
     - high
     - The specification's limits set no ``macro_mw``, so the sign-off adds nothing to a macro's view
       power and counts each partition with its own run, as the specification's Power and IR drop
       section states. The stand-in targets and their pending rows are removed.
     - make signoff; release-1.2
     - closed: SIGNOFF PASS at both levels and their release bars (release-1.2 at cb11312)
   * - B6
     - Mutant 28 of the top's draw on the RTL of row D1 holds at 0 the ``closed`` value that the register
       crossing keeps where none of its branches up to ``else if (reset_seen)`` applies. ``closed`` then
       falls once the ``clk`` side sees ``hresetn`` high (``hresetn_core``) while ``live_core`` is still
       high, without waiting to see the AHB side's own reset begin and end. A request that the AHB side
       holds from power-up can be taken from the fourth ``clk`` edge after ``hresetn`` rises, at the
       earliest 7.7 ns after the fall with ``hresetn`` at its minimum of 5.0 ns. The AHB side's reset
       clears ``request`` and ``request_write`` at the third ``hclk`` edge after the fall, by 7.5 ns, so
       the take is a read, which changes no register, and its acknowledge has fallen again before the
       AHB side's first ``hclk`` edge out of reset. No port shows it at the rated clock periods.
       Holding ``closed`` at 0 throughout is a different fault, which opens the crossing at the third
       ``clk`` edge after the rise (from 6.8 ns) and lets a power-up write land.
     - none
     - None. The flop is kept: it keeps the crossing shut until the AHB side's reset has cleared the
       request, whatever the clocks' phases and ratio, where the mutant rests on the 0.2 ns margin above.
     - argument and one-off runs (mutant-survivors); ``power_up`` catches ``closed`` held at 0 throughout
     - survives
   * - F1
     - Way 3 is fenced and set S is full. A fill into way 0 leaves the row at 0x89 (ways 0, 3 and 7).
       Hits on ways 1, 2, 4, 5 and 6 set every bit, so the hit on way 6 resets the row to way 6 alone
       and way 3's bit is clear again. Hits on ways 7, 5, 4, 2, 1 and 0 follow in that order and leave
       0xF7. The next fill finds every open bit set and takes way 0 by case 3, the line used last,
       while way 6 has gone longest without a use. The Way fence section says that every set that has
       had a fill since the fence keeps the fenced bits set, and that the open ways age among themselves
       as all ways did before. Neither holds once a hit has reset the row.
     - medium
     - Load hits keep their update, which lies on the top's worst path. The Way fence section now says
       that a hit which sets a row's last clear bit resets the row to that way and clears the fenced ways'
       bits, that once every open way's bit is set again the next fill takes the lowest-numbered open
       way by case 3, and that this victim's update sets the fenced bits again. Both claims are gone.
     - ``fence`` ``one_way`` with every victim predicted by the bench's PLRU reference, and the sequence
       above as a directed case (the fill takes way 0, and the row then reads 0x09)
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F2
     - Ways 0 to 6 are fenced. Every fill of a full set takes way 7, and its update counts the victim and
       all of ``F`` as used, so the row reads 0xFF. ``WAY_FENCE`` is then written to 0. The Way fence
       section says that revision 1 with ``WAY_FENCE`` at 0 chooses exactly the victims of revision 0
       and keeps the same PLRU state, and the Fills section repeats it, but the revision 0 rule has no
       PLRU way in a row of 0xFF. Only case 3 gives a victim (way 0), so case 3 is reachable with ``F``
       empty, although the section says it cannot arise in revision 0. A victim choice that used the
       revision 0 rule whenever ``F`` is empty would choose no way, queue no kill and fill the way of
       the previous fill.
     - medium
     - The equivalence with revision 0 is claimed only while ``WAY_FENCE`` has stayed 0 since
       ``rst_n``, and the Fills section no longer repeats it. Cases 1 to 3 apply for every ``F``, the
       empty set included, so a row of all ones after a fence is cleared gives way 0 with its kill, and
       the update resets the row to way 0. The patched RTL already does this: with no open way's valid
       or PLRU bit clear it takes the lowest open way, and every way is open when ``F`` is empty.
     - ``fence`` ``seven_ways``, then ``WAY_FENCE`` = 0 and a fill into a full set whose row reads 0xFF,
       which must take way 0 with its kill and notice
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F3
     - The Fills section makes the victim a use of cycle ``D``, applied after the hits of the hit
       register in ``D`` (order ``ld0``, ``ld1``, victim). The Way fence section says that the victim's
       update is "applied in ``D`` + 1 as before", which no earlier text said, and read with the order
       rule this puts the victim after the hits of ``D`` + 1. With the row at 0x7F the victim of ``D``
       is way 7, and ``ld0`` hits way 0 from the hit register in ``D`` + 1. Victim first gives 0x81 and
       the set's next fill takes way 1, hit first gives 0x80 and way 0. The RTL gives 0x81.
     - medium
     - The Fills section states the update once. A victim is a use of its cycle ``D``, and the uses of
       one cycle apply in the order ``ld0``, ``ld1``, victim, before any use of the next cycle, which the
       RTL gives by computing the victim's update in ``D`` + 1 ahead of that cycle's hits. The Way fence
       section adds only that the update counts ``F`` in ``D``.
     - ``review``, a new case: row 0x7F, victim way 7 in ``D`` and a hit on way 0 in ``D`` + 1, after
       which the next fill of the set takes way 1
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F4
     - Every timing rule of the write counts from "the end of its ``clk``-side access cycle", like the
       injection registers, but neither document defines that cycle or bounds it against the AHB
       transfer. The bench cannot put a write into the victim's cycle ``D``, ``D`` - 1 or ``D`` + 1, as
       the mid-traffic case needs. At the ports the interface covers only fills whose beat 0 comes after
       the write's data phase. It does not say that a fill whose beat 0 was accepted before the write's
       address phase follows the old value, that one victim choice and its PLRU update use the same
       value, or that a read after the write returns the new value.
     - medium
     - The specification's ECC counters and error log section defines the access cycle as the cycle
       after the one in which the synchronized request is first seen high. It starts at the third or
       fourth ``clk`` edge after the request rises, which is at the first ``hclk`` edge after the
       address phase or later, and the data phase ends at least three ``hclk`` periods after it. The
       interface's row gives the outcome by beat 0 against the write's address and data phases, with
       one value for a victim and its PLRU update, and the AHB-Lite registers section says that a read
       after a write's data phase sees the write.
     - ``fence`` ``mid_traffic`` with the access cycle at ``D`` - 1, ``D`` and ``D`` + 1 of one fill, and
       ``fence`` ``reset`` for the read-back
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F5
     - The list of registers whose fan-in changes leaves out the fill's bit of ``u_kill.staged_valid``,
       which takes the victim valid ANDed with the OR of the victim's ways. In revision 0 that OR is 0
       when the set's valid and PLRU rows are all set, and with case 3 it is always 1. An ECO that brings
       in only the listed cones keeps the old cone there, and the equivalence check against the patched
       RTL fails on it. Were it kept, a fill into a row of 0xFF after a fence is cleared (row F2) would
       evict a line with no kill and no notice.
     - medium
     - ``u_kill.staged_valid`` [2] joins the changed registers, now 37 besides the 8 new ones, exactly
       those that an equivalence check of the patched RTL against the frozen RTL flags register by
       register. The patched synthesis reduces this bit to the fill's valid, so no new flop feeds it and
       random signatures do not show the change. The ECO therefore takes its list from the
       specification's table.
     - equivalence of the ECO's netlist with the patched RTL, and ``fence`` ``seven_ways`` as in row F2 on
       the ECO's routed netlist
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F6
     - The replaced cones are cut "at the nets that keep their function", the valid and PLRU rows of the
       chosen set. The top is synthesized flat and only its registers keep their names, so these rows
       exist in the routed netlist as unnamed nets, if at all, because synthesis may have merged the
       inversions and the priority logic into the 256-to-1 multiplexers and the PLRU bypass. Without a
       cut there, the victim cone reaches back to the 4,096 valid and PLRU flops, thousands of cells
       against the goal of 400 added cells, whose derivation rests on the cut.
     - medium
     - The ECO layout plan gives the method. Each new cone is cut at nets of the routed database that
       compute the same function as one of its nets, found by simulating both netlists from the same
       random values on the boundary points (register outputs, ports, macro and partition pins) and
       matching signatures, and the final equivalence proof guards every match. On the synthesized
       netlists this cut leaves 253 gates and 7 inverters besides the 8 flops, and the goals rest on
       it (row F10).
     - the ECO's run record, cells added against the goal
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F7
     - The start is "release 1.2's routed top". The top's stage that writes the signed-off layout
       (``final.def``) runs the last repair and then fills every free site with decap and filler cells
       (0.5 million cells in release 1.1), and the routed database before it has neither. From the
       signed-off layout no free site is left beside the victim registers, and taking fill cells out
       there breaks "the placement of every cell of the start database" and "cells moved 0". The swept
       cells break it as well, and the power grid and the wires of the nets that the change does not
       touch are not frozen at all.
     - medium
     - The start is release 1.2's final database after fill. The frozen list adds the power grid and the
       wires of every net that the change does not touch. The swept cells and the decap and filler cells
       where new cells go are the only start cells removed, none is moved, and the ECO's sign-off
       configuration lists each exception with its reason. Free sites are filled again after routing.
     - the ECO's sign-off configuration (frozen table), placement check after the new fill
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F8
     - The plan gives no timing budget for the cones that it changes. The victim choice gains the masks,
       the third case and its select, two or three levels, on a path that already runs from the fill's
       port register through the 256-to-1 multiplexers of the valid and PLRU rows. The read multiplexer
       of ``response_data`` [8:0] gains a case, and ``command_address[5]`` to ``response_data[0]`` was
       the top's worst placed path (-12.4 ps) in the build of f569666 (run record top-setup). With the
       response registers in the strip south of ``u_part1``, where the plan puts them, the fence bits
       from the victim registers (y about 225 to 251 um) cross ``u_part1`` itself, about 120 um where
       no buffer can go, and not only the spine. Release 1.1's top met setup at SS with +7.5 ps and
       flat timing with +3.4 ps, and with every start cell locked the repair can only add cells.
     - medium
     - The plan gives the budget as what must hold: the top's sign-off slack is not negative in any
       mode at SS or FF, and neither is flat timing across the hierarchy. The ECO's run record gives the
       slack of the changed ends before and after.
     - the ECO's sign-off timing in every mode at SS and FF, and flat timing
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F9
     - The top's ungated ``clk`` registers spread over 34.3 ps at SS against the 35 ps bound in release
       1.1, 0.7 ps to spare, with the error log's short leaves the earliest. Each new flop joins the
       nearest leaf that drives ungated flops, with no check of its arrival. A flop further from the leaf
       than the leaf's own cluster, or the extra load on the leaf, can take the spread past the bound,
       and the rest of the tree is frozen.
     - medium
     - Each new flop joins the nearest leaf buffer of the ungated core-clock tree at which the arrival
       at every sink, the new flop's included, stays inside the present ungated spread, so the 35 ps
       bound still holds.
     - ``clock-tree-top`` on the ECO's layout
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F10
     - The goal for nets rerouted is 400, from one net for each added cell and about 60 start nets,
       while the goal for cells added is also 400. An ECO that adds 350 cells meets its cells goal and
       has about 410 nets. The basis counts new nets as rerouted, and the goals do not say whether a new
       net, a net removed with a swept cell, or a start net whose wires change counts.
     - low
     - Nets rerouted is the sign-off's frozen figure: nets whose wires differ between the start and
       the final layout on any layer, new and removed nets included. Both goals allow half again over
       the expected count, about 300 cells added (goal 450) and about 800 nets rerouted (goal 1,200).
     - the ECO's sign-off, goals
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F11
     - The plan says that a lockup latch would be needed where a new flop ends a run that an ``hclk`` or
       ``tck`` run follows. In chain 0 such a ``clk`` run already ends in a latch clocked by ``clk``, so
       a new flop put behind the run's last ``clk`` flop still has that latch behind it and needs none. A
       latch is needed for a new flop put after that latch, at the head of an ``hclk`` or ``tck`` run,
       which the rule does not exclude. The integration notes' chain table (783 to 785 flops, 785 shift
       clocks, which chains invert) also changes in revision 1, and the plan does not say so.
     - low
     - Each new flop is stitched between a ``clk`` scan flop and its successor, ahead of any lockup
       latch that follows that flop, so it needs no latch. The plan says that the integration notes'
       chain table changes in revision 1 and that the ECO's run record gives the new lengths.
     - ``check-chains-top`` and ``scan-shift-top`` on the ECO's layout
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F12
     - Software that fences each way whose corrected errors keep coming in ``LOG_WHERE`` fences ways 0
       to 6 and later way 7. The register then acts as no fence, the seven weak ways take fills again,
       and every full set whose row reads 0xFF (row F2) sends its next fill into way 0, one of them.
       The outcome is defined, as it must be, but it undoes the fence where it matters most, and
       software is not told.
     - low
     - None. A fill must always find a way, and the register holds and reads back what is written.
       The interface's row now states the consequence (the fenced ways take fills again, and a full set
       whose row the fence left at all ones fills way 0) and that software must never fence every way.
     - ``fence`` ``all`` after ``fence`` ``seven_ways``
     - accepted
   * - F13
     - The Resets section's table lists what ``rst_n`` clears, and Post-reset initialization lists the
       state that is clear after it, and neither names ``WAY_FENCE``. Every ``rst_n``, including the one
       that must follow MBIST, clears the fence, so a way that MBIST found marginal can only be fenced
       after that reset. Neither document says when the write must come to keep every fill out of it.
     - low
     - ``WAY_FENCE`` is named in the ``rst_n`` row of the Resets section and in Post-reset
       initialization. The Way fence section says that the fence is lost at every ``rst_n``, the one
       after MBIST included, that software writes it again, and that a write waiting through ``rst_n``
       is carried out before the first fill can be accepted.
     - ``fence`` ``reset``, and ``resets`` with a fence set before ``rst_n`` and a fence written during it
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - F14
     - Several fence rules stand in two or three places, and the copies differ. The write's timing is in
       the Register and Victim choice sections and in the interface's table, and the all-fenced outcome
       in the specification and twice in the interface. The table row says that the register "reads
       back the value written", which a write of 0xFFFF_FFFF does not (it reads 0xFF), and promises a
       way "that the new value leaves open", which an all-fenced value does not. That loads, stores and
       invalidates are unchanged is said three times.
     - low
     - Fields, access and reset stand once in the register map, the outcomes at the ports once in the
       interface's table, and ``F``, the three cases, the PLRU update and the write's effect once in the
       Way fence section, with the access cycle in ECC counters and error log. The register map says
       that bits above ``WAYS`` - 1 read 0, so 0xFFFF_FFFF reads back 0xFF.
     - ``fence`` ``all``, writing 0xFFFF_FFFF and reading back 0xFF
     - fixed in the specification; passes in eco-fence (commit 04b4c4d)
   * - D1
     - Power-up with every reset at its minimum length (``rst_n`` 1.8 ns, ``hresetn`` 5.0 ns) and the
       AHB side's request flops at power-up values of a write to ``INJ_CTRL``. The ``clk`` side leaves
       reset about 4 ns after power-up and carries out the write, while the AHB side clears its request
       only at the third ``hclk`` edge after ``hresetn`` falls. ``INJ_CTRL`` then reads 0x0003_0001, and
       the first fill takes an uncorrectable error into check bits 0 and 1. Other power-up values
       fenced ways or wrote the injection masks.
     - high
     - ``hresetn`` also passes a ``clk`` synchronizer, and the core takes no request from the time it
       sees ``hresetn`` low until it has seen the AHB side's own reset begin and end (the ``live`` flop
       through its synchronizer). ``rst_n`` leaves that state alone, so an access that waits through
       ``rst_n`` alone is still served after it.
     - ``resets`` (``power_up``): both orders of release at the minimum lengths, a late ``hclk``
       phase, and eight random power-ups, each followed by every register read back and a clean fill
       and load
     - fixed in the RTL; 8 errors before, none after
   * - D2
     - An invalidate's tag error found in pipe 1 while pipe 0 is idle is logged with bits [13:6] of
       whatever ``ld0_req_addr`` holds as its set and no ways (``LOG_WHERE`` 0x0000_00D9 for set 0x6B),
       because the log takes pipe 0's set and ways whenever pipe 0 holds no load, idle or not.
     - medium
     - The log takes pipe 0's set and ways for an invalidate's error only where pipe 0 found the error.
     - ``tagerr`` (``inval_log``): a multi-way hit and a parity error, each through pipe 1 with pipe 0
       idle, read back as 0x0300_006B and 0x0100_001D
     - fixed in the RTL; 2 errors before, none after
   * - D3
     - An invalidate that waits through kill queue backpressure and then behind a fill's tag write in
       ``Q`` + 2 takes port 1's slot in ``Q`` + 3 with ``ld0_req_ready`` high, so a load of its line
       accepted on ``ld0`` there, ``A`` + 7 in the worst case, compares with it and hits.
     - medium
     - The invalidate counts the cycles that it waits. From ``A`` + 5 on, a cycle in which it finds no
       slot holds both load ports' ready low in the next, so no load is accepted in its slot from ``A``
       + 6 on, whatever delayed it. The interface document's exception is gone.
     - ``kill_queue`` (``inval_bound``): 36 cases with six lengths of backpressure, slots from ``A`` + 1
       to ``A`` + 15, loads of the line on ``ld0``, ``ld1`` or both in every cycle from ``A`` on, with
       and without a fill's tag write in ``Q`` + 2
     - fixed in the RTL; 11 errors before, none after
