==============
Chuckwalla-L1D
==============

Chuckwalla-L1D is the level-one data cache of one core. It holds 128 KB in 256 sets of eight 64-byte
lines, writes through to L2, and protects every doubleword with a (72,64) SECDED code and every tag with
even parity. It runs on a 900 ps core clock at the slow corner (SS, 0.63 V, 100 C) in ASAP7. The
load-store unit (LSU) drives two load ports and one store port. L2 drives a 256-bit line fill port and
the cross-invalidates. The cache sustains two loads and one store every cycle and never requests anything
itself. What is seen at the ports and registers is specified in the interface document, and the ordering
rules are checked in the Protocol models document.

The design has two levels. The top ``l1d_top`` holds everything that decides: the port pipeline, the
sub-bank arbiter and read-modify-write (RMW) scheduler, both tag copies, the valid bits, pseudo-LRU
state, the fill buffer, invalidate and kill handling, post-reset initialization, the ECC counters with
their AHB-Lite registers, the TAP and the MBIST control. The partition ``l1d_part`` is hardened once and
placed four times (``u_part0`` to ``u_part3``). Each instance owns two of the eight sub-banks and holds
their datapath, and it executes the top's commands at fixed latency.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Contents
   * - ``l1d_top``
     - Port and response registers, sub-bank arbiter, RMW scheduler, two tag pipes (sixteen tag
       macros, parity, compare), valid flops, PLRU flops, fill buffer and victim choice, invalidate
       buffer, kill and notice queues, initialization, ECC counters and error log (``clk``), AHB-Lite
       slave (``hclk``), TAP (``tck``), March C- engine for the tag macros
   * - ``l1d_part``
     - Two sub-bank datapaths (ten macro wrappers, row register with syndromes, eight decoders, merge,
       eight encoders, write-hold), way select, pending-store queue (PSQ) with forwarding, boundary
       registers, March C- engine for its twenty macros

The sizing parameter ``WAYS`` (4 to 8, planned 8) sets the associativity of both levels, and both
modules default to the same value. This document gives the figures for ``WAYS`` = 8.


Address and arrays
==================

.. list-table:: Physical address (46 bits)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Name
     - Use
   * - [45:14]
     - tag
     - 32-bit tag
   * - [13:6]
     - set
     - one of 256 sets
   * - [5:3]
     - sub-bank ``sb``
     - doubleword within the line, and the sub-bank that holds it
   * - [4:3]
     - partition ``p``
     - ``u_partp`` owns global sub-banks ``p`` and ``p`` + 4
   * - [5]
     - local sub-bank ``b``
     - which of the two (global sub-bank = ``p`` + 4 ``b``)
   * - [2:0]
     - byte
     - ignored by the ports, which move whole doublewords

A 256-bit fill beat therefore gives each partition exactly one doubleword, and a sequential stream visits
all four partitions. The line address is addr[45:6].

A sub-bank row holds one set, which is one doubleword of every way with its 8 check bits (8 x 72 = 576
bits). It is held in one ``fakeram_256x64`` per way and ``CHECKS`` = (``WAYS`` + 3) / 4
``fakeram7_256x32`` macros. Check macro ``k`` holds ways 4k to 4k + 3, way ``w`` at bits
[8(w mod 4) + 7 : 8(w mod 4)]. The code is a (72,64) Hsiao code per way, in which an all-zero doubleword
has all-zero check bits. Check bit ``i`` is the XOR of the data bits whose column below has bit ``i`` set.
The syndrome is the stored check bits XOR those computed from the stored data, so syndrome bit ``i``
(``LOG_WHERE`` [16 + ``i``]) belongs to check bit ``i``. A single error in data bit ``d`` gives the
column of ``d`` as the syndrome, and one in check bit ``i`` gives 2^i.

.. csv-table:: Check matrix columns of the data bits (hexadecimal, bit ``i`` is check bit ``i``)
   :header: Data bits, +0, +1, +2, +3, +4, +5, +6, +7

   0 to 7, 07, 0B, 0D, 0E, 13, 15, 16, 19
   8 to 15, 1A, 1C, 23, 25, 26, 29, 2A, 2C
   16 to 23, 31, 32, 34, 38, 43, 45, 46, 49
   24 to 31, 4A, 4C, 51, 52, 54, 58, 61, 62
   32 to 39, 64, 68, 70, 83, 85, 86, 89, 8A
   40 to 47, 8C, 91, 92, 94, 98, A1, A2, A4
   48 to 55, A8, B0, C1, C2, C4, C8, D0, E0
   56 to 63, 1F, 3E, 7C, F8, F1, E3, C7, 8F

Each load pipe has its own tag copy of one ``fakeram7_256x34`` per way. A tag word is tag[31:0], valid in
bit 32 and parity in bit 33, set so that the XOR of all 34 bits is 0. The master valid bits are 256 x
``WAYS`` flops at the top, read by both load pipes and by victim choice. An invalidate, a fill's first
step and reset therefore touch only flops.

.. list-table:: Macros at WAYS = 8
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Macro
     - Size (um)
     - Per partition
     - Top
     - Total
   * - ``fakeram_256x64`` (data)
     - 16.72 x 42
     - 16
     -
     - 64
   * - ``fakeram7_256x32`` (check)
     - 8.36 x 42
     - 4
     -
     - 16
   * - ``fakeram7_256x34`` (tag)
     - 8.93 x 42
     -
     - 16
     - 16
   * - all
     -
     - 20
     - 16
     - 96

Every macro is single-port without write mask and is reached only through its wrapper (``l1d_sram_data``,
``l1d_sram_check``, ``l1d_sram_tag``), which also carries the MBIST path. Every simulation uses our
own model of each macro type, because the kit's Verilog models OR each write into the stored word. In it a write
replaces the word, read data goes unknown after a cycle with ``ce_in`` low, and a test-only setting
sticks one cell. The macros' timing views are typical-only and are derated by 10% at sign-off. Every
timing figure that rests on them is therefore an estimate.


Load pipeline
=============

A load accepted in cycle ``t`` takes arbitration slot ``c`` = ``t``, or ``c`` = ``t`` + 1 if it lost
arbitration and is carried. Every partition input and output is registered at the partition boundary.

.. list-table:: Load pipeline
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Top
     - Partition
   * - c
     - port inputs, arbitration, request register
     -
   * - c+1
     - tag macro address (both copies, all ways), command to the partition
     - input register loaded at the end of the cycle
   * - c+2
     - tag data, parity, compare with the valid flops, hit register
     - data macro address
   * - c+3
     - hit vector sent to all four partitions
     - macro data, syndromes into the row register, hit vector into the input register
   * - c+4
     -
     - correction of every way, way select, PSQ forwarding, output register
   * - c+5
     - OR of the four partitions into the response register
     -
   * - c+6
     - ``ldN_rsp_*`` valid
     -

Responses of one port come in order, and the response has no back-pressure.

Latency budget
--------------

The requirement allows a load 7 cycles from acceptance to response. A load that is not carried answers
in ``t`` + 6 and keeps one cycle of margin, and a carried load answers in ``t`` + 7 with none. No stage
can therefore be added anywhere on the load path, and each load waits at most once.

Three of the six cycles only move data across the spine (c+1, c+3 and c+5), with a register at each end,
so no spine wire shares its cycle with logic. The longest of them is the hit vector from the hit register
at the spine's west end to the east partitions' ports, about 490 um along the spine and 124 um across it,
in 873 ps (900 ps less 27 ps of uncertainty). Cycle 4 holds only correction, way select and forwarding
because the syndromes were computed in cycle 3. It still needs LVT or SLVT cells on that cone, which
compete with the 25% SLVT cap.

The port registers see what the external delays leave of the cycle.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - External delay
     - Uncertainty
     - Left for our logic
   * - loads, store, kill notice
     - 360 ps
     - 27 ps
     - 513 ps
   * - fill, invalidate
     - 450 ps
     - 27 ps
     - 423 ps
   * - AHB-Lite (2.5 ns)
     - 1.25 ns
     - 75 ps
     - 1.175 ns
   * - TAP, scan (10 ns)
     - 5 ns
     - 300 ps
     - 4.7 ns

Arbitration of cycle 0 works on the load inputs within the 513 ps. ``tap_tdo`` is launched on the falling
edge of ``tck``, and its output delay is referenced to that edge as IEEE 1149.1 times it. Against the
rising edge it would leave 10 - 5 - 5 - 0.3 = -0.3 ns.


Sub-bank arbitration
====================

The arbiter decides in slot ``c``, from the port inputs and its own state, how each sub-bank's macros are
used in cycle ``c`` + 2: a load read, an RMW read, a write of the held row, an initialization write, or
nothing. Loads win every slot except a forced one.

* Two loads to the same sub-bank and set share the read.
* Two loads to different sets of one sub-bank cannot share, and one is carried to the next slot. A carried
  load beats a new one, and of two new loads ``ld1`` loses.
* A carried load redoes the whole pipeline one cycle later, its tag lookup included.
* The port whose load was carried has ready low in the next cycle. At most one load is carried into any
  slot, and a carried load never loses again.

Store reads, fill reads and held-row writes take the slots that loads leave free. Each RMW operation
counts the cycles in which it waits and could issue. A read counts only while no row is held in its
sub-bank, and a write counts from slot ``r`` + 3 of its read. An operation whose count reaches 16 asks for
a forced slot. Both load ports' ready is then low in the next cycle, and the operation takes that slot
unless a carried load needs its sub-bank or another forced operation of the same sub-bank goes first. An
operation therefore waits at most 16 counted cycles, plus one for a carried load and one for each other
forced operation of its sub-bank, whatever the loads do. A forced slot serves every sub-bank with a
waiting operation.

A read that counted while another row was held could become forced in a slot that the held-row rule
forbids it, and the arbiter would then deadlock, which is why a read counts only while its sub-bank holds
no row.

The sustained rate is two loads and one store every cycle when each cycle's two loads, the store's read
and an earlier store's write fall in four different sub-banks, as in a sequential stream. The throughput
run measures it, and the rate at random addresses is not claimed.


Read-modify-write and the write-hold
====================================

The macros have no write mask, so every store and every fill rewrites a whole row: read, correct every
way, merge the new bytes into one way, encode every way afresh and write. A store or fill row therefore
also scrubs every correctable error in its row.

Each sub-bank has one write-hold register of 576 bits and holds at most one row at a time. A set is held
from its RMW read slot ``r`` to its write slot ``w``, and a sub-bank issues an RMW read only while it
holds no row, that is, from slot ``w`` + 1 of the previous write on.

* The read of slot ``r`` reaches the row register in ``r`` + 3, and the corrected row is in the
  write-hold at the end of ``r`` + 4.
* The write of slot ``w`` writes the macros in ``w`` + 2 and takes its data from the write-hold in that
  cycle, so ``w`` >= ``r`` + 3.
* A store accepted in cycle ``s`` to a held set merges into that write if ``r`` <= ``s`` <= ``w`` - 1,
  without a read of its own. This includes a store accepted in the cycle of the read itself. Its PSQ
  entry is written at the end of ``s`` + 2, which is why a write slot must satisfy ``w`` >= ``s`` + 1 for
  every store it merges.
* A store is never read in its own acceptance cycle. A store accepted in ``s`` can be read from slot
  ``s`` + 2 on, and its wait count starts in that slot, so a store whose sub-bank is taken by loads in
  every slot gets its forced read slot in ``s`` + 18. A store accepted in ``w`` or later, or one to
  another set of the sub-bank, needs its own RMW, which can read no earlier than slot ``w`` + 1.

A second read while a row is held would lose a store. If a fill read set ``S`` after a store's read of
``S`` and before that store's write, the fill's write would put back the old doubleword of the store's
way. A fill of a held set therefore merges into the held row like a store. With one row at a time, a
sub-bank completes at most one RMW per four slots when consecutive stores go to different sets. A fill's
row is read first when a store and a fill both wait in one sub-bank, and the stores of one sub-bank are
read in turn by their PSQ entry.

The write of a held row builds every way in this order: the corrected row from the write-hold, then every
live PSQ entry of that sub-bank and set in age order, then the fill's doubleword if the write belongs to
a fill. Only entries already in the PSQ when the write reaches the macros take part, and killed entries
never do. A way that was uncorrectable in the read row keeps its stored 72 bits unless the write replaces
its whole doubleword (a fill of that way, or an entry of that way with all eight bytes enabled). A partly
written uncorrectable way would otherwise be re-encoded as good data with wrong bits in it.

Stores to the same row from consecutive cycles therefore land in order of acceptance, and no store is
lost to a second read of a row that another store already holds.


PSQ forwarding
==============

The PSQ holds ``PSQ_DEPTH`` = 8 entries per partition, shared by its two sub-banks, and the top allocates
them. A store is visible to every load accepted after it and to no load accepted in the same cycle.

A load of sub-bank ``b`` and set ``S`` with hit way ``w`` merges, byte by byte, the bytes of the youngest
matching entry (same sub-bank, set and way, byte enabled) over the corrected doubleword of way ``w``.
Whether an entry forwards is decided in the load's cycle ``f`` = ``c`` + 4 (c+4 of the pipeline), with
``carried`` = 1 for a carried load.

.. list-table:: Forwarding windows
   :header-rows: 1
   :widths: 40 30 30

   * - Entry
     - Forwards to loads with
     - Meaning
   * - created for a store accepted in ``s``
     - ``f`` >= ``s`` + 5 + ``carried``
     - loads accepted after ``s``
   * - killed by a kill issued in ``K``
     - ``f`` <= ``K`` + 3 + ``carried``
     - loads accepted before ``K``
   * - included in a write of slot ``w``
     - ``f`` <= ``w`` + 3
     - loads that read the row before the write

An entry written to the array is released with a ``psq_free`` pulse in ``w`` + 4 at the latest, and a
killed entry is released once no load can still take its bytes. ``st_req_ready`` is registered, so it
cannot depend on the next store's address, and it is low while any partition's PSQ is full.


Fills
=====

A line arrives in two 256-bit beats, beat 0 (doublewords 0 to 3) first and then beat 1 of the same line,
into one 512-bit fill buffer. Let ``B`` be the cycle in which beat 0 is accepted. One fill is in progress
at a time, so ``fill_ready`` stays low for the next line's beat 0 until the current fill has ended.

1. In cycle ``D`` = ``B`` + 1 the top chooses the victim, clears its valid flop and queues a kill of
   (set, victim).
2. Once the victim's kill has gone to the partitions, each of the eight sub-banks does an RMW of the
   line's doubleword into the victim way. Sub-banks 0 to 3 can start after beat 0, and
   sub-banks 4 to 7 after beat 1.
3. The top writes the new tag, valid and parity into the victim way of both copies in a cycle ``X``
   with no lookups (see Tag writes), sets the valid flop at the end of ``X`` unless the fill was
   cancelled, and pulses ``fill_done_valid`` in ``X``.

A load accepted in ``X`` or later hits the new line. A load to the line during the fill misses on the
old and the new line alike, because the victim's valid flop is clear. The victim's kill is issued in
``K`` >= ``D`` + 2 and its notice sent in ``K`` + 8 or later (see Kills and notices), and ``X`` comes
at least three cycles after the notice, so ``X`` >= ``B`` + 14. ``fill_ready`` is high again from
``X`` + 1, and the workload's fill every 16 cycles leaves room.

The victim is the lowest-numbered way whose valid flop is clear, else the PLRU way. Only one fill is in
progress at a time and the next one chooses its victim after it, so a victim is never a way being filled.
The victim becomes most recently used when it is chosen. This is the rule of revision 0, the top of
release 1.2. Revision 1 chooses among the ways that ``WAY_FENCE`` leaves open (see Way fence).

PLRU keeps one bit per way per set in flops, which works for every ``WAYS`` from 4 to 8. A use (a load
hit, or a victim choice) sets the way's bit, and if every bit of the set is then set, all others are
cleared. The PLRU way is the lowest-numbered way whose bit is clear. A load hit is a use of the cycle in
which it is in the hit register (c+3), and a victim is a use of its cycle ``D``. The uses of one cycle
apply in the order ``ld0`` hit, ``ld1`` hit, victim, and all of them before any use of the next cycle.
The victim is chosen from the state before the uses of ``D``. The RTL computes the victim's update in
``D`` + 1, ahead of that cycle's hits, which gives this order. Initialization clears every set's bits.

A duplicate fill (a line that is already valid) is a protocol error of L2. The line then sits in two
ways, and the next lookup of it finds a multi-way hit, counts a tag error and clears both.

Because the cache cannot see the order of stores and line requests between the LSU and L2, fills also rest on
rules of the LSU and L2, which the protocol models showed to be needed. They are listed as obligations
in the interface document. Without them a fill can miss a store that the LSU sent to L2 after the
request, or a stale miss can ask for a line that is already valid.


Tag writes
==========

A single-port tag macro cannot be read in the cycle it is written, and a lookup that lost one way would
report false misses for other sets. Only step 3 of a fill writes the tag macros in functional operation,
and it does so in a cycle ``X`` in which neither copy is looked up.

The tag write waits for two conditions. The write slots of all eight rows have been issued, so their
macro writes (slot + 2) come before ``X``, and the cycle of the victim's last notice has passed. From the
next cycle on, the fill holds both load ports' ready low and keeps invalidates out of the tag slots until
a slot passes without a lookup, and it writes the tag in the cycle after that slot. So both ports' ready
is low in ``X`` - 1 and no load is carried into it. Normally this is the first slot with ready low, but a
carried load can still take it, and then the write waits a cycle. A fill therefore costs about two load
slots, and the workload run accepts about 1875 loads per 1000 cycles.


Invalidates
===========

L2's cross-invalidate needs a tag read. It is buffered one deep and takes the tag slot of an idle load
pipe, pipe 1 preferred. For every cycle it waits, ``ld1_req_ready`` is held low in the next cycle to make
the slot, and it also waits while a fill waits for its tag write slot. An invalidate accepted in cycle
``A`` therefore takes a slot no later than ``A`` + 5, except while the kill queue holds lookups back. A
load accepted in the invalidate's slot on the other port compares in the same cycle and sees the line.
So from ``A`` + 5 on, a cycle in which the invalidate finds no slot holds both ports' ready low in the
next, and no load is accepted in its slot from ``A`` + 6 on, whatever delayed it. It compares in its
slot + 2 (cycle ``D`` for its kill), clears the valid flop of every way that matches or shows a parity
error, and queues a kill of those ways.

In the cycle after its slot, an invalidate also compares its line with the fill in progress. A fill is
in progress for this from beat-0 acceptance, so invalidates with a slot from then up to ``X`` - 2 match
it. Slot ``X`` - 1 carries no lookup, and an invalidate with slot ``X`` or later reads the new tag from
the macro. A match makes the fill end with its valid flop clear and ``fill_done_cancelled`` = 1. An
invalidate accepted before a fill's beat 0 but compared after it also cancels that fill, which costs a
refill and nothing else.


Kills and notices
=================

A kill of (set, way) makes every store to it that is not yet written never be written, at every stage
from the port register to the write-hold. It comes from three places, each found in cycle ``D``:

* a fill's step 1, for its victim
* a lookup's tag error, for the ways in error
* an invalidate, for the ways that match or show a parity error

The valid flops are written at the end of ``D`` + 1, and every lookup that compares from ``D`` + 1 on and
every victim chosen from ``D`` + 1 on already sees the ways cleared. Kill requests are queued as a set
and a way mask and issued to the partitions one per cycle, in cycle ``K`` >= ``D`` + 2. The partition
receives the kill in ``K`` + 1 and marks, at the end of ``K`` + 2, every PSQ entry of that set and way
and a store arriving in that cycle (one accepted in ``K``). Stores accepted from ``K`` + 1 on are dropped
at the top. Killed entries keep forwarding to loads accepted before ``K``, because those loads may have
hit the old line.

A kill issued in ``K`` keeps every store to its (set, way) out of every write whose macro cycle is
``K`` + 2 or later. A write whose macro cycle is ``K`` + 1 or earlier can still carry such a store into
the old line's row. This is harmless because the way's valid flop has been clear since ``D`` + 1, and a
fill writes its rows only after its victim's kill, so that way is rewritten whole before it is valid
again. The partition's merge selects are registered a cycle ahead of a write, so a write in ``K`` + 2
or ``K`` + 3 writes a killed way back unchanged from the write-hold.

The notice (``st_kill_valid``, ``st_kill_set``, ``st_kill_way``) is sent no earlier than ``K`` + 8, one
(set, way) per cycle, in the order of the kills. Every lookup that could still hit the killed way
compared in ``D`` or earlier and responds by ``D`` + 4, so every late hit response naming it reaches the
LSU before the notice. A store to a (set, way) with a kill queued is accepted and dropped up to and
including the cycle of its last notice. One cycle can kill several ways, so one kill can need several
notices, and each (set, way) is dropped until its own notice has gone. No fill makes a way valid before
the notice of its kill.

The kill request queue has sixteen entries and the notice queue eight, each entry one set with a way
mask, so a fill needs one entry and so does an invalidate, whatever the number of ways it clears. A kill
is issued only while the notice queue has room, and a notice entry is freed in the cycle before its last
notice. A cycle holds requests back when the requests made before it and still waiting at its end, every
lookup that compares in it and a victim chosen in it number ten or more. The top then holds both load
ports' ready, ``fill_ready`` and ``inv_ready`` low in the next cycle, and keeps invalidates out of the
tag slots from the next cycle until the cycle after the last one that holds requests back. At most nine
requests wait after the first such cycle, since the cycle before it counted fewer than ten. At most
seven more can follow: the compares of that cycle and the next (two each), the lookups of its own slot
together with a load carried from it (two), and one victim. The queue therefore never holds more than
sixteen requests and never loses a kill. The interface document's Kill queue section gives the cycles at
the ports.


Tag and data errors
===================

Tag macros that were never written after reset give no errors, because parity is checked only in ways
whose valid flop is set. For a lookup of one tag copy:

* ``perr[w]`` = valid flop and bad parity
* ``match[w]`` = valid flop, macro valid, tag equal and good parity

.. list-table:: Lookup result
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - exactly one match, no ``perr``
     - hit
   * - exactly one match, some ``perr``
     - hit, and the ``perr`` ways are cleared and killed and a tag error is counted
   * - no match
     - miss, and any ``perr`` ways are cleared and killed and a tag error is counted
   * - two or more matches
     - miss, and every matching and ``perr`` way is cleared and killed and a tag error is counted

A single good match can hit beside bad-parity ways because a line sits in one way only, and a miss is
always safe because L2 holds every line. An invalidate clears the ways that match and the ``perr`` ways.

A load hit reports the state of its way's doubleword. A single-bit error in the data or in the check
bits is corrected and sets ``ldN_rsp_corrected``, and a check-bit error leaves the data as stored. Any
other nonzero syndrome returns the raw stored data merged with forwarded bytes and sets
``ldN_rsp_uncorrectable``. The way keeps its stored bits until a fill or a full-doubleword store replaces
them or the line leaves the cache. An RMW read corrects and rewrites every correctable way of its row.

The partition's response valid pulses for every load that it serves, hit or miss, with the flags of the
hit way and zero flags on a miss. The top's response register takes hit and way from its own hit
register and clears data and flags on a miss.

Data injection flips the bits set in ``INJ_MASK_LO``, ``INJ_MASK_HI`` and the check-bit mask of
``INJ_CTRL`` in way ``INJ_CTRL.way`` after encoding, in the next write of a held row (the lowest-numbered
sub-bank if several write in one cycle). Tag injection flips the tag mask in the next tag write of the
selected copy.


ECC counters and error log
==========================

Each sub-bank reports at most one data event per cycle. For a load read it is the worst error of the hit
ways it serves, and for an RMW read the worst of the row, uncorrectable first and then the lowest way.
Two loads that share a read therefore give one event. Each tag pipe (``ld0``, ``ld1``, invalidate)
reports one tag event per lookup that finds a parity error or a multi-way hit. The same stored error is
counted on every read that sees it until a write removes it.

.. list-table:: Event timing (``c`` the slot of a load or lookup, ``r`` of an RMW read)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Event
     - Registered at its source
     - Registered by the log
     - Counters and log updated
   * - data error of a load
     - end of ``c`` + 5
     - end of ``c`` + 6
     - end of ``c`` + 8
   * - data error of an RMW read
     - end of ``r`` + 5
     - end of ``r`` + 6
     - end of ``r`` + 8
   * - tag error of a lookup or invalidate
     - end of ``c`` + 2
     - end of ``c`` + 3
     - end of ``c`` + 5

The partition registers a data event one cycle after its load response, which gives the priority choice a
cycle of its own. A load's event is therefore visible in ``CE_COUNT`` or ``UE_COUNT`` from ``c`` + 9,
three cycles after its ``ldN_rsp_valid``. The events that the log registers in one cycle are the data
events of slot ``c`` and the tag events of slot ``c`` + 3.

``CE_COUNT``, ``UE_COUNT`` and ``TAG_COUNT`` add every event of their kind and saturate at 2^32 - 1. The
log keeps the first event while ``LOG_STATUS.valid`` is clear. Among the events that it registers in one
cycle it takes an uncorrectable data error first, then a corrected one, each from the lowest sub-bank,
then a tag error of ``ld0``, ``ld1`` and the invalidate in that order, and it sets ``overflow`` if any
other event came in that cycle. Every later event sets ``overflow``. A clear of a counter or of the log
in the cycle of an update keeps the events of that update. These registers are held in the ``clk``
domain and reached from ``hclk`` through a four-phase request and acknowledge crossing. The register map
is in the interface document.

Every access is carried out in one ``clk`` cycle, its access cycle. A read takes its value in that cycle,
and a write takes effect at its end. The AHB side raises the request at the ``hclk`` edge after the one that
takes the address phase, or later while the previous access's acknowledge is still seen high, and holds the
address and write data with it. The access cycle is the cycle after the one in which the synchronized
request is first seen high, so it starts at the third ``clk`` edge after the request rises, or at the
fourth if the first synchronizer flop misses it. The acknowledge is raised at the end of the access cycle
and needs three more ``hclk`` edges (two in its synchronizer and one to raise ``ahb_hreadyout``), so the
data phase ends at least three ``hclk`` periods after the access cycle.


Post-reset initialization
=========================

After ``rst_n`` the valid flops, PLRU, fill buffer, PSQ, queues, counters, log, injection state and, in
revision 1, ``WAY_FENCE`` are clear. The top then writes every set of every sub-bank with zeros and zero
check bits (a valid codeword), all eight sub-banks in parallel, 256 cycles, so that later RMW reads find
no false errors. The tag macros are not written, because clear valid flops hide them.

Counting the first ``clk`` edge at which the synchronizer samples ``rst_n`` high as edge 1, the domain
runs from edge 3, and the partitions from edge 4. Initialization waits one more cycle for them and takes
the slots of the 256 cycles after edges 4 to 259. Every ready output is high as sampled from edge 262
on, so the first transfer of any ``clk`` port can be taken at edge 262.


Test
====

MBIST
-----

March C- runs on all 96 macros at once at core clock, with one engine in each partition (20 macros) and
one at the top (16 tag macros): up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is
10 x 256 = 2560 macro cycles and a few of pipeline. Every macro gets its own fail bit, read through the
TAP with ``done`` and ``pass`` (done and no fail).

The TAP's ``MBIST_START`` command leaves the ``tck`` domain as a one-cycle pulse from a flop that resets
to 0. The ``clk`` side passes it through a two-flop synchronizer and a previous-value flop, all resetting
to 1, and starts on a rising edge only. Neither ``trst_n`` nor ``rst_n`` can therefore fire MBIST. The
pulse lasts one ``tck`` period (10 ns), which spans many ``clk`` cycles. One ``clk`` pulse then starts
all five engines, a start during a run restarts them, and every ready output is low from the start until
every engine is done. MBIST destroys the array contents and leaves every word zero. An ``rst_n`` reset
must therefore follow before functional use.

MBIST must pass in simulation on the routed netlist, and with one stuck cell set in one macro's model it
must fail exactly that macro's bit.

Scan
----

The design has full scan with 40 chains whose lengths are within 2% of each other. Flops become scan
flops after the floorplan and are stitched in placement order after the first global placement. The TAP's
own flops are not on the chains, because the TAP sets up the test, and they use the kit's
asynchronous-reset flop. The other ``tck`` flops of the test controller are scan flops like the rest.

Each partition carries ten fixed chain segments with their own ports (``scan_in[9:0]``,
``scan_out[9:0]``). Chain 10 ``p`` + ``j`` of the top runs from ``scan_in`` through its share of the top's
flops, in placement order towards the ports of ``u_partp``, then through segment ``j`` of ``u_partp`` and a
lockup latch to ``scan_out``. Every one of the 40 chains therefore crosses exactly one partition, and the
four partitions' 40 segments are all used.
Because the four instances are identical, balancing the ten segments inside the partition and the top's
share over the 40 chains is enough for the 2% target.

A lockup latch (``DLLx1_ASAP7_75t_R``, transparent while its clock is low, clocked by the launching
flop's clock) goes wherever a chain crosses a partition boundary or changes clock:

* in the partition, at the start of each segment, behind ``scan_in``
* in the top, behind each partition segment's ``scan_out``
* in the top, at each change between the ``clk``, ``hclk`` and ``tck`` flops of a chain

Each clock's flops are kept together within a chain so that a chain changes clock as few times as
possible. A latch adds no shift cycle.

In ``scan_mode`` every synchronized reset is taken straight from its port, and the clock gates are opened
by ``scan_en`` through their test enable.


Clocks
======

.. list-table:: Clocks (all three asynchronous to each other)
   :header-rows: 1
   :widths: 12 15 20 53

   * - Clock
     - Period
     - Pin
     - Drives
   * - ``clk``
     - 900 ps
     - west edge
     - everything except the AHB-Lite slave and the TAP, including the four partitions
   * - ``hclk``
     - 2.5 ns
     - south edge
     - AHB-Lite slave and its half of the register crossing
   * - ``tck``
     - 10 ns
     - south edge
     - TAP, its side of the MBIST start and status

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Timing
   * - ``func``
     - ``clk`` 900 ps, ``hclk`` 2.5 ns, ``tck`` 10 ns, setup uncertainty 3% of each period, hold 8 ps
   * - ``shift``
     - every clock 10 ns, ``scan_en`` = 1, crossings timed through the lockup latches
   * - ``mbist``
     - ``clk`` 900 ps with the BIST paths selected

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 20 40 40

   * - From, to
     - Signals
     - Method
   * - ``hclk`` to ``clk``
     - register request, address, write data, the slave's reset state
     - request level through a two-flop synchronizer, with the fields held steady while it is high, and
       the reset state as a level through another
   * - ``clk`` to ``hclk``
     - acknowledge, read data
     - acknowledge through a two-flop synchronizer that resets to 1, with the data held steady
   * - ``tck`` to ``clk``
     - MBIST start
     - one-``tck`` pulse, synchronizer and edge flop resetting to 1
   * - ``clk`` to ``tck``
     - MBIST done, pass, fail bits
     - done through a two-flop synchronizer, while pass and fail are steady once done is 1

Synchronizers, clock gates (``ICGx1_ASAP7_75t_R`` with test enable) and reset synchronizers are reached
only through their wrappers. Each crossing path is bounded by a maximum delay of one period of the
receiving clock instead of a false path.

The top builds one ``clk`` tree from the west-edge pin to its own flops, the tag macros and the four
partitions' ``clk`` pins, which it reaches through one balanced branch (Clock trees). Each partition
builds its own tree, and the top balances the partitions against its own flops by the partition's
insertion delay, so that the registers on both sides of a partition port see nearly the same clock
arrival.

Clock trees
-----------

Both levels build each tree with a skew target of 25 ps over its registers, and then hang the SRAM clock
pins on it beside the nearest ungated leaf. Skew is the spread of the clock arrivals at the edge-triggered
registers of one clock, on the routed layout with extracted parasitics and without the derates, at SS and
at FF. Two allowances come on top of the tree builder's target. Routing adds up to 10 ps, because the
builder times its wires by an estimate, and a clock gate in place of a buffer adds up to 15 ps more to a
gated branch. The ungated registers are therefore held to 35 ps and all registers to 50 ps, on every
clock of both levels.

The clock gates of the RTL are RVT cells, and the trees are built of SLVT buffers. An RVT cell slows
from FF to SS by more than the SLVT buffers, so a gated branch balanced against ungated ones at one
corner is off at the other; at the top, with 521 row and word gates, that put the gated registers 8 ps
late at SS and 3 ps early at FF (run record top-clock-skew). The top's flow therefore puts each of its
clock gates on the SLVT gate of the same footprint and pins before its tree is built. The partition
keeps its RVT gates, whose branches meet its bounds with room (14.8 ps ungated at SS).

.. list-table:: Clock skew bounds
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Clock
     - Registers
     - Bound
   * - ``l1d_part``
     - ``clk``
     - all
     - 50 ps
   * - ``l1d_part``
     - ``clk``
     - ungated
     - 35 ps
   * - ``l1d_top``
     - ``clk``
     - all
     - 50 ps
   * - ``l1d_top``
     - ``clk``
     - ungated
     - 35 ps
   * - ``l1d_top``
     - ``clk``
     - partitions
     - 5 ps
   * - ``l1d_top``
     - ``hclk``
     - all
     - 50 ps
   * - ``l1d_top``
     - ``hclk``
     - ungated
     - 35 ps
   * - ``l1d_top``
     - ``tck``
     - all
     - 50 ps
   * - ``l1d_top``
     - ``tck``
     - ungated
     - 35 ps

The partitions' clock pins at the top are held to 5 ps of each other ("partitions" in the table). The
top's hit vector reaches the far partitions with no cycle to spare, and each partition's registers take
their edge from its pin, so the four partitions must be clocked together. Left to itself, the tree
builder reached each pin as early as its distance from the clock port allowed, and the two partitions on
the east side were clocked 29 to 33 ps after the two on the west (run record top-partition-clocks).
The top's flow therefore drives the four pins, before the tree is built, from one cell at the centre of
the pins with two cells beside each pin, so that the four paths have the same cells and the same length
of wire. The tree builder counts that branch, with the partitions' own tree delays, when it balances
the tree. The SRAM clock pins and the partitions' registers are reported with their insertion delays but
carry no bound. A partition's registers are read at the top as its clock pin's arrival plus the least
and greatest tree delays of its timing view, which include the partition's derates. Clock slew is judged
only by the libraries' limits, as on every other net, because the constraints set no slew limit on clock
paths.

Every leaf cell of the top's tree that drives a cluster of registers is a BUFx12f; only the buffer
behind each of the 512 row clock gates stays a BUFx24 for its eight flops. With the larger leaf cells
that the tree builder also picks, a few leaves of the error log's flops on one to eleven registers came
out about 5 ps early once routed, and the ungated registers spread over 36.3 ps at SS.


Resets
======

All three resets are active-low asynchronous inputs. ``rst_n`` and ``hresetn`` pass through a two-flop
reset synchronizer in their domain and then reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``hresetn`` also passes a second synchronizer in the ``clk`` domain, which shuts the
register crossing (see the ``hresetn`` row below). The synchronizer samples the port on its first flop only, so its output follows the
port two rising edges later in both directions. The flops behind it are therefore cleared from the third
rising edge after the port falls, and they run again from the third rising edge after it rises. The
partitions register the synchronized ``rst_n`` once more, one edge later still. ``trst_n`` resets the TAP
asynchronously, as IEEE 1149.1 requires, and works with ``tck`` stopped. ``clk`` and ``hclk`` must keep
running while their resets are low.

No port accepts a transfer while the logic behind it is in reset:

* Every ready output of the ``clk`` ports is low as sampled at the third ``clk`` edge after ``rst_n``
  falls and at every later edge until initialization has finished, and no response, notice or
  ``fill_done_valid`` is sent at those edges. Loads, stores, fills and invalidates accepted before the
  third edge are lost.
* The ``hclk`` side is in reset from the third ``hclk`` edge after ``hresetn`` falls to the second edge
  after it rises. The third edge sets ``ahb_hreadyout`` high (as AHB-Lite requires of a slave in reset),
  so it can still be low in the cycle before that edge, and the slave drops its request to the ``clk``
  side at the same edge. An address phase sampled at the first or
  second ``hclk`` edge after ``hresetn`` rises, while the synchronized reset is still low, is kept and
  served with wait states like any later one.
* While only the ``clk`` side is in reset, an AHB access waits with ``ahb_hreadyout`` low and completes
  after the ``clk`` side has left reset, which does not wait for initialization.
* While ``trst_n`` is low, and while ``scan_mode`` is 1, the TAP stays in Test-Logic-Reset with
  ``IDCODE`` selected.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the ``clk`` domain: valid flops, PLRU, fill (a fill in progress is lost), PSQ, kill and
       notice queues, counters, log, injection state, ``WAY_FENCE`` (revision 1), MBIST engines and
       results, and the MBIST start synchronizer, which resets to 1. Then runs initialization. It does
       not clear an acknowledge already raised to the AHB side, so an access answered before the reset
       keeps its answer. An access not yet answered waits through the reset and is then served from the
       contents after it, a read with the value after the reset and a write applied after the reset.
       The TAP and the AHB side are not reset, and MBIST does not start.
   * - ``hresetn``
     - Clears the AHB-Lite slave and its half of the crossing, and the slave drops its request. An
       access in progress is abandoned and its read data is lost. An aborted write may land or not. The
       ``clk`` side takes no request from the second ``clk`` edge after ``hresetn`` falls until it has
       seen the slave's own reset begin and end, so a request that the slave holds from power-up, or one
       cut by the reset, is never carried out, with the ``clk`` side in reset or not. The acknowledge
       synchronizer resets to 1, so no new request goes out until the ``clk`` side has been seen idle,
       and an acknowledge left from before the reset cannot end the next access. Counters, log and
       injection state are kept.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset and clears the start flop. A running MBIST finishes and its
       results stay readable. No start is sent.

Each reset must be long enough for everything that it clears. The minimum length is the longest of
these needs.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 12 63 25

   * - Reset
     - Needs
     - Minimum length
   * - ``rst_n``
     - Two ``clk`` periods low at the port, so that the synchronizer's first flop samples it low at
       least once with a cycle to resolve. Every flop of the domain then clears at a single edge.
       Initialization follows before any port is ready.
     - 1.8 ns (2 ``clk`` periods)
   * - ``hresetn``
     - Two ``hclk`` periods for the synchronizer. The request that the slave drops must also stay low
       long enough for the ``clk`` side's two-flop synchronizer to see it fall, which takes 3 ``clk``
       periods plus resolution time (2.7 ns). The internal reset holds it low for at least two
       ``hclk`` periods (5.0 ns), which covers that.
     - 5.0 ns (2 ``hclk`` periods)
   * - ``trst_n``
     - The minimum pulse width at the reset pin of the kit's asynchronous-reset flop
       (``DFFASRHQNx1``), which the SS Liberty gives as 35 to 81 ps for input slews of 5 to 80 ps and
       321 ps at its largest slew of 320 ps. Any such pulse resets the TAP, with ``tck`` stopped or
       running.
     - 0.33 ns

The minimum lengths hold for each reset alone and for any overlap of them.


Floorplan
=========

Partition
---------

The partition is 2 wide by 1 high, with macro and cell area at 62% of its core. Its macros take
16 x 702.24 + 4 x 351.12 = 12,640 um2. The plan's first estimate was about 9,000 um2 for 62,000 cells, so
the core would have needed 21,640 / 0.62 = 34,900 um2, with H = sqrt(34,900 / 2) = 132 um and W = 264 um.

The first synthesis gives 4,980 um2 of standard cells (see Sizing). The core then needs
(12,640 + 4,980) / 0.62 = 28,420 um2. On the row and site grid that is 238.19 x 119.34 um, and with a
1.08 um margin on each side the partition outline is W x H = 240.35 x 121.50 um. The floorplan script
derives the outline in this way from the synthesized netlist, and the outline therefore follows the cell area.

The ports lie on the south edge, which faces the spine. There are 592 of them at ``WAYS`` = 8, or
0.41 um of edge each. Each sub-bank's ten macros form one row of 8 x 16.72 + 2 x 8.36 = 150.48 um plus
channels. Two such rows do not fit side by side in 238 um, so the two rows are stacked along the far
(north) edge, sub-bank 1 outermost, and take about 84 um of the core's 119.34 um. Macros keep
orientation N or FN, with their M4 pins on a vertical edge, and are placed as facing pairs (ways 0 and
1, 2 and 3, the two check macros, 4 and 5, 6 and 7) with their pins across a channel that holds those
ways' decoders and encoders. The five channels share the rest of the core width, (238.19 - 150.48) / 5
= 17.5 um each on the site grid, so the pairs abut one another and no plain channel is left between
them. Way select, the PSQ and the boundary registers lie in the remaining 35 um between the macro rows
and the ports.

Top
---

The top is square, with the partitions at its four corners, 10 um from the die edges and 10 um apart
east to west. ``u_part0`` (north-west) and ``u_part2`` (north-east) are placed R0, and ``u_part1``
(south-west) and ``u_part3`` (south-east) MX, so their ports face the spine and their macros read as S
or FS in a flat view. The west pair is nearest the ports.

* Die side = 10 + W + 10 + W + 10 = 2W + 30 = 510.7 um (558 um at the plan's W = 264 um).
* Spine height = die side - 2 x 10 - 2H = 2W + 10 - 2H = 247.7 um (274 um in the plan).

.. list-table:: Partition origins (lower left, um)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_part0``
     - 10
     - 379.2
     - R0
   * - ``u_part1``
     - 10
     - 10
     - MX
   * - ``u_part2``
     - 260.35
     - 379.2
     - R0
   * - ``u_part3``
     - 260.35
     - 10
     - MX

The tag macros (16 x 375 = 6,000 um2), port pipeline, arbiter, valid and PLRU flops and response
registers sit at the spine's west end. Each copy's eight tag macros form a row of about 72 x 42 um near
its load port's pins. The top's own logic fills only a small part of its 510.7 x 247.7 um spine,
because the die is square.

All ``ld*``, ``st*``, ``fill*`` and ``inv*`` pins, with ``clk`` and ``rst_n``, sit on the west edge
within the spine in the order that the interface document's West edge order section specifies for the
LSU. These 718 pins share 247.7 um, 0.34 um each, on the horizontal layers (M4 pitch 0.048 um). ``ahb*``,
``hclk``, ``hresetn``, ``scan*``, ``tap*``, ``tck`` and ``trst_n`` (171 pins) sit on the south edge.

Partitions route signals and power on M1 to M6. Top signals use M1 to M7 and cross the partitions on M7.
M8 and M9 carry only power.


Power and IR drop
=================

One bump array of 50 um pitch covers the whole die, VDD and VSS alternating as a checkerboard, so each
rail's nearest bumps are 71 um apart. The array starts 25 um from the die's corner and has 50 bumps of
each rail.

IR drop is judged at 1.25 times the workload's power (two loads and one store every cycle, a line fill
every 16 cycles). Drop is linear in current, so sign-off's figure at 1.0 times may be at most
3% / 1.25 = 2.4% for both levels together. The levels' drops add, and we give 0.8% to the partition,
whose grid is short under the top's straps, and 1.6% to the top (11.2 mV at the analysis supply of
0.7 V). Every macro must count at least the power of the table below.

.. list-table:: Macro power
   :header-rows: 1

   * - Macro
     - Power counted for IR drop
   * - ``fakeram_256x64``
     - 2.5 mW
   * - ``fakeram7_256x32``
     - 1.5 mW
   * - ``fakeram7_256x34``
     - 1.5 mW

The macro views charge a fixed clock energy every cycle, 3.18 mW per macro at the workload, whether the
macro is read, written or idle, as long as its clock runs free, which it does in every mode. That is
above every figure of the table, so the sign-off counts each macro's view power alone and adds nothing.
``scripts/check_macro_power.py`` holds each macro of a routed level at or above its figure in the
sign-off's instance power, with anything that the sign-off's limits add, and fails if the table, the
layout or a macro is missing. Until release 1.0 the sign-off added the table's figures on top of the
views' power, which counted each macro twice.

Power for IR drop is taken over the workload's full-load window, the 3,000 cycles in which two loads and
one store are offered every cycle and a fill every 16. The workload run prints the window's ends as
``FIGURE full_load_start_ns`` and ``FIGURE full_load_end_ns``. The line preload before it and the drain
after it run far below full load, and until release 1.0 they were averaged in.

The specification's limits set no ``macro_mw``, so the sign-off adds nothing to a macro's view power and
counts each partition at the top with the power of the partition's own run. From release 1.2 the power
and IR drop figures come from the sign-off itself. Release 1.1's came from stand-in runs of the same two
checks, because the limits of that time set ``macro_mw`` to 0, which the sign-off command takes only
above zero. Every IR drop figure here is an estimate, because the macro views are typical only and charge
a fixed clock energy.

.. list-table:: Power and IR drop on both bases
   :header-rows: 1

   * - Figure
     - First basis, run4-signoff
     - New basis, same layouts
     - New basis, releases 1.1 and 1.2
   * - Partition power
     - 121.9 mW (75.9 mW of views, 46 mW added)
     - 78.0 mW
     - 78.0 mW
   * - Top power, partitions included
     - 582.2 mW
     - 386.4 mW
     - 384.8 mW
   * - Partition IR drop, VDD and VSS
     - 0.61%
     - 0.62% and 0.49%
     - 0.62% and 0.49%
   * - Top IR drop, VDD
     - 1.57% (11.0 mV)
     - 1.01% (7.1 mV)
     - 1.01% (7.1 mV)
   * - Top IR drop, VSS
     - 1.95% (13.6 mV)
     - 1.25% (8.7 mV)
     - 1.25% (8.7 mV)
   * - Both levels, at 1.0 and 1.25 times
     - 2.56% and 3.20%
     - 1.87% and 2.33%
     - 1.87% and 2.33%

The first basis is run4-signoff (commit f37663f, whole run, views' power plus the table's figures). The new
basis on the same layouts (partition 62a8d943fd54, top da3dba0182f7) comes from the stand-in runs
(commit b8423fa) on that build (run record power-basis). The partition's drop hardly moves with its
power, because its worst point is the clock buffer beside the SRAM clock pins, which the views' clock
energy feeds on both bases. The top's drop falls with the partitions' current. Release 1.1 (run
release-1.1, commit fc02a36) has the same partition and grid, and its top's new tree and fill moved
its power by 1.6 mW. Release 1.2 (run release-1.2, commit cb11312) has release 1.1's layouts, and the
sign-off's own power and IR drop checks gave the same figures.

Current budget
--------------

The grid was sized on the first basis, which read 580 mW at the workload, 122 mW in each partition and
93 mW in the top's own cells and macros. That is 0.83 A on each rail, or 16.6 mA per bump on average.
Over a partition the density is 122 mW in 29,200 um2, so each bump there feeds about 21 mW (30 mA) from
its 5,000 um2 share. On the new basis the partitions draw 78 mW each, and every current here is about
a third lower.

The first grid had one 1.6 um strap of each rail every 50 um on M8 and M9 and dropped 127 mV (18.1%).
Its voltage map shows where. The whole of each partition sits 108 to 127 mV down, the top's cells next to
a bump only 5 mV. The largest currents in the map are 30 to 40 mA on the M8 and M9 runs that leave each
bump, while the joints between M7 and a partition's M6 pins carry 0.1 mA at the median. The loss is the
spreading from each bump along two narrow straps, at 0.25 ohm per um, and neither the vias nor the
partition's pins.

Grid
----

A bump's current spreads over its 5,000 um2 share through M9 in one direction and M8 in the other, so
the two layers act as one sheet. The drop from a 16 um pad to the edge of its share is about
I x Rs / (2 pi) x (ln(40 / 9) - 0.5), or 4.7 mV per ohm per square at 30 mA. We keep that under half of
the top's 11.2 mV, so each rail needs a sheet of at most 1.2 ohm per square on each layer. At the kit's
0.40 ohm per square, that is 33% of each layer per rail, which is as much as the rules allow.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - M9 (vertical), M8 (horizontal)
     - 2.0 um (the widest allowed), VDD and VSS alternating 1.0 um apart, one pair every 6 um
     - M8 to M9 at every crossing, cuts at 0.114 um (272 a crossing)
   * - M7 (vertical)
     - 0.544 um pairs every 10.8 um over the spine; over each partition a pair 0.096 um apart
       flanking its centre line, pairs every 1.35 um within 5.4 um of that line, every 2.7 um beyond
     - M7 to M8 at every crossing, M6 to M7 with cuts at 0.078 um (28 a joint)
   * - M6, M5, M2, M1
     - as in the partition (M6 0.288 um and M5 0.12 um pairs every 5.4 um, rails on M1 and M2)
     - M6 straps at 2.7 um over the tag macros, M5 at 2.16 um onto their M4 pins

A partition's 22 VDD and 22 VSS pins are M6 straps across its whole width. The sign-off draws the
partition's current (174 mA) at the middle of each pin shape, so all of it enters on the partition's
vertical centre line, and the grid is designed for that. The pair of M7 straps on that line puts a via
array of each net 0.32 um from every point where current is drawn, and the denser pairs beside it give
each point further paths over short M6 runs. Most of the M7 over a partition is left to the top's
signals, which use about 20 mm of it. The bump's pad is taken as a 16 um square over the M9 straps. It
feeds every strap of its rail that lies wholly under it, two or three of them, at points 2 um apart
(``scripts/bump_sources.py`` writes them for the sign-off).

The first grid dropped 18.1% and the second 4.53%, the second almost all in the M6 runs and the few V6
cuts between the centre line and M7 straps 1.8 to 3.6 um away (runs/top-grid.rst). The third grid,
estimated on the release layout with the sign-off's method, reads 1.57% on VDD and 1.95% on VSS. The
rest is the spreading from the nearest bumps through M9, M8 and M7 to the centre line. M8 and M9 are
filled with the widest straps that the rules allow, so more copper there is not available, and M8
aligned to the partition's pins traded the M7 runs for lateral M8 at no net gain. The spine holds 1.40%.
The sign-off of the third grid read 1.57% on VDD and 1.95% on VSS on the first basis (run3-signoff), so
the top's IR drop and the sum of both levels (2.56%) stayed open after three grids (runs/top-grid.rst).
On the new basis the same grid reads 1.01% and 1.25%, and both levels together 1.87%.

Sizing
======

.. list-table:: Sizes at WAYS = 8
   :header-rows: 1
   :widths: 28 18 24 15 15

   * - Level
     - Planned cells
     - First synthesis, cells
     - Macros
     - Outline (um)
   * - ``l1d_part`` (each of four)
     - 62,000
     - 32,290
     - 20
     - 240.35 x 121.50
   * - ``l1d_top`` (own logic)
     - 35,000
     - 40,667 (45,037 after the timing changes of the first placements)
     - 16
     - 510.7 x 510.7
   * - whole cache
     - 283,000
     - 169,827 (174,197 after the timing changes)
     - 96
     -

The partition synthesizes to 32,290 cells at ``WAYS`` = 8, among them 5,876 flip-flops and 13 clock
gates, with about 4,980 um2 of standard cells. That is about half of the planned 62,000 cells and
9,000 um2. ``WAYS`` is already at its top value, so the planned partition size is corrected to the
measured one, and nothing is added to reach the plan's figure. The outline, die side and spine above
follow from it. Associativity moves the size most. At ``WAYS`` = 4 the capacity halves, the throughput
holds and about a third of the cells go. The timing figures that rest on the macro timing views
are estimates, because the views are typical-only.

The top's own logic first synthesized to 40,667 cells with 7,370 flip-flops, above the planned 35,000,
mostly in the two 2,048-flop arrays of valid and PLRU bits and their 256-to-1 read multiplexers. Timing
changes of the first placements (registered fill and invalidate inputs, a fill buffer word beside each
partition, registered copies of the BIST pins) brought it to 45,037 cells with 7,970 registers. The
planned sizes are corrected to these figures: 32,290 for each partition, about 45,000 for the top and about
174,000 for the whole cache, against the first estimate of 283,000. Both stay inside the cell counts of
their sign-off limits (124,000 and 70,000).


Way fence
=========

Release 1.3 adds a way fence to the top. Error logging can show that one way's macros are weak, for
example corrected errors that keep coming from one way in ``LOG_WHERE``, or a way that MBIST found
marginal. Software then fences that way, and the cache stops allocating lines into it, with the same
masks and floorplan. The partition is not touched.

The top of release 1.2 is revision 0 and the fenced top is revision 1. ``ID`` [15:8] reads the revision,
so software can tell the two apart. Every rule of this document holds for both revisions, except the
victim choice and the victim's PLRU update of the Fills section, which belong to revision 0 and which
this section extends for revision 1.

Register
--------

``WAY_FENCE`` holds one bit per way, and a set bit fences its way. Its offset, fields, access and reset
value are in the interface document's register map. A fenced way is never chosen as the victim of a fill,
and nothing else reads the register.

Let ``F`` be the set of fenced ways, taken from ``WAY_FENCE`` [``WAYS`` - 1:0], except that ``F`` is
empty while every one of these bits is set. A fill must always find a way, because the LSU waits for the
line that it asked L2 for, and L2 cannot take a fill back. The interface document gives what software
sees of this case.

``rst_n`` clears the register, so the fence is lost at every ``rst_n``, including the one that must
follow MBIST, and software writes it again afterwards. A write that waits through ``rst_n`` is carried
out as the domain leaves reset, long before the first fill can be accepted at edge 262 (Post-reset
initialization), so it keeps every fill out of the fenced ways.

Victim choice
-------------

In cycle ``D`` the victim is chosen among the open ways, those not in ``F`` in that cycle:

1. the lowest-numbered open way whose valid flop is clear, else
2. the lowest-numbered open way whose PLRU bit is clear, else
3. the lowest-numbered open way.

A fenced way whose valid flop is clear is passed over like a valid one. Cases 1 to 3 apply for every
``F``, the empty set included, so every state of the valid and PLRU rows gives a victim, and with it a
kill. Case 3 needs every open way's PLRU bit set. In revision 0 that cannot happen, because a row whose
bits are all set is reset at once. In revision 1 it happens while a fenced way's bit is clear, and in a
row of all ones after a fence has been cleared, where case 3 takes way 0 and its update resets the row
to way 0 alone.

The victim's update (Fills) counts the victim and every way in ``F`` in cycle ``D`` as used. Their bits
are set, and if every bit of the row is then set, the row keeps only the bits of these ways. Without this,
a fenced way that has emptied would keep its bit clear for good, the row would never reset, and every
later fill of the set would take the same way by case 3. With ``F`` empty the update is that of
revision 0, but revision 1 chooses exactly the victims of revision 0, and keeps the same PLRU state, only
while ``WAY_FENCE`` has stayed 0 since ``rst_n``.

Load hits update PLRU as in revision 0 and do not read ``F``, because their update lies on one of the
top's worst paths. A hit that sets the last clear bit of a row resets it to the hit way alone, which
clears the bits of the fenced ways. Once later hits have set every open way's bit again, the row is not
reset while a fenced way's bit is clear, and the set's next fill takes the lowest-numbered open way by
case 3, even if that way was used last. That victim's update sets the fenced ways' bits again.

A write of ``WAY_FENCE`` takes effect at the end of its access cycle (ECC counters and error log). A
victim chosen in that cycle or earlier uses the old ``F`` for its choice and its PLRU update, and its fill
lands in that way even if the write fences it. Every victim chosen from the next cycle on uses the new
value. At most one fill, the one in progress, can therefore still land in a way that the write fenced,
and its line is then like any other line already in a fenced way. The interface document gives these
outcomes against the AHB transfer.

The sub-bank model kills a freely chosen way and needs no change for the fence. The message model chose
its victims by the rule of revision 0. It now takes any way of the set and keeps no PLRU state, which
covers both revisions and every value of ``WAY_FENCE``, because none of its checks depend on which way is
taken. The Protocol models document gives its run.

Implementation
--------------

The fence lives in these modules of the top:

* ``l1d_regs_core`` holds ``WAY_FENCE``, reads it back, reads the revision in ``ID``, and gives ``F``.
* ``l1d_regs`` passes ``F`` out of the register block.
* ``l1d_fill`` masks the valid and PLRU rows with ``F`` and adds case 3 to the victim choice.
* ``l1d_plru`` captures ``F`` with the victim for its update, and its update logic is unchanged.
* ``l1d_top`` wires ``F`` from the register block to the fill and PLRU units.

The port list is unchanged, and ``l1d_part`` and every module that it instantiates are untouched.
Release 1.3 brought the fence into release 1.2's routed top by a functional ECO, whose plan, goals and
results are in the run record eco-fence. From release 1.4 the top is synthesized and laid out from RTL
that holds the fence.
