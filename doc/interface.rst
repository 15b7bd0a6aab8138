=========
Interface
=========

The chip sees ``l1d_top`` through the ports and registers below, and the specification gives the
internals behind them. Every ``*_valid`` and ``*_ready`` pair transfers at a rising edge of its clock
at which both are high, and that cycle is the acceptance cycle. Every output comes from a register. Cycle
numbers count ``clk`` cycles from acceptance. ``WAYS`` is 8 unless stated.


Ports
=====

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous active-low reset of the ``clk`` domain
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - asynchronous active-low reset of the ``hclk`` domain
   * - ``tck``
     - in
     - 1
     - TAP clock, 10 ns
   * - ``trst_n``
     - in
     - 1
     - asynchronous active-low TAP reset

.. list-table:: Load ports (N = 0, 1)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldN_req_valid``
     - in
     - 1
     - load request
   * - ``ldN_req_ready``
     - out
     - 1
     - the port takes a load in this cycle
   * - ``ldN_req_addr``
     - in
     - 46
     - byte address, bits [2:0] ignored
   * - ``ldN_rsp_valid``
     - out
     - 1
     - response, in cycle 6 after acceptance, or 7 if the load was carried
   * - ``ldN_rsp_data``
     - out
     - 64
     - the doubleword, corrected, with forwarded store bytes merged, 0 on a miss
   * - ``ldN_rsp_hit``
     - out
     - 1
     - the line is in the cache
   * - ``ldN_rsp_way``
     - out
     - 3
     - way of the hit, 0 on a miss
   * - ``ldN_rsp_corrected``
     - out
     - 1
     - the hit way's doubleword had a single-bit error in its data or check bits, which is corrected
   * - ``ldN_rsp_uncorrectable``
     - out
     - 1
     - the hit way's doubleword has any other error, and the data is the raw stored doubleword with
       forwarded bytes merged

.. list-table:: Store port and kill notice
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``st_req_valid``
     - in
     - 1
     - store request, only for a line that hit
   * - ``st_req_ready``
     - out
     - 1
     - the port takes a store in this cycle
   * - ``st_req_addr``
     - in
     - 46
     - byte address, bits [2:0] ignored
   * - ``st_req_way``
     - in
     - 3
     - way from the load response that hit the line
   * - ``st_req_be``
     - in
     - 8
     - byte enables, bit ``i`` for byte ``i`` = data[8i+7:8i]
   * - ``st_req_data``
     - in
     - 64
     - store data
   * - ``st_kill_valid``
     - out
     - 1
     - kill notice, one (set, way) per cycle
   * - ``st_kill_set``
     - out
     - 8
     - set of the killed way
   * - ``st_kill_way``
     - out
     - 3
     - killed way

.. list-table:: Fill and invalidate ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - fill beat
   * - ``fill_ready``
     - out
     - 1
     - the port takes a beat in this cycle
   * - ``fill_line``
     - in
     - 40
     - line address addr[45:6], equal on both beats
   * - ``fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 (doublewords 0 to 3), 1 for bytes 32 to 63
   * - ``fill_data``
     - in
     - 256
     - doubleword ``d`` of the beat at [64d+63:64d]
   * - ``fill_done_valid``
     - out
     - 1
     - one pulse for every fill that ends, in fill order
   * - ``fill_done_cancelled``
     - out
     - 1
     - with ``fill_done_valid``, the line ended invalid because an invalidate met it
   * - ``inv_valid``
     - in
     - 1
     - cross-invalidate request
   * - ``inv_ready``
     - out
     - 1
     - the port takes an invalidate in this cycle
   * - ``inv_line``
     - in
     - 40
     - line address addr[45:6]

.. list-table:: AHB-Lite slave (hclk)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - byte address in the register space, word aligned
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type, a transfer starts when bit 1 is set
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only 32-bit transfers (2) are defined
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - low for the wait states of an access
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - always 0 (OKAY)

.. list-table:: Scan and TAP
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, takes every synchronized reset straight from its port
   * - ``scan_in``
     - in
     - 40
     - chain inputs, left open in the RTL until the chains are stitched
   * - ``scan_out``
     - out
     - 40
     - chain outputs, tied to 0 in the RTL until the chains are stitched
   * - ``tap_tms``
     - in
     - 1
     - test mode select, sampled on the rising edge of ``tck``
   * - ``tap_tdi``
     - in
     - 1
     - test data in, sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - test data out, changes on the falling edge of ``tck``


West edge order
===============

The LSU abuts the west edge and presents its signals to the cache in the order below, from north to
south. The cache places its pins in the same order, so that every wire crosses the abutment straight.
A bus runs from the first bit given to the last, and every bus starts with bit 0 at its north end. Every
port of the load, store, fill and invalidate tables and ``clk`` and ``rst_n`` appear exactly once, and
the south edge carries the rest in any order.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 10 40 25 25

   * - Order
     - Port
     - Bits, north to south
     - Group
   * - 1
     - ``ld0_rsp_data``
     - 0 to 63
     - load response 0
   * - 2
     - ``ld0_rsp_valid``
     -
     - load response 0
   * - 3
     - ``ld0_rsp_hit``
     -
     - load response 0
   * - 4
     - ``ld0_rsp_way``
     - 0 to 2
     - load response 0
   * - 5
     - ``ld0_rsp_corrected``
     -
     - load response 0
   * - 6
     - ``ld0_rsp_uncorrectable``
     -
     - load response 0
   * - 7
     - ``st_req_data``
     - 0 to 63
     - store data
   * - 8
     - ``st_req_be``
     - 0 to 7
     - store data
   * - 9
     - ``st_kill_valid``
     -
     - kill notice
   * - 10
     - ``st_kill_set``
     - 0 to 7
     - kill notice
   * - 11
     - ``st_kill_way``
     - 0 to 2
     - kill notice
   * - 12
     - ``ld0_req_addr``
     - 0 to 45
     - requests
   * - 13
     - ``ld0_req_ready``
     -
     - requests
   * - 14
     - ``ld0_req_valid``
     -
     - requests
   * - 15
     - ``st_req_valid``
     -
     - requests
   * - 16
     - ``st_req_ready``
     -
     - requests
   * - 17
     - ``st_req_way``
     - 0 to 2
     - requests
   * - 18
     - ``st_req_addr``
     - 0 to 45
     - requests
   * - 19
     - ``clk``
     -
     - clock and reset
   * - 20
     - ``rst_n``
     -
     - clock and reset
   * - 21
     - ``ld1_req_valid``
     -
     - requests
   * - 22
     - ``ld1_req_ready``
     -
     - requests
   * - 23
     - ``ld1_req_addr``
     - 0 to 45
     - requests
   * - 24
     - ``inv_valid``
     -
     - requests
   * - 25
     - ``inv_ready``
     -
     - requests
   * - 26
     - ``inv_line``
     - 0 to 39
     - requests
   * - 27
     - ``ld1_rsp_valid``
     -
     - load response 1
   * - 28
     - ``ld1_rsp_hit``
     -
     - load response 1
   * - 29
     - ``ld1_rsp_way``
     - 0 to 2
     - load response 1
   * - 30
     - ``ld1_rsp_corrected``
     -
     - load response 1
   * - 31
     - ``ld1_rsp_uncorrectable``
     -
     - load response 1
   * - 32
     - ``ld1_rsp_data``
     - 0 to 63
     - load response 1
   * - 33
     - ``fill_done_valid``
     -
     - fill
   * - 34
     - ``fill_done_cancelled``
     -
     - fill
   * - 35
     - ``fill_valid``
     -
     - fill
   * - 36
     - ``fill_ready``
     -
     - fill
   * - 37
     - ``fill_beat``
     -
     - fill
   * - 38
     - ``fill_line``
     - 0 to 39
     - fill
   * - 39
     - ``fill_data``
     - 0 to 255
     - fill

The order follows the data flow of the port pipeline at the spine's west end:

* The requests sit in the middle. The arbiter, the RMW scheduler and the invalidate buffer read them in
  the cycle they arrive, and in that cycle the kill queue also compares the store's set and way with the
  notices that it holds. These paths have the least time left of any input after their port budgets, so
  the handshakes lie nearest the middle and the addresses outside them.
* Load pipe 0 lies north of ``clk`` and ``rst_n`` and load pipe 1 south, each beside its own row of tag
  macros, which the floorplan puts north and south of the spine's centre line. The store request goes
  on the north side with pipe 0. The invalidate goes on the south side with pipe 1, because an invalidate
  that finds no idle pipe takes port 1's slot in the next cycle.
* ``clk`` and ``rst_n`` enter between the two pipes, in the middle of the logic that they drive at the
  spine's west end.
* The store data and byte enables only meet the scheduler's registers, so they lie just north of the
  request group. The kill notice leaves the kill queue from a register and goes to the LSU's store side
  beside them.
* Each load response leaves its pipe's response registers and takes the end of the edge on its pipe's
  side, with its data outermost. Like the store data, these buses only meet registers.
* The L2 fill bus reaches the cache through the LSU's channel at the south end. The fill handshake,
  beat and line address sit against the fill data, so that the fill buffer, which takes the line address
  in its arrival cycle, lies beside all of its pins. ``fill_done_valid`` and ``fill_done_cancelled``
  leave the same buffer beside them.

The floorplan has placed the pins in this order since the top's placement rounds (run record top-place-1
to -2). Moving the requests to the middle and the wide data buses to the ends took the placed worst setup
slack from -253 ps to -165 ps, and the fill line address and handshake were later put against the fill
data for the fill buffer's sake. ``make check-pin-order`` holds the routed top to this table.

Loads
=====

A load responds exactly 6 cycles after acceptance, or 7 if it lost arbitration and was carried, and
never later. Responses of one port come in order, and the port must take every response. A hit returns
the doubleword as L2 filled it with every store accepted before the load applied, and a miss returns zero
data, way 0 and no error flags.

In every cycle in which ``ldN_rsp_valid`` is low, ``ldN_rsp_data``, ``ldN_rsp_hit``, ``ldN_rsp_way``,
``ldN_rsp_corrected`` and ``ldN_rsp_uncorrectable`` are 0, and so is ``fill_done_cancelled`` while
``fill_done_valid`` is low. The one exception is the third ``clk`` edge after ``rst_n`` falls. As
sampled at that edge the reset already withholds the valids, and these outputs can still carry the
withheld response.

``ldN_req_ready`` is low in these cycles, and high otherwise:

* from reset until initialization has finished, and while MBIST runs
* in the cycle after the port's load was carried
* in a forced slot, which an RMW operation takes after 16 cycles of waiting
* while a fill waits for its tag write slot
* ``ld1`` only, in the cycle after each cycle an invalidate has waited for a slot, and ``ld0`` as well
  where that waiting cycle is ``A`` + 5 or later
* from ``P`` + 1 to ``Q`` + 1 of every run ``P`` to ``Q`` of kill queue backpressure (see Kill queue)
* in ``Q`` + 2 of such a run as well, if an invalidate waits in ``Q`` + 1


Stores and kill notices
=======================

The LSU presents a store only for a line that hit, with that hit's way and any byte enables. The store is
visible to every load accepted after it and to no load accepted in the same cycle. L2 receives the store
from the LSU, not from the cache. ``st_req_ready`` is low from reset until initialization has finished,
while MBIST runs, and while any partition's pending-store queue is full.

A kill notice tells the LSU that (``st_kill_set``, ``st_kill_way``) no longer holds the line that earlier
hit responses named. The cache accepts and drops every store to that set and way from shortly after the
kill up to and including the notice cycle. A way with its own notice still queued keeps being dropped,
and no fill makes it valid before its notice. Notices come one per cycle, at least 8 cycles after the
kill, in the order of the kills, and one event (a tag error, an invalidate) can kill several ways and
send several notices. A notice can name a way that was already invalid.

A store that the LSU presents to the (set, way) of a notice and that is not accepted in the notice cycle
is withdrawn. ``st_req_valid`` then falls in the next cycle without a transfer, and the LSU looks the line
up again. This is the only case in which a presented request is withdrawn.


Kill queue
==========

Every kill passes through a queue of 16 requests on its way to the partitions and to the notices. A
request holds one set and the ways that one event clears, and it is made by:

* a load's or an invalidate's lookup that clears at least one way, in the lookup's compare cycle ``D``
* a fill's victim choice, in ``B`` + 1

A load looks up in its own port's pipe. An invalidate looks up in port 1's pipe when port 1 has no load
in that slot, and otherwise in port 0's. Requests made in one cycle enter the queue in the order port
0's pipe, port 1's pipe, victim. A request is issued in the first cycle ``K`` from ``D`` + 2 on in which
every older request has been issued and fewer than eight issued requests still have notices to send.
Its notices, one per way and the lowest way first, take consecutive cycles from ``K`` + 8, or from the
cycle after the previous request's last notice if that is later. An issued request counts as having
notices to send up to the cycle before its last notice, so another can be issued in the cycle of that
notice.

The queue holds requests back in every cycle in which the following number ten or more:

* the requests made before the cycle and not issued by its end
* the lookups that compare in the cycle, whether or not they clear a way
* a victim chosen in the cycle

Let ``P`` be the first and ``Q`` the last cycle of a run of such cycles. The ready outputs are then:

.. list-table:: Ready outputs around kill queue backpressure
   :header-rows: 1
   :widths: 16 36 16 32

   * - Cycle
     - ``ld0_req_ready``, ``ld1_req_ready``
     - ``fill_ready``
     - ``inv_ready``
   * - ``P``
     - as the other rules give
     - as the other rules give
     - as the other rules give
   * - ``P`` + 1 to ``Q`` + 1
     - low
     - low
     - low
   * - ``Q`` + 2
     - low if an invalidate waits in ``Q`` + 1, else as the other rules give
     - as the other rules give
     - as the other rules give
   * - ``Q`` + 3
     - if an invalidate still waits in ``Q`` + 2, ``ld1_req_ready`` low, and ``ld0_req_ready`` low too
       where ``Q`` + 2 is ``A`` + 5 or later; else as the other rules give
     - as the other rules give
     - as the other rules give

``st_req_ready`` does not depend on the queue.

No invalidate takes a tag slot from ``P`` + 1 to ``Q`` + 1, and the only lookup in those slots is a
load accepted in ``P`` and carried into ``P`` + 1. An invalidate that waits in ``Q`` + 1 takes port 1's
slot in ``Q`` + 2, ahead of new loads, so its request comes after the carried load's. A fill whose
``fill_done_valid`` comes in ``Q`` + 3 has had its tag write in the slot of ``Q`` + 2. The invalidate
then takes port 1's slot in ``Q`` + 3, where ``ld1_req_ready`` is low. ``ld0_req_ready`` is low there too
where ``Q`` + 3 is ``A`` + 6 or later, since a load accepted in the invalidate's slot compares in the
same cycle and sees the line.


Fills
=====

L2 sends a line as beat 0 then beat 1 of the same line, with no other line's beat between them. Let ``B``
be the cycle beat 0 is accepted. Beat 1 may come in any cycle after ``B``. ``fill_ready`` is low in these
cycles, and high otherwise:

* from reset until initialization has finished, and while MBIST runs
* from the cycle after beat 1 is accepted to the cycle of the fill's ``fill_done_valid``, so the next
  line's beat 0 waits until the current fill has ended
* from ``P`` + 1 to ``Q`` + 1 of every run of kill queue backpressure

The victim is chosen in ``B`` + 1, and ``fill_done_valid`` comes no earlier than ``B`` + 14.

``fill_done_valid`` pulses exactly once for every fill that ends, in the order of the fills, including a
fill that an invalidate cancelled. A load accepted in the cycle of the pulse or later hits the line,
unless ``fill_done_cancelled`` is 1, in which case the line is not in the cache and a replay misses. A
load of the line accepted before the pulse misses, although its response can come up to four cycles
after the pulse. The pulse carries no line address, so the LSU pairs the pulses with the fills in order
of ``B``.

The way that a fill takes is seen in later hit responses (``ldN_rsp_way``). In revision 0 it is the
lowest-numbered way of the set whose valid flop is clear, else the PLRU way. In revision 1 no fill takes a
way fenced in ``WAY_FENCE``, and the choice among the open ways is given in the specification's Way fence
section.


Invalidates
===========

An invalidate removes the line from the cache if it is there, or cancels the fill of that line in
progress. It waits in a one-deep buffer and takes the first tag slot from the cycle after its acceptance
in which port 1 or port 0 has no load, accepted or carried, and it compares its line in the slot + 2. It
takes no slot while a fill waits for its tag write slot, nor from ``P`` + 1 to ``Q`` + 1 of a run of kill
queue backpressure. ``inv_ready`` is low from reset until initialization has finished, while MBIST runs,
from ``P`` + 1 to ``Q`` + 1 of every run of kill queue backpressure, and from the cycle after an
invalidate is accepted up to and including the cycle of its slot. An invalidate of a line that is not
present has no visible effect.


Where requests meet
===================

Let ``A`` be the cycle an invalidate is accepted, ``B`` the cycle a fill's beat 0 is accepted, and ``X``
the cycle of its ``fill_done_valid``. A load's compare cycle is its acceptance cycle + 2, or + 3 if it
was carried, and an invalidate's is its slot + 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two loads in one cycle, same sub-bank and set
     - Both take the slot and respond in cycle 6.
   * - Two loads in one cycle, same sub-bank, different sets
     - ``ld1`` is carried (or the new load, if the other port's load is carried) and responds in cycle 7.
       Its port's ready is low in the next cycle.
   * - Load and store in one cycle, one doubleword
     - The load does not see the store.
   * - Store, then a load of the same doubleword in a later cycle
     - The load sees the store's enabled bytes. Where several stores wrote a byte, the latest accepted
       before the load wins.
   * - Two stores to one row (same set and sub-bank, any ways and bytes)
     - Both land in order of acceptance, and the later one wins on a shared byte.
   * - Fill against a load of the filled line
     - Miss if accepted before ``X``, hit from ``X`` on unless the fill was cancelled. A miss accepted
       before ``X`` can respond up to ``X`` + 4, and the LSU replays it.
   * - Fill against a load of the victim's old line
     - Hit if the load's compare cycle is ``B`` + 1 or earlier, miss after.
   * - Fill against a load of another way of the set
     - No effect, except that both ports' ready is low around the tag write.
   * - Fill against a store to the victim's old (set, way)
     - The store is dropped or killed and never reaches the new line. Loads that hit the old line before
       the kill still see it.
   * - Fill against a store to another way of the set
     - The store lands.
   * - Fill against an invalidate of the filled line
     - (L2 presents it only after ``B``.) If it reads the tags before ``X`` - 1, the fill ends with
       ``fill_done_cancelled`` = 1. Otherwise it removes the line after ``X`` and sends a kill notice
       for it. Either way the line ends invalid. An invalidate accepted before ``B`` that reads the tags
       after ``B`` also cancels the fill.
   * - Fill against kills
     - The victim's kill notice comes before ``X``. No fill makes a killed way valid before that way's
       notice.
   * - Invalidate against a load of the line
     - A load that compares in the invalidate's compare cycle or earlier sees the line as before the
       invalidate, and a load that compares later misses. A load accepted in ``A`` or earlier therefore
       sees the line, and a load accepted from ``A`` + 6 on misses.
   * - Invalidate waiting through kill queue backpressure
     - It takes its slot in ``Q`` + 2, or in ``Q`` + 3 after a fill's tag write in ``Q`` + 2. A load
       carried into ``P`` + 1 compares first, so its kill notices come before the invalidate's.
   * - Invalidate against a store to the line
     - The store is dropped, or written into the way being removed, and no line filled later into that
       way contains it. Loads that hit before the invalidate still see it.
   * - Kill notice against late hit responses
     - Every hit response naming the killed (set, way) from a lookup before the kill arrives before the
       notice. After the notice, a hit naming that (set, way) is for a line filled later.
   * - Several kills in one cycle
     - One notice per (set, way), one per cycle, each way dropped until its own notice. The notices
       follow the order of the requests in the kill queue, and each request's ways go lowest first.
   * - Load finds a tag error
     - Parity counts only in ways whose valid flop is set. Bad-parity ways are cleared, killed and
       counted, and exactly one good match still hits. Two or more matches miss and are all cleared,
       killed and counted.
   * - Two loads that share a read, both hitting ways with errors
     - Each response carries the flags of its own hit way. The sub-bank reports one event, the worst of
       the two (uncorrectable first, then the lower way), so ``CE_COUNT`` or ``UE_COUNT`` counts one.
   * - Error events of several sub-banks or tag pipes that reach the log together
     - The counters add all of them. The log keeps an uncorrectable data error from the lowest
       sub-bank, else a corrected one from the lowest sub-bank, else a tag error of ``ld0``, ``ld1``
       and the invalidate in that order, and sets ``overflow`` for the others.
   * - Load response against the counters
     - A load's data event is counted three cycles after its ``ldN_rsp_valid``, so an AHB read whose
       ``clk``-side access comes later sees it.
   * - AHB read against counter and log updates
     - The 32-bit value is taken in one ``clk`` cycle and never mixes two updates.
   * - AHB clear of a counter against errors
     - Every event is counted exactly once, either before the clear (and cleared with it) or after it.
   * - AHB clear of the log against an error
     - An event in the clear's own cycle is logged afresh, and an earlier one is cleared with the log.
   * - AHB write of ``INJ_CTRL`` against an injection
     - The write wins. An injection in the same cycle still used the old settings.
   * - AHB write of ``WAY_FENCE`` against a fill (revision 1)
     - A fill whose beat 0 is accepted before the write's address phase follows the old value, and one
       whose beat 0 is accepted after the write's data phase has ended follows the new value. A fill in
       between follows either, and its victim and PLRU update use the same value. At most the one fill
       in progress can therefore land in a way that the write fences.
   * - ``WAY_FENCE`` write that sets every way's bit (revision 1)
     - The register holds and reads back the bits written, and fills choose their victims as with no way
       fenced. The ways fenced before take fills again, and a full set whose PLRU row the fence had left
       at all ones sends its next fill into way 0. Software must therefore never fence every way. Where
       all allocation must stop, it stops the fills at L2.
   * - Loads, stores and invalidates against a fenced way (revision 1)
     - No change. The way's lines hit until they are invalidated or removed for a tag error.
   * - ``MBIST_START`` against a running MBIST
     - Every engine restarts from the first element, and the fail bits are cleared.
   * - ``MBIST_STATUS`` capture against a running MBIST
     - ``done`` and ``pass`` read 0, and the fail bits are not meaningful until ``done`` is 1.
   * - MBIST start against functional traffic
     - Every ready output goes low from the start until MBIST is done, and operations in flight are lost.
       The test controller starts MBIST only with the cache idle and resets it with ``rst_n`` afterwards.

Resets at the ports, their minimum lengths and what each does alone are given in the specification's
Resets section.


Obligations of the load-store unit
==================================

* Take every load response in its cycle.
* Present a store only for a line that hit, with that response's way, which is below ``WAYS``.
* Present no store after the notice cycle of a kill of its (set, way) if its way came from a hit response
  received before that notice, because the cache would write it into whatever line the way holds then.
  Up to and in the notice cycle such a store is accepted and dropped, and L2 has it from the LSU. A
  presented store to that (set, way) that was not accepted in the notice cycle is withdrawn in the next
  cycle and looked up again.
* Send no line request to L2 while a store to that line is between its lookup and its acceptance at
  ``st_req``. L2 takes the store only when the cache has accepted it, so a fill sent earlier would miss
  the store.
* Hold a store whose lookup missed while a request for its line is outstanding until that line's
  ``fill_done_valid``, then look the line up again. A store sent to L2 alone while L2 fills the line
  would be missing from the filled line.
* Replay, and do not request again, a load of a line that was accepted before that line's
  ``fill_done_valid`` and missed, even when its response arrives after the pulse. A second request would
  fill a line that is already valid.
* Keep at most one request per line outstanding. Pair ``fill_done_valid`` pulses with fills in the order
  of their beat 0, replay the waiting loads after the pulse, and request the line again only if a load
  accepted at or after the pulse misses (a cancelled fill, or an eviction).
* Send every store to L2 itself.


Obligations of L2
=================

* Send beat 0 and then beat 1 of the same line, with equal ``fill_line``.
* Never fill a line that is valid in the cache or being filled. A duplicate would be found later as a
  multi-way hit, counted as a tag error and removed.
* Present an invalidate of a line only after beat 0 of any earlier fill of that line has been accepted. A
  fill counts as in progress from that acceptance, and an invalidate presented earlier could overtake a
  fill that is still waiting.


AHB-Lite registers
==================

Registers are 32 bits at word addresses. Only 32-bit transfers are defined. Every access inserts wait
states while it crosses to ``clk`` and back, through two synchronizers each way, and ``ahb_hresp`` is
always OKAY. Accesses are carried out in order, so a read whose address phase comes after a write's
data phase sees that write. Unmapped addresses read 0 and ignore writes. Every register resets with
``rst_n`` to the value shown, and ``hresetn`` changes none of them.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 22 10 40

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read only
     - 0x11D0_0008 (revision 0), 0x11D0_0108 (revision 1)
     - [31:16] 0x11D0, [15:8] revision, [7:0] ``WAYS``
   * - 0x04
     - ``CE_COUNT``
     - read, any write clears
     - 0
     - corrected data events, saturating
   * - 0x08
     - ``UE_COUNT``
     - read, any write clears
     - 0
     - uncorrectable data events, saturating
   * - 0x0C
     - ``TAG_COUNT``
     - read, any write clears
     - 0
     - tag error events (parity or multi-way hit), saturating
   * - 0x10
     - ``LOG_STATUS``
     - read, write 1 to [0] clears
     - 0
     - [0] valid, [1] uncorrectable, [2] tag error, [3] overflow
   * - 0x14
     - ``LOG_WHERE``
     - read only
     - 0
     - where the logged error is (see below)
   * - 0x18
     - ``INJ_CTRL``
     - read, write
     - 0
     - [0] arm data injection, [1] arm tag injection, [2] tag copy, [6:4] way, [23:16] check-bit flip
       mask. Bits [0] and [1] clear when used. Other bits read 0 and ignore writes.
   * - 0x1C
     - ``INJ_MASK_LO``
     - read, write
     - 0
     - data bits 31:0 to flip (tag injection: tag bits 31:0)
   * - 0x20
     - ``INJ_MASK_HI``
     - read, write
     - 0
     - data bits 63:32 to flip (tag injection: [0] valid, [1] parity)
   * - 0x24
     - ``WAY_FENCE``
     - read, write (revision 1 only)
     - 0
     - [``WAYS`` - 1:0] one bit per way, set to keep fills out of the way. Bits above ``WAYS`` - 1 read
       0 and ignore writes, so a write of 0xFFFF_FFFF reads back 0xFF.

.. list-table:: LOG_WHERE
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Data error
     - Tag error
   * - [7:0]
     - set
     - set
   * - [10:8]
     - way
     - 0
   * - [14:12]
     - global sub-bank
     - 0
   * - [23:16]
     - syndrome
     - 0
   * - [31:24]
     - 0
     - mask of the ways with a parity error and every matching way of a multi-way hit

Writing 1 to ``LOG_STATUS`` [0] clears all four status bits and ``LOG_WHERE``.

Revision 0 is the top of release 1.2, and revision 1 is the top of release 1.3 with the way fence. In
revision 0 offset 0x24 is unmapped.

What counts as an event, when it is counted, which event the log keeps and how injection is applied are
given in the specification's sections Tag and data errors and ECC counters and error log.


TAP
===

The TAP follows IEEE 1149.1. ``trst_n`` resets it asynchronously into Test-Logic-Reset, also with
``tck`` stopped. The instruction register is 4 bits and captures 0001. ``tap_tdo`` is 0 from the falling
edge of ``tck`` in every state other than Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Name
     - Data register
   * - 1111
     - ``BYPASS``
     - 1 bit
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x111D_0001, selected after reset
   * - 1000
     - ``MBIST_START``
     - 1 bit, captures 0. Update-DR with a 1 shifted in sends one start pulse, and a 0 sends none.
   * - 1001
     - ``MBIST_STATUS``
     - {fail[N-1:0], pass, done} captured in Capture-DR and shifted out from bit 0 (done first)
   * - any other
     - ``BYPASS``
     - 1 bit

The start leaves the TAP as a one-``tck`` pulse from a flop that resets to 0, and the ``clk`` side starts
only on its rising edge, through synchronizer and previous-value flops that reset to 1. Neither
``trst_n`` nor ``rst_n`` therefore starts MBIST.

``MBIST_STATUS`` has N + 2 bits, with N = 4 x 2 x (``WAYS`` + ``CHECKS``) + 2 x ``WAYS`` macros (96 at
``WAYS`` = 8, 48 at 4) and ``CHECKS`` = (``WAYS`` + 3) / 4. ``pass`` is ``done`` with no fail bit set.

.. list-table:: MBIST_STATUS fail bits (M = WAYS + CHECKS)
   :header-rows: 1
   :widths: 40 60

   * - fail index
     - Macro
   * - 2pM + bM + w
     - partition ``p``, local sub-bank ``b``, data way ``w``
   * - 2pM + bM + ``WAYS`` + k
     - partition ``p``, local sub-bank ``b``, check macro ``k``
   * - 8M + cW + w (W = ``WAYS``)
     - tag copy ``c``, way ``w``

Data register bit ``i`` + 2 holds fail index ``i``.
