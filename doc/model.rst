Protocol models
===============

The ordering rules of the cache were checked in two small Murphi models
before the RTL was written. ``model/l1d_messages.m`` holds the messages
between the load-store unit (LSU), the cache and L2. ``model/l1d_subbank.m``
holds one sub-bank cycle by cycle, with its pending-store queue (PSQ),
write-hold, forwarding windows, kill flags, tag write slot and forced slots.
Both are checked with Rumur v2025.02.02 (Debian package ``rumur``), whose C
output is compiled with ``-O2 -mcx16`` and run with four threads.
``make model`` runs ``model/run.sh``, which builds both verifiers under
``build/model/`` and fails if either reports an error or does not finish in
five minutes. It is not part of CI.

Results
-------

============================  ==========  ===========  ========  ===========
model                         states      rules fired  run time  result
============================  ==========  ===========  ========  ===========
``l1d_messages``              15,807,149  77,754,802   210 s     no error
``l1d_subbank``               1,676,316   2,615,270    51 s      no error
============================  ==========  ===========  ========  ===========

The run times were measured by ``make model`` on the project machine with
four verifier threads, 4 minutes 28 seconds for both. About two thirds of
each model's time goes to the liveness pass. The message model takes any
way of the set as a fill's victim since release 1.3 (see Message model).
Its earlier version, which chose the victim by the rule of revision 0, had
14,854,551 states and took 216 s.

Message model
-------------

The model has two sets of two ways, three lines that map to set 0 and one
that maps to set 1, so that fills in set 0 must evict. Data is kept as
freshness: every copy of a line (a way's row, a fill in the channel or in
progress) is marked stale when L2's copy changes without it. L2 changes a
line when it takes a store from the LSU and when another core writes it,
which also sends a cross-invalidate.

It holds:

- LSU loads on two ports, one lookup in flight per port, answered by a hit
  with its way or a miss. A miss asks L2 for the line when no request is
  outstanding.
- One LSU store at a time. It is looked up on a port, presented with the hit
  way, and taken by L2 when the cache accepts it. A store whose lookup missed
  goes to L2 only.
- Kill notices in a queue of two. A notice waits until every lookup that was
  in flight at its kill has answered. A store to a queued (set, way) is
  accepted and dropped. A notice withdraws a presented store to its
  (set, way), which the LSU then looks up again.
- Fills with the three steps: victim choice, clear and kill; the row write;
  and the tag write once the victim's notices are out. ``fill_done_valid``
  ends every fill, cancelled ones too.
- Cross-invalidates that clear and kill every matching way and cancel a
  matching fill from its beat-0 acceptance until its step 3.
- L2 sends the invalidate of a line only after a fill of that line that it
  sent earlier was accepted.

A fill of a line that is already valid, a store written into a way that does
not hold its line, a lookup response without its store, and a
``fill_done_valid`` without a request are errors. The checks are:

============================  ===============================================
property                      check
============================  ===============================================
ownership                     a line is valid in at most one way; a valid
                              way's row holds the line its tag names
data                          a hit returns fresh data; every valid way is
                              fresh unless an invalidate of its line is
                              waiting
order                         a way stays invalid while one of its notices is
                              queued
deadlock                      no state without a move (stuttering check)
progress                      from every state, every lookup can answer,
                              every fill can end and every store can finish
============================  ===============================================

It leaves out tag parity errors and multi-way hits, the second beat (both
beats are one message), more than one lookup per port, more than one store,
and all cycle timing, which the sub-bank model covers. Lines in set 1 never
collide.

The victim of a fill is any way of its set, chosen freely, and the model
keeps no PLRU state. None of the checks depends on which way is taken, so
the model covers the victim rules of both revisions of the top, with every
value of ``WAY_FENCE`` (see the specification's Way fence section). It
covers more than the rules do, for example a fill that evicts a valid way
while another way of the set is invalid.

Sub-bank model
--------------

One sub-bank is modelled from the top's arbitration in slot ``c`` to the
partition's P4 stage, with the cycle numbers of the specification: the macro is
read or written in ``c+2``, the hold base is loaded at the end of ``r+4``,
a PSQ entry is written at the end of ``s+2``, and a kill decided in ``K``
reaches the partition's input register in ``K+2`` and sets the flags at the
end of that cycle. Each cycle chooses the tag write slot, the load port, the
arbiter's use of the slot, the store port and the kill port. The arbiter may
leave a free slot idle unless an operation is forced, so every schedule that
the specification allows is explored. The LSU presents a store only for a
(set, way) that one of its loads hit, and it forgets that hit when the
(set, way)'s notice goes out.

The reference holds, per (set, way), the value that a load accepted now must
return: it takes every accepted store at the end of its cycle, dies at a
kill, and takes the fill data at the start of the tag write cycle. The
checks are:

- a load that hits returns the reference taken in its acceptance cycle, so
  every store accepted before it and none accepted in its own cycle or later
- no store is written by a write from ``K+2`` on once a kill of its
  (set, way) has been decided in ``K``, and no store reaches a way after that
  way's notice has gone out
- once no store and no RMW is outstanding, every valid way equals the
  reference, so no read-modify-write lost a store
- every waiting RMW read or write is issued within ``FORCE + 2`` cycles, and
  from every state all stores can be written
- no lookup reads the tag macros in the cycle of a tag write, and no load
  shares its slot with an RMW

To finish in five minutes the model was cut down to one set of two ways,
with one byte per doubleword, one load in flight, two PSQ entries, two RMW
operations (a store's and a fill's), a forced-slot threshold ``FORCE`` of 2
cycles instead of 16, kills from fills only, and stores that always write
ones over rows that are reset and filled with zeros. At two sets, two bytes
and two loads in flight it ran past five minutes. The cut leaves out byte
merging within a doubleword, loads of two ports in flight together (the
other port appears only as a carried load), invalidates, the second set,
ECC errors and initialization.

What the models found
---------------------

Each finding below is a counterexample from a first version of a model,
and it was settled by a rule that the committed models now hold.

1. **A store from an older hit races a refill of its line.** Line A is
   valid in way 0 of set S. A store to A hits way 0. ``inv_valid`` for A
   clears way 0, and the store is then accepted inside the notice window, so
   it is dropped. Meanwhile a load to A missed and the LSU asked L2 for A,
   and L2 sent the fill before it took the store. The fill ends valid with
   data that lacks the store.
2. **A stale miss asks for a duplicate fill.** A load to A is accepted in
   ``X-2`` while A is being filled and misses. Step 3 of the fill lands in
   ``X`` with ``fill_done_valid``. The load's miss answers in ``X+4``, the
   LSU asks for A again, and the cache receives a fill of a valid line.
3. **A second RMW read while a row is held loses a store.** A store to
   (S, way 1) takes its RMW read. A fill of (S, way 0) takes its own read
   of S before the store's write has landed. The fill's write then puts back
   the old way 1, and the store is gone. This was found at two sets, two
   bytes and two loads in flight, before the cut.
4. **A forced read that cannot issue deadlocks the arbiter.** When the
   waiting count of a read ran while another row was held, the read became
   forced, the arbiter had to give it the slot, and the held-row rule
   forbade it.
5. **Forced slots do not bound the wait at the threshold.** Two RMW
   operations that reach the threshold together are issued one after the
   other, and a carried load can take the slot first, so an operation can
   wait two cycles past the threshold. A bound of one cycle past it fails.

The first version of the sub-bank model counted a kill as sitting in the
partition's input register in ``K+1`` and failed with a killed store
written in ``K+2``. The specification's wording was reread and the model fixed.
This found no fault in the specification's timing, but it shows that the rule
needs the explicit cycle numbers below.

Decisions for the specification
-------------------------------

The following rules were decided while writing the models. They belong in
the specification and in the testbench's LSU and L2 models.

- The LSU sends no miss request for a line while a store to that line is
  between its lookup and its acceptance at ``st_req``. L2 takes a store when
  the cache accepts it, so such a fill would miss the store (finding 1).
- A miss response of a load accepted before the ``fill_done_valid`` of its
  line is replayed, not refilled (finding 2).
- A store whose lookup missed while a request for its line is outstanding
  waits for that line's ``fill_done_valid`` and is looked up again.
- A presented store to a (set, way) whose kill notice is in the current
  cycle is withdrawn by the LSU in the next cycle if it was not accepted,
  and looked up again. ``st_req_valid`` may therefore fall without a
  transfer after a notice.
- L2 sends the cross-invalidate of a line only after it has seen beat 0 of
  any fill of that line that it sent earlier accepted.
- The kill notice queue holds back ``fill_ready`` and ``inv_ready`` while it
  lacks room for the kills that the request can make (one for a fill, one per
  way for an invalidate).
- A sub-bank issues an RMW read only when no row is held in it, that is,
  from a read in slot ``r`` until the write of that row has been issued. A
  store to the held set merges. So one sub-bank completes at most one RMW per
  four slots when consecutive stores go to different sets (finding 3).
- A store accepted in the cycle in which its set's RMW read is issued counts
  as held and merges. The model never issues a store's read in the store's
  own acceptance cycle.
- The 16-cycle count of an RMW read runs only while no row is held in its
  sub-bank, and that of a write from ``r+3`` (finding 4). An operation
  waits at most 16 cycles plus one for a carried load and one for each other
  forced operation of the sub-bank (finding 5).
- A kill decided in cycle ``K`` keeps every store to its (set, way) out of
  every write whose macro cycle is ``K+2`` or later. A write whose macro
  cycle is ``K+1`` can still carry such a store into the old line's row. This
  is harmless because the way's flop valid is clear from ``K+1`` and the
  fill's own write of that row comes later and replaces the doubleword.
- The tag write of step 3 takes cycle ``X`` with ready low on both load
  ports in ``X-1`` and no load carried into ``X-1``. The model issues it only
  after the fill's row write has landed and the victim's notice has gone
  out.

Testbench cases
---------------

Each case is written at the top's ports. Cycle 0 is the first cycle of the
sequence. The cases for findings 1 and 2 check the LSU and L2 rules above,
so the bench's LSU and L2 models carry a switch that breaks each rule and a
check that the break is then seen.

``model_store_refill_race``
  0: line A (set S) is filled and ends valid in way 0.
  1: store lookup ``ld0`` of A, hit way 0 in its response.
  2: ``inv_valid`` A.
  3: load ``ld1`` of A, miss; the bench LSU asks L2 for A.
  Then: with the rule, the request waits until ``st_req`` of A with way 0 is
  accepted (and dropped in the notice window), and a later load of A after
  ``fill_done_valid`` returns L2's data with the store. With the rule
  broken, the same load returns data without the store.

``model_stale_miss``
  A fill of A has its tag write in cycle ``X``. ``ld0`` presents a load of A
  in ``X-2`` (miss, response in ``X+4``) and again in ``X`` (hit). The bench
  LSU must replay the first miss instead of asking for A again. No second
  fill of A may arrive at ``fill_*``.

``model_second_read``
  0: ``st_req`` to (S, way 1) in sub-bank 0, bytes 0 to 7.
  1: ``fill_valid`` beat 0 of a line of set S whose victim is way 0, then
  beat 1.
  After ``fill_done_valid``: a load of the store's address returns the
  stored bytes, and a load of the filled line returns the fill data.
  Repeat with the fill at each offset from 0 to 8 cycles after the store.

``model_forced_slots``
  Both load ports load sub-bank 0 at different sets in every cycle, and one
  store to sub-bank 0 and one fill are pending. Every store and the fill
  complete, and each of their RMW operations issues within 18 cycles in
  which it could issue (a read counts only cycles in which no other row of
  the sub-bank is held).

``model_kill_write``
  A store to (S, v) is accepted in cycle ``s``, and a fill of set S whose
  victim is way v is accepted in ``K``, with ``K - s`` from 0 to 6. After
  ``fill_done_valid``, a load of the new line in (S, v) returns the fill data
  and none of the store's bytes.

Faults planted to see the checks fail
-------------------------------------

Each model's checks were seen to fail on a scratch copy with one rule
broken. The copies were not kept.

- In the message model the notice was allowed to leave without waiting for
  the lookups in flight at its kill. The checker reported "store written into
  a way that does not hold its line" after 30,044 states: a store lookup of
  A hits way 0, ``inv_valid`` A clears way 0, the notice goes out, the
  lookup's hit response then reaches the LSU, and its store is written into
  the invalid way.
- In the message model the LSU rule that a store waits for an outstanding
  fill of its line was removed. The data invariant failed after 42,327
  states: the store's lookup misses while A is being filled, the store goes
  to L2 only, and the fill installs A without it.
- In the message model the replay of stale misses was removed. The checker
  reported "fill of a line that is valid" after 19,345 states, which is
  finding 2.
- In the sub-bank model the forwarding window was widened by one cycle
  (entry age 4 instead of 5 at the load's P4). The checker reported "load
  data differs from the stores accepted before it": a load and a store to
  the same (set, way) are accepted in cycle 0, and the load's P4 in cycle 4
  forwards the store that it must not see.

Open points
-----------

- The sub-bank model checks one set and one load in flight. With two loads
  in flight the safety checks passed over about 18 million states in
  116 seconds, but the liveness pass did not finish within five minutes, so
  that size is not part of ``make model``. The two-set
  case of finding 3 was found at the larger size before the cut, and the
  cut model cannot show a fault that needs loads of both ports in flight
  together or two sets with RMW operations pending together.
- Invalidates are absent from the sub-bank model. Their cycle timing
  against step 3 of a fill (a match until the cycle after step 3 lands) is
  left to the testbench.
- Byte merging inside one doubleword is not modelled.
