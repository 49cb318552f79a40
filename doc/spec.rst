Moorland-RSU specification
==========================

Moorland-RSU reassembles fragmented ESP datagrams for a 200G security NIC and
stages them for the decrypt engine. Fragments arrive from the receive parser on
one 256-bit AXI4-Stream port. They are spread over eight identical slices by a
hash of the tunnel index and the identification, and each slice stores up to
eight datagrams in SRAM until their fragments cover them. Complete datagrams
leave on a second 256-bit AXI4-Stream port towards the decrypt engine.
Datagrams that cannot be reassembled on chip leave on the same port, flagged
for the slow path.

The design is built in ASAP7 for a core clock of 1.06 GHz (0.943 ns). The
slice ``rsu_slice`` is hardened once and placed eight times (``u_slice0`` to
``u_slice7``). The top level ``rsu_top`` holds the dispatch and drain spine
and the register block. Ports, packet formats and registers are given in the
interface specification. Figures marked as estimates rest on placement
estimates or on the abstract SRAM model of the platform, not on a routed
layout.

The RTL is frozen at commit adabc65. From there on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in the run records.


Function and data flow
----------------------

Dispatch
~~~~~~~~

Ingress beats are registered at the west edge of the die. On the first beat
of a fragment the top computes the slice index from the 48-bit key
``{in_tunnel, in_ident}`` (``in_tunnel`` in the upper bits) and holds it until
the beat with ``in_tlast``::

   slice = key[2:0] ^ key[5:3] ^ key[8:6] ^ ... ^ key[47:45]

Beats travel east through four dispatch column stages. Column stage ``c``
(``c`` = 0 at the west) registers the beat and offers it to slice ``2c`` in the
north row and slice ``2c+1`` in the south row. The ingress stream is kept in
order, so a slice that cannot take a beat stalls the whole ingress.

Contexts and the range check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice has eight contexts. Each holds a key, the total length once a fragment
with ``more`` clear has been stored, a state, an 8-bit age, an in-flight count
and ``RANGES`` recorded ranges. A range is a half-open interval of units, where
a unit is 8 bytes. The states seen from outside are free, open, slow and
draining. A context that has been dropped, or whose flush is still being read,
is held in an internal state until it can be freed.

The first beat of a fragment is matched against the keys of all open and slow
contexts at once. On a miss the lowest-numbered context that is free and has
an in-flight count of zero is allocated, and the allocation is visible to the
key match of the next cycle. The in-flight count of a context rises when a key
match selects the context, by a match or by an allocation, and falls when that
fragment's last beat passes the range update, whether the fragment was stored
or forwarded. A context is reallocated only at a count of
zero.

A fragment covers the units ``[offset, offset + ceil(bytes / 8))``. At its last
beat this range is compared with all recorded ranges of the context at once.
A range that touches a recorded range at one end is merged with it. A range
that fills the gap between two recorded ranges merges all three into one entry
and frees the other entry. The rules below are applied in the order given, and
the first that holds decides the outcome and its single event.

.. list-table::
   :header-rows: 1
   :widths: 6 44 34 16

   * - order
     - condition at the range update
     - outcome
     - event
   * - 1
     - the fragment's context was dropped while the fragment was in flight
     - the fragment is dropped
     - invalid
   * - 2
     - a length consistency rule fails (below)
     - the datagram is dropped
     - invalid
   * - 3
     - the range shares a unit with a recorded range
     - the datagram is dropped
     - overlap
   * - 4
     - the range touches no recorded range and all ``RANGES`` entries are used
     - the context turns slow
     - slow
   * - 5
     - the total is known and one range covers ``[0, ceil(total / 8))``
     - the context turns draining and a drain job is queued
     - done

A dropped context is freed as soon as its in-flight count is zero. Key match
no longer sees it, so a later fragment with the same key starts a new
datagram. An exact repeat of a fragment of an open datagram overlaps, and
drops the whole datagram.

The key match, the allocation and the range update form a read-modify-write
loop over cycles 1 to 4. The result of cycle 4 (ranges, total length and state)
is forwarded into cycles 2 and 3 when the context index matches, so fragments
of one or two beats that follow each other closely give the same result as if
they had been apart.

Length consistency
~~~~~~~~~~~~~~~~~~

A datagram is dropped at the range update, and counted as invalid, in each of
these cases:

* a fragment with ``more`` set has a length that is not a multiple of 8 bytes,
* a second fragment with ``more`` clear gives a total different from the one
  recorded,
* a range ends beyond ``ceil(total / 8)``. This is checked against all
  recorded ranges when the total first becomes known, and against the new range
  of each later fragment.

A second fragment with ``more`` clear and the same total always overlaps the
first, and is handled by the overlap rule.

Duplicates
~~~~~~~~~~

A fragment whose key matches a draining context is a copy of a datagram that
has already completed. It is dropped alone, nothing is written, and the
duplicate event pulses once for the fragment. The draining datagram is not
affected. A copy that arrives after the drain has released the context finds no
match, starts a new datagram and will normally leave through aging on the slow
path.

Buffer and memory map
~~~~~~~~~~~~~~~~~~~~~

Each slice has sixteen ``fakeram_256x64`` macros (256 words of 64 bits) behind
the wrapper ``rsu_sram``, arranged as four lanes of 8 bytes by four rows. A
context owns 4 KB, which is 512 units. Unit ``u`` (0 to 511) of context ``c``
is stored as follows, where ``/`` is integer division.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - lane
     - ``u mod 4``
   * - row
     - ``(u / 4) mod 4``
   * - word address
     - ``c * 32 + u / 16``
   * - macro index
     - ``m = row * 4 + lane``
   * - macro instance in ``rsu_buffer``
     - ``u_sram_r<row>_l<lane>``

A beat whose byte 0 falls on unit ``u`` carries units ``u`` to ``u + 3``, which
lie in four different lanes of one row or of two adjacent rows. Each word is
therefore written whole, and no byte mask is needed. Group ``k`` of a beat
(bytes ``8k`` to ``8k + 7``) is written only if its first ``wr_tkeep`` bit is
set, so the short last beat of a fragment does not overwrite the words of a
neighbouring fragment. Bytes beyond the total length in the last word are
don't-care. A drain beat reads one row in all four lanes. A datagram starts at
unit 0, so drain beat ``k`` is row ``k mod 4`` and needs no rotation.

Grant between write and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro performs one access per cycle, shared by writes and the drain. The
lane arbiter gives the drain priority on all macros, and its one-cycle grant
reaches the four macros of the lane. Each macro has its own write queue, made
of a launch register at the macro inputs and words held behind it in three
storage slots that the four macros of a lane share. A word is written, in
order, in the first cycle in which the drain is not reading its macro. A drain
or flush job starts only when all queued words of its context have been
written, including words arriving in that cycle. The drain therefore cannot
read stale data, and a job that has started does not wait for writes.

The drain reads any one macro at most once in four cycles. Within a packet
consecutive beats read consecutive rows. A job that starts on row ``r`` reads
rows ``r``, ``r + 1`` and ``r + 2`` in its first three cycles, so it starts
only when each of these rows was last read at least four cycles before the job
reads it, which can delay a start by up to three cycles. When a row of a lane
holds two words behind its launch register, the buffer raises a registered
stall and the slice stops taking new beats. Up to four beats already in the
pipeline still arrive. The stall is high in a cycle exactly when some row of a
lane ended the cycle before with two or more stored words, so it falls in the
cycle after the last such row is back to one. A slice stall holds the whole
ingress, so it lasts no longer than the storage needs. The storage and the
length of the stall are derived under `Sizes and margins`_.

Drain
~~~~~

Drain and flush jobs wait in the completion queue in the order in which they
were issued, and the drain engine runs one job at a time. Drain jobs are issued
in the order in which their datagrams completed. A completion that finds the
job register busy, or earlier completions still waiting, puts its context
index into an eight-entry queue, and the queue is served before any flush
job. A fragment part
being forwarded (see `Slow path`_) goes ahead of all jobs still
waiting, and the slice output changes source only between packets. A draining
context is freed when the last read of its job has been issued to the macros.

A free and ready output is idle between packets for at most three cycles
while a job waits in the completion queue, once the job's queued words are
written. The next flush job of a slow context is issued only after the last
read of its previous one, which leaves four idle cycles between successive
flush packets of one context when no other job waits. A flush job is not
issued in a cycle in which the last beat of a fragment being stored is at the
range update. Each such cycle can add one idle cycle, and a run of one-beat
fragments being stored holds a waiting flush job for as long as the run lasts.

The drain spine has four column stages and a round-robin arbiter over the
eight slices. The arbiter grants one whole packet at a time. After the granted
slice's last beat is transferred, the grant passes to the next slice in index
order that has a packet waiting. The top keeps the order of the packets of one
slice.

Slow path
~~~~~~~~~

A datagram goes to the slow path on any of three triggers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - trigger
     - known at
     - action
   * - a beat whose kept bytes reach unit 512 or beyond, so it cannot be
       stored whole
     - that beat
     - the beat and the rest of its fragment are forwarded, the beats before it
       are stored, and the context turns slow
   * - the range touches no recorded range and all ``RANGES`` entries are used
     - the fragment's last beat, with its data stored
     - the context turns slow
   * - no context is free at the key match
     - the first beat
     - the whole fragment is forwarded and nothing is recorded

When a context turns slow, the stored part of the current fragment is
recorded as a range, and all stored ranges are then flushed, each as one
flagged packet, in any order. Later fragments of a slow context are forwarded
whole. The slow event pulses once for each datagram that turns slow and once
for each fragment forwarded because no context was free.

The unit-512 trigger takes precedence over rules 2 and 3 of the range update.
The stored beats are recorded as a range, merged with any range that they
touch, even where the fragment overlaps a recorded range or breaks a length
rule. The context turns slow, and only the slow event pulses. A fragment that
rule 1 drops, or whose key matches a draining context, is dropped whole, and
nothing of it is forwarded.

A forwarded beat keeps its data and keep bits, so ``out_offset`` gives the unit
of its byte 0. A flush packet is read from the buffer in whole beats, so its
first beat starts at the row boundary below the range, and ``out_tkeep`` clears
the bytes outside the range. ``out_more`` is clear on a flush packet only when
the range ends exactly at a recorded total, because the end of a datagram over
4 KB is not stored and its highest stored range is not its end. The field
values of each packet kind are tabled in the interface specification, Output
packets.

A forwarded beat waits in the slice until the drain output is free, which
means that the current packet has ended and the top has granted the slice. The
slice input stalls meanwhile, and with it the whole ingress. This is a limit
of the slow path.

Aging
~~~~~

Each context has an 8-bit saturating age. It counts ``ctl_age_tick`` pulses
and is cleared at each key match and at allocation. The register block sends
a tick once per ``AGE_PRESCALE + 1`` core cycles. The sweep visits one context per
cycle, and acts when the age exceeds ``ctl_age_limit`` and the in-flight count
is zero.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - context
     - sweep action
   * - open
     - flushes all stored ranges as flagged packets, then frees the context.
       Fragments of the key that arrive during the flush are forwarded.
   * - slow, flush read from the macros
     - frees the context
   * - slow, flush not yet read
     - none
   * - draining or free
     - none
   * - any, with a non-zero in-flight count
     - none

The aged event pulses once for each context that ages, at the start of the
flush for an open context and at the free for a slow one. The sweep's
free enters the range update through the same arbiter as fragment updates, and
the in-flight count is checked again in the cycle in which the free commits. A
key match in that cycle cancels the free. A context therefore leaves by aging
between ``limit`` and ``limit + 1`` tick periods after its last key match,
plus up to eight cycles for the sweep to reach it. A limit of 0 disables aging,
and so does 255, since the age saturates there.

Flushing an aged open context keeps a datagram whole on the slow path when it
has been split between a forwarded fragment and a context allocated later.
Holding a slow context until its flush has been read keeps its words from being
overwritten by a new allocation while the drain is back-pressured. The
in-flight count keeps a fragment in the pipeline from landing in a context that
was freed and allocated to another key while it was in flight.

Events and counters
~~~~~~~~~~~~~~~~~~~

A slice reports each event as a one-cycle pulse on its own ``ctl_event_``
output, and each pulse stands for one event. Every event but the aged one
pulses in the cycle after the range update of the fragment's last beat (cycle
5 of the pipeline table, later while the slice stalls), and the aged event
pulses in the cycle after the sweep acts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - pulses once for each
   * - ``ctl_event_done``
     - datagram that completes
   * - ``ctl_event_overlap``
     - datagram dropped for overlap
   * - ``ctl_event_duplicate``
     - fragment dropped as a copy of a draining datagram
   * - ``ctl_event_slow``
     - datagram that turns slow, and fragment forwarded because no context was
       free
   * - ``ctl_event_aged``
     - context that ages
   * - ``ctl_event_invalid``
     - datagram dropped by the length rules, and fragment dropped because its
       context was dropped while it was in flight

The pulses are registered in the spine and summed over the eight slices into
one 32-bit wrapping counter per event kind. Events of several slices in one
cycle are all counted.

Register block and register port crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block sits in the ``core_clk`` domain. It holds the age limit and
prescaler, the BIST controls and status, and the event counters. The register
port runs on ``reg_clk``, which is asynchronous to ``core_clk``, and a small
``reg_clk`` side carries each request across.

The ``reg_clk`` side takes a request, captures its address, direction and data,
and raises a crossing request that enters the core domain through a two-flop
synchronizer. The core side executes the synchronized request once, raises its
acknowledge, holds the read data, and lowers the acknowledge when the
synchronized request falls. The acknowledge returns through a second two-flop
synchronizer. On seeing it the ``reg_clk`` side latches the read data and
withdraws the crossing request at once. It raises ``reg_ack`` only if
``reg_req`` has been high at every edge since the request was taken, and
``reg_ack`` then stays high until ``reg_req`` falls. A request that its
requester has already ended, as can happen around a reset, is therefore not
acknowledged. No new crossing request starts before the returned acknowledge is
low.

Because the crossing request is withdrawn when the acknowledge returns, an
acknowledged request is no longer pending in the core domain, and a core reset
of the minimum length cannot make the core execute it again. A request that has
not been acknowledged when a core reset ends is still pending and is executed
after it. No register has a read side effect, and each write sets a
value or clears a counter. A write executed twice across a core reset is
therefore harmless. A BIST start executed before the reset is stopped by the
reset itself.

The ``reg_clk`` side takes the register reset from its reset register, so every
capture changes at ``reg_clk`` edges only, and the side is cleared from the
second edge after ``reg_rst_n`` falls. ``reg_ack`` falls with ``reg_rst_n``. At
each edge the side records whether ``reg_ack`` is high for the request still
held, sampling the port as the requester does. Where ``reg_rst_n`` falls just
before an edge at which ``reg_ack`` is high, the record can see ``reg_ack`` low
while the requester, behind the longer path of the output, still sees it high.
Such a request is then taken again if its ``reg_req`` is still high when the
reset ends. The reverse, which would leave the requester waiting until it
lowers ``reg_req``, needs the requester's clock to lead ``reg_clk`` at the
record by more than the output path's delay over the record's input path. A
request without this record, whose ``reg_req`` is still high when the reset
ends, is taken again as a new request. The core may have executed it before the
reset, so it can be executed twice. A repeated write leaves the same value, a
repeated counter clear also drops the events counted between the two
executions, and a repeated BIST start runs BIST again if the first run has
ended. A request with the record is not taken again until ``reg_req`` has
fallen. The record survives a register reset alone. It is cleared while
``reg_ack`` is low and the core is in reset, which the side reads through a
two-flop synchronizer, so the power-on resets leave it clear whatever its
power-up value.


Pipeline and latency
--------------------

The table gives the slice pipeline for the last beat of a fragment that
completes its datagram, without contention. Cycle 0 is the cycle in which that
beat is held in the slice input register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - slice input register
   * - 1
     - key match against the eight contexts, allocation
   * - 2
     - context read, unit address, end of fragment from ``wr_tkeep``
   * - 3
     - range compare against all recorded ranges
   * - 4
     - merge, coverage, context update
   * - 5
     - completion queue, last write words rotated into the launch registers
   * - 6
     - last write words written to the macros
   * - 7
     - drain start, first read address
   * - 8
     - lane grant, macro input registers
   * - 9
     - macro read
   * - 10
     - lane read register
   * - 11
     - output register at the ``dr_`` pins

The first drain beat is therefore presented on ``dr_`` in cycle 11 and, with
``dr_tready`` high, transferred twelve cycles after the last fragment beat is
transferred on ``wr_``. The limit is twelve, measured without contention and
with no queued words waiting, so no cycle is spare.


Sizes and margins
-----------------

Write queue depth
~~~~~~~~~~~~~~~~~

A beat's four groups fall in four different lanes, so a lane receives at most
one word per cycle. A word is stored behind a launch register only in a cycle
in which the drain reads that macro. In the same cycle every other row of the
lane that holds stored words passes one to its launch register. The stored
words of a lane therefore grow only while they all belong to the row being
read, and then by one word per read of that row.

A row reaches two stored words in a cycle ``t`` in which it is read, and the
stall is high from cycle ``t + 1``. At most five more words arrive, one in
cycle ``t + 1`` and four from the pipeline behind the stall. The row is read
again no earlier than cycle ``t + 4``, so it gains at most one more word in
that time. A lane therefore holds at most three stored words, which the three
slots take. A macro queue holds at most four words in all, with the launch
register.

The words taken before the stall have all arrived by cycle ``t + 5``, and no
beat is taken while the stall is high. While one drain job reads in every
cycle, the row is read again in cycle ``t + 4`` and not in cycles ``t + 5`` to
``t + 7``, so it passes one word a cycle to its launch register and holds at
most one stored word at the end of cycle ``t + 7``. With every write word on
that row the stall then lasts at most seven cycles, from ``t + 1`` to
``t + 7``. When a beat is also offered in every cycle, all five words arrive,
the row ends cycles ``t + 4`` and ``t + 5`` with three words and cycle
``t + 6`` with two, and the stall lasts exactly seven cycles. With a beat
offered in every cycle, the slice's input skid buffer turns each stall cycle
into one cycle of ``wr_tready`` low, one cycle later.

Completion queue depth
~~~~~~~~~~~~~~~~~~~~~~

A context has at most one completion job, so eight entries hold a completion
from all eight contexts at once, which is the worst case for a run of small
datagrams. Flush jobs share the queue. A job that finds the queue full waits in
its context through the job handshake, which delays its packet but loses
nothing.

Range table
~~~~~~~~~~~

If the fragments of a datagram arrive in the worst order, alternate fragments
first, ``n`` fragments leave at most ``ceil(n / 2)`` separate ranges. ``RANGES``
is 6, the value of the accepted range 6 to 10 that comes nearest the planned
slice size. Any arrival order of up to twelve fragments is then reassembled on
chip, which covers a 4 KB datagram cut into pieces of 344 bytes or more. A range
entry holds a 9-bit start unit, a 10-bit end unit and a valid bit, so the table
holds ``8 * RANGES * 20`` bits (960 at 6). The compare and merge logic grows
linearly with ``RANGES``, but each pair of entries costs only about 1,300
synthesized cells, so the buffer, not the range table, sets the slice size
(synthesis counts in the run records).

Drain time of a 4 KB datagram
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain time is counted from the first to the last beat of the datagram at
the output port, with the output ready held high. A datagram of 4,096 bytes is
128 beats. The drain wins all macro accesses, so once its job has started the
beats leave in 128 consecutive cycles whatever the writes do, against a limit of
170. Counted from the transfer of the last fragment beat at the input instead,
with no other packet ahead, the time also stays inside the limit. Before the
job starts, the datagram's last words can wait in a macro queue of at most four
words, which writes one word per cycle while no drain runs.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - slice
     - top
   * - first beat presented (pipeline)
     - 11
     - 11
   * - wait for the context's queued words
     - 4
     - 4
   * - remaining 127 beats
     - 127
     - 127
   * - ingress skid and dispatch column stages (estimate)
     -
     - 5
   * - drain column stages and egress skid (estimate)
     -
     - 5
   * - total against the limit of 170
     - 142
     - 152

Reset
-----

The design uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. ``core_rst_n`` and ``reg_rst_n`` are asserted
asynchronously at the pins and released through a two-stage reset synchronizer
(``rsu_reset_sync``) in their own domain. The synchronizer's output falls at any
moment of the cycle, so it drives only one reset register of its own clock,
and every other register takes its reset from there and sees it change at a
clock edge. The core reset register resets the ingress, the egress, the spine
and the register block, and the core reset is pipelined along the spine to
the slices through at most four registers, which each slice registers once
more before use. The register reset register resets the ``reg_clk`` side of
the register port. The register reset synchronizer's output also forces
``reg_ack`` low, so that it is low whenever ``reg_rst_n`` is low, and only
the register that records ``reg_ack`` samples that output. Both clocks must
run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - All core registers return to their reset values. All contexts are freed,
       the queues and the completion queue are emptied, BIST stops and its
       status clears, and the register block takes its reset values. The macro
       contents are kept but no longer belong to any context. A fragment or
       packet in transfer is cut. ``in_tready`` and ``out_tvalid`` are low
       from the second ``core_clk`` edge after ``core_rst_n`` falls, or the
       third when the pin falls within the setup time of the first. The
       ``reg_clk`` side is not reset. A request that it has not yet
       acknowledged is executed once the core has left reset, and an
       acknowledged request keeps ``reg_ack`` high until ``reg_req`` falls.
   * - ``reg_rst_n`` alone
     - The ``reg_clk`` side returns to idle at the second ``reg_clk`` edge
       after ``reg_rst_n`` falls (the third when the pin falls within the
       setup time of the first), and a request can still be taken at the
       first. ``reg_ack`` is low while ``reg_rst_n`` is low, and no request is
       taken from the second edge until the reset ends. The core side sees the
       crossing request fall and lowers its acknowledge. A request whose ``reg_ack``
       had not been high at a ``reg_clk`` edge has been executed once or not
       at all. If its ``reg_req`` is still high when the reset ends, it is
       taken again as a new request and can therefore be executed twice.
       Traffic, contexts and register values are not affected.
   * - both together
     - Both effects apply. The resets may be released in either order. A
       request still held when both have ended is taken again as a new request,
       even one whose ``reg_ack`` had been high, as at power-up. A request
       taken by the ``reg_clk`` side before the core has left reset waits and
       is executed afterwards. It is acknowledged only if its ``reg_req`` has
       stayed high since it was taken.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held low for at least 64 ``core_clk`` cycles and at least
6 ``reg_clk`` cycles, whichever is longer. At the functional clocks both
figures come to about 60 ns. In shift mode, with both clocks at 10 ns, the
core-cycle figure decides.

The core reset must clear the reset path to all slice registers, and it must
outlast the withdrawal of an acknowledged register request.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - core reset, path to the slice registers
     - ``core_clk`` cycles
   * - reset synchronizer (asserts asynchronously)
     - 0
   * - spine reset pipeline
     - 4
   * - slice's own reset register
     - 1
   * - synchronous reset of the slice registers
     - 1
   * - total
     - 6

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - core reset, withdrawal of an acknowledged request
     - ``reg_clk`` cycles
   * - last ``reg_clk`` edge that can still capture the core acknowledge before
       the reset clears it (the acknowledge clears within three core cycles)
     - 1
   * - acknowledge synchronizer, two stages
     - 2
   * - ``reg_ack`` register and withdrawal of the crossing request
     - 1
   * - first stage of the acknowledge synchronizer resolving one cycle late
     - 1
   * - withdrawn request settled at the core's request synchronizer before it
       leaves reset
     - 1
   * - total
     - 6

Six ``reg_clk`` cycles are 60 ns, or 63.6 cycles of ``core_clk`` at 0.943 ns,
which gives the 64-cycle figure. It exceeds the six cycles of the reset path by
a wide margin.

The register reset must clear the crossing handshake, so that the
``reg_clk`` side cannot start a new request while the core still holds the
acknowledge of the abandoned one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - register reset, clearing the crossing handshake
     - ``reg_clk`` cycles
   * - asynchronous phase of the assertion against ``reg_clk``
     - 1
   * - crossing request register cleared
     - 1
   * - core request synchronizer and acknowledge register, four core cycles
     - 1
   * - low acknowledge settled at the ``reg_clk`` side's acknowledge
       synchronizer before it leaves reset
     - 1
   * - margin for a late-resolving synchronizer stage
     - 2
   * - total
     - 6

The core part of this path is four ``core_clk`` cycles, and the register reset
takes the same 64-cycle figure as the core reset, so that one rule holds for
both resets and for both modes. The reset register delays the assertion and
the release of the ``reg_clk`` side's reset by one edge each, so the side sees
the reset for as long as the pin holds it.


Memory BIST
-----------

Each slice has a BIST engine (``rsu_bist``) that drives all sixteen macros in
parallel, with each macro accessed in each cycle. The write data is a fixed
pattern that inverts from one access to the next, and on a read cycle the
inverse of the last write data is driven, so the data inputs of all macros
toggle in each cycle. The engine runs March C- over all 256 words, with a
read-back added to the first element so that every element has two accesses
per word except the last. The writes of an element then all fall on one
polarity of the data, and an element whose first write would fall on the wrong
one starts with one extra read. A pass is 2,816 cycles plus up to four such
reads. A read result is compared three cycles after the read is issued.

A start (``ctl_bist_start``) is ignored while BIST waits for the slice to
become idle or runs. Otherwise the engine first holds the slice input at the
next fragment boundary, so that no fragment is cut. A fragment whose first beat
is transferred at or before the second ``core_clk`` edge after the edge at
which the slice samples ``ctl_bist_start`` high is taken whole, and no later
fragment is taken until BIST ends. The engine then waits until the slice is
idle, which means no beat in the pipeline, no job waiting to be issued or
running, empty queues and an empty output. Jobs already issued therefore drain
first, and BIST cannot start while ``out_tready`` holds them back. A slow
context counts as a waiting job until its flush has been read, so a context
that turns slow at the last beat of a fragment taken before the hold is flushed
whole first. The slice counts as idle once it has been idle in two consecutive
cycles. The aging sweep commits nothing from the second of them until the
contexts are freed, so a flush that the sweep starts while BIST waits is issued
whole first. The engine then frees every open and slow context, with no flush
and no event, and runs. Data held by those contexts is lost. A pass is repeated
while ``ctl_bist_loop`` is high at its end. When the engine stops,
``ctl_bist_done`` rises and stays high until the next start, and the slice
takes beats again. On an idle slice ``ctl_bist_done`` rises 2,828 core cycles
after the edge at which the slice samples ``ctl_bist_start`` high, and each
further pass in loop mode adds 2,819 cycles. ``ctl_bist_fail`` rises at any
miscompare and stays high until the next start. Both are low after reset. Only
a core reset stops a pass before its end.

BIST is the power virus. The ``virus`` bench run starts it in all eight slices
at once through the register port, in loop mode, and its activity is used for
power and IR drop at both levels.


Floorplan and clocking
----------------------

Slice
~~~~~

The slice core is near-square at 54% utilization, counting cells, taps and
macros. About 4,100 um² of cells after clock tree and repair (estimate) and
11,240 um² of macros (sixteen of 16.72 um by 42 um) give a core of about
28,400 um². The outline is 184 um by 154 um, which is 28,336 um² and 54.1%.

The built slice is larger. Its placed cells cover 6,958 um² before the clock
tree, because the buffer's launch registers, lane read registers and output
stage take more than the estimate, so the floorplan script keeps the width,
which the macro array fixes, and sets the height for 54%. The placed core is
185.0 um by 190.1 um at 52.1% (run place-1).

The height is set for the placed cells grown by 10% for the clock tree and
repair. With no growth the slice would stand at about 52%, and with twice
the growth at about 56%, so the routed slice must lie within 2 points of 54%
(cells, taps and macros over the core, with fill and decap cells left out).
The placed slice, before its tree and repair, is held within 3 points.

The spine edge is south. The macros fill the north part, flush with the north
core edge, as four lane columns, lane 0 at the west. A lane column is two
facing pairs of macros, with the west macro mirrored so that both pin edges
(M4, on the left edge of the macro) face a 12 um channel between them. The
south pair holds rows 0 and 1 of the lane and the north pair rows 2 and 3. Four
columns of 16.72 + 12 + 16.72 um take 181.8 um of the 184 um width, and the two
pairs take 86.16 um of the height: they stand 2.16 um apart, because the north
macros' first read-data pin lies at their south edge and its M4 wire cannot
keep its spacing to an abutting macro (run route-1). The keep-outs cover the
gap, so no cells are placed in it. The channels hold the macro write queues, the
launch registers of the macro inputs and the lane read registers, and they
carry the lane buses, which leaves M5 and M6 over the macros for power straps.
The tap command skips rows shorter than 14 um beside a macro, so taps in the
channel rows are placed by the floorplan script.

The logic fills the south 70 um, in order from the spine edge: the input and
output registers, the context and range tables, the rotate network and drain
engine, and the lane arbiters at the mouths of the channels. All stream, ``ctl_``
and scan pins and the clock pin are on the spine edge, the clock pin at its
middle. The ``dr_`` pins of lane ``L`` (``dr_tdata[64L+63:64L]`` and
``dr_tkeep[8L+7:8L]``) sit under lane column ``L``.

The macro inputs need 50 ps of hold at every corner. A launch register at the
pin edge gives about 35 ps of clock-to-output at FF and would miss by about
20 ps on some 1,200 inputs, which would take several thousand delay cells. The
inputs are therefore launched from registers far enough up the channel that the
wire and the final grant multiplexer give the hold.

Top
~~~

The top places two rows of four slices on a horizontal spine about 30 um tall,
with 12 um channels between the slices. The north row is placed as drawn and
the south row mirrored about the x axis, so that every spine edge faces the
spine. Four slices and three channels are 772 um wide and two slices and the
spine 338 um tall, so with the edge logic and pins the die is about 790 um by
360 um. With the built slice the die is 800.2 um by 425.5 um (run place-2).
The spine carries about 710 signals past each column (the dispatch and
drain buses and the control lines). The spine's 30 um offer 625 M4 and 468 M6
tracks, so the buses take about two thirds of them and leave room for the
column stage cells.

Ingress pins are on the west edge and drain pins on the east edge, both near
the spine. The register port, clocks, resets and scan pins are on the north
edge.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 0.943 ns, 10 ns in shift
     - all stream logic, contexts, buffer, register block
   * - ``reg_clk``
     - 10 ns
     - ``reg_clk`` side of the register port, asynchronous to ``core_clk``

``core_clk`` enters at the north edge over the centre channel and runs down it
to the spine. There the top's tree splits east and west to the eight slice
clock pins. The insertion delay limit is 595 ps from the top port and 350 ps
inside a slice. The routed top's trunk takes 321 to 325 ps to the slice pins
(run route-9), so the trunk is budgeted at 330 ps and the slice's own tree at
250 ps, and no top register is clocked later than the slices' latest
register, which keeps the latest arrival from the port at 580 ps or less.
Clock buffers and inverters are LVT at both levels, but for up to two trunk
buffers that the top's last ECO stage swaps to RVT to balance the trunk's
halves, and the top trunk runs on M6 and M7 at the minimum width with twice
the spacing (see the top's tree below). The top
balances its own registers to the slice pins plus the slices' mean register
arrival behind them in the chip's flat timing (see the top's tree below). Skew is at most 80 ps within a slice and 100 ps
across the chip. These figures are judged by the project's flat timing
script, which reads the netlists and parasitics of both levels.

The slice's tree is built by its own script as a fixed structure, with
every register six cells below the slice clock pin:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - placed at
     - drives
   * - root
     - ``BUFx24``
     - the clock pin, middle of the spine edge
     - the trunk to the core centre
   * - centre
     - ``BUFx24``
     - core centre
     - four quarter buffers, as an H-tree
   * - quarter
     - ``BUFx24``
     - centre of each quarter of the core
     - the tap buffers of its four tiles
   * - tap
     - ``BUFx16f``
     - centre of each tile of a four by four grid
     - at most eight clock gates, branches or macro leaves of its tile
   * - gate or branch
     - ``ICGx5`` or ``ICGx8DC``, ``BUFx12f``
     - centre of its leaves
     - leaf buffers (a branch drives at most eight within 40 um)
   * - leaf
     - ``BUFx8``
     - centre of its registers
     - at most 24 register clock pins within 20 um
   * - macro driver
     - ``BUFx16f``
     - beside each north quarter buffer
     - the macro leaves of its quarter
   * - macro leaf
     - ``BUFx24``
     - between the two macros of a channel pair
     - the clock pins of two macros

The taps stand at the same points in every tile, so the H-tree gives each tap
the same wire from the pin. The tree's inner nets route on M4 to M6, and the
trunk and the H-tree are drawn there at three times the minimum width with
twice the spacing, because they carry the longest clock wires of the slice.
The leaf nets route on every signal layer. A clock gate whose registers lie in
several tiles is copied into each tile that holds at least eight of them. The
copies share the gate's enable and test enable, and each stands beside its own
registers and drives their leaves, because a single gate cannot drive leaves
150 um apart (the drain skid registers span the whole spine edge). Ungated
registers take a branch buffer at the depth of the gates. The budget is 250 ps
of insertion at SS from the slice pin to every register and macro clock pin,
with 60 ps of skew in the slice, so that with the top's trunk at 330 ps the
latest arrival from the port stays under the 595 ps limit with 15 ps to spare.

The macro drivers hang from the centre buffer, on the arms of the north
quarters, so a macro's clock leads the clock of the launch registers of its
inputs, which sit under the clock gates of the channel tiles, by two stages (a
quarter, a tap, a gate and a leaf against a macro driver and a macro leaf).
That lead is the hold budget of the macro inputs: the macro asks 50 ps of hold
and the uncertainty is 8 ps, against the launch register's clock-to-output of
about 30 ps at FF and the inverter after it, so the lead must cover about 15
ps at FF together with the skew between the launch register's leaf and the
macro leaf. The macro inputs then hold without delay cells at the macro pins,
which sit on the per-lane grant path and at the worst drop.

After the tree, the scan enable net gets a tree of its own, with at most 40
scan enable pins on a leaf buffer within 24 um and four levels above it,
marked so that timing repair leaves it alone. The scan chains are then
stitched again, each keeping its registers and pins, with its registers
grouped by clock root (a gate copy or a branch) and then by leaf, so that a
shift hop rarely crosses between leaves. Hold is repaired after that with
the repair's default buffer allowance.

The flow's own stages time each level in one mode of their own, with
``scan_en`` free and its paths given ten core cycles for setup and the
ordinary hold check. That exception holds because ``scan_en`` changes at least
ten core periods before the next clock edge, which the scan shift testbench
asserts at every change (``make scan-shift``); its fault run (``make scan-
shift-enable-fault``) moves the change to 5 ns before the edge and must fail.

Timing repair may not swap a tree cell to another threshold: the ECO stage
sets every tree cell back to LVT and keeps the tree out of repair.

The top's tree is built by its own script. A trunk of LVT ``BUFx24`` buffers,
one at least every 110 um, runs from the port down the centre channel and
splits east and west along the spine to four column nodes, each on the pin
axis of a column of two slices, which drive the north and south slice pins
directly. The trunk routes on M6 and M7 at the minimum width with twice the
spacing: at three times the width, the global route's estimate took a third
of the resistance that the extraction gives. The top's registers hang on taps
of the column nodes (the ungated registers of the spine and the clock gates,
on separate taps) and on a tap of the spine node (the registers of the
channels). Each tap is delayed by LVT buffer stages until its registers
reach the mean slice pin arrival plus 294 ps at SS: a slice mean register
insertion of 273 ps (the slice of run route-23) plus the 21 ps by which the
slices' registers arrive later behind the routed pins in the chip's flat
timing (run scripts-3); the signed-off slice of run route-25 reads 266 ps,
so the top's registers stand about 7 ps later than that sum. The aim is
that the top's registers fall inside the slices' window of arrivals rather
than before it. Every clock gate of the top is copied
until no copy has more than 32 registers or a spread of more than 40 um on
either axis, the registers being cut in two along the longer side of their
spread. Each copy takes the gate's clock, enable and test enable, stands at
the centre of its registers and drives them through one LVT ``BUFx16f``
beside it, with no other stage below it. The copy's clock pin is thus about
65 ps ahead of its registers, and a clock-gating check whose enable comes
from a port or a slice loses only that much of its cycle. A builder's tree
below each copy put the pin 90 to 125 ps ahead (run route-21). Each gate and
copy gets one LVT buffer stage at its clock pin before any arrival is
measured, and then trim stages of its own behind it, so that trimming one
gate leaves the load on its siblings' leaf as it is. The tree builder makes
the trees below the taps, down to the gates' first stages. After the tree,
the top's scan chains are stitched again as the slice's are, with their
registers grouped by clock root and then by leaf.

The top is floorplanned, placed, given its tree and routed on the timing
views of the routed slice, written one corner a session from its extraction.
Early views, written from the slice at global route, serve a top that starts
before the slice is routed: the abstract of the slice does not change once the
slice is routed, since it bloats every routing layer, but the early views'
clock latency differs from the routed slice's. The top's ECO stage, its final
stage, the hand-off and sign-off always read the views of the routed slice.

The top's timing repairs after the tree read the global route's parasitics,
written to SPEF and read back, for every net they leave alone, and placement
estimates for the nets they change. Hold on the global route is repaired in
rounds, each in a session of its own that first reads the last round's global
route afresh.

The ECO stage on a routed database times it on its extraction written to SPEF
and read back once for each corner, and repairs setup, hold and slew by
threshold-voltage swaps, which keep every pin in place, so the routing
stands. At the slice this is the whole ECO. The top has two more stages for
the hold misses that no swap mends. The first repairs hold with new buffers on
a copy of the routed top without its wires, places them with every other cell
locked, and carries the new cells and connections over to the routed
database, where each changed net loses its wires. The second routes those
nets in the global router's incremental mode and then in detail among the
standing wires.

A last stage of the top balances the trunk's two halves on the same
extraction. The trunk is drawn alike on both sides of the spine, but the
routed halves need not be: route-22's west column buffers were reached about
10 ps later than the east ones, which set the chip-wide skew and the flat
setup misses into the east slices. The stage compares the mean arrival at
SS of the west and east column buffers and swaps the early side's node
buffer, then its half-spine repeater, from LVT to RVT, one at a time, while
each swap brings the halves closer and keeps setup and hold met on the
extraction. One swap of a ``BUFx24`` delays its half by about 13.6 ps at SS
in the flat timing (run route-22). Only these trunk buffers may be RVT; the
rest of both trees is LVT.

Clock gates (``rsu_clock_gate``, an LVT ``ICGx1`` in the RTL, which the
slice's tree stage sizes up and copies) gate the context register banks, the
lane read registers and the BIST engine, with their test enable on
``scan_en``. A gated bank that holds control state is enabled while its reset
is active, so that the synchronous reset reaches it.


Power grid and IR drop
----------------------

Slice signals route on M1 to M6, with M1 for pin access, and top signals up to
M7. The slice grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that form
the slice's supply pins. The M5 straps over the macros land on the macros' M4
supply stripes. The top grid uses M8 and M9 straps 2 um wide, which is the
maximum width of those layers, at a pitch of 6 um for each rail, the densest
that the spacing of wide metal allows. The grid needs that pitch because 8 um
gives 2.42% on VDD and 2.05% on VSS at the virus power (estimated at 70 to 82
mW per slice and 0.57 to 0.67 W for the die), over the top's share of 1.8%.
The top's M7 straps feed the spine and channels, and its M8 straps reach the
slice M7 pins through V7. Supply bumps alternate VDD and VSS on a 50 um
checkerboard over the whole die, each modelled as a 16 um square landing on M9.

The limit is 3% per rail at 1.25 times virus power, which is 2.4% at the virus
power that sign-off computes. The drops of the two levels add, so the limit is
split as 0.6% for the slice and 1.8% for the top. For clock buffers and
inverters the 2.5% limit becomes 2.0% at virus power.

The top's sign-off run treats each slice as one current spread over its pins.
About 80% of a slice's virus power is in its macro rows, which form two bands
along the north and south of the die, and over those bands the real top drop is
about 0.5% above the sign-off figure (estimate). Passing both levels' sign-off
limits is therefore not enough, and the project's IR script decides. It places
each slice's current at its own cells and macros, adds the slice's own drop,
and judges the sum per rail against 2.4% and every clock buffer and inverter in
it against 2.0%. Hot spots are expected over the macro rows, where the buses fan
into the lanes.

Macro power comes from the macro's Liberty, which at the virus activity charges
about 3 mW per macro in clock internal power and leakage (an abstract model,
so an estimate). This is not below the 3.0 mW per macro of the requirements,
and a project script checks each macro's power in the ``virus`` run against
3.0 mW.


Slice port budgets
------------------

Every slice port is registered at its pin inside the slice and faces a spine
register in the top, so each boundary path runs between two registers. The
top's part of the period is 250 ps for every input and every output of the
slice (minimum 20 ps), counted from the mean clock arrival of the slice
registers. The slice keeps the rest, 943 − 30 − 250 = 663 ps after the setup
uncertainty. The figures below are estimates at SS from the ASAP7 Liberty and
the platform's wire resistance and capacitance.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - slice input, top part
     - ps
   * - spine register clock-to-output (``SDFHx1`` into a repeater)
     - 120
   * - repeater (``BUFx4``) driving the spine wire
     - 70
   * - about 100 um of wire to the slice pin
     - 30
   * - spine register clock later than the slice mean arrival
     - 30
   * - total
     - 250

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - slice output, top part
     - ps
   * - about 100 um of wire from the slice pin
     - 30
   * - fanout of ``wr_tready`` to the load enables of a column stage's
       352-bit output register
     - 120
   * - spine register setup
     - 40
   * - spine register clock earlier than the slice mean arrival, and margin
     - 60
   * - total
     - 250

The incoming ready is the one boundary path with a large fanout on its
receiving side. ``wr_tready`` sets the output budget, and the other outputs
meet it with room. Inside the slice, ``dr_tready`` drives the load enables of
the ``dr_`` output register within the slice's 663 ps. The minimum of 20 ps
lies below the clock-to-output of a spine register at FF (about 35 ps), less
the clock offset.


What is not specified
---------------------

Behaviour when a sender breaks the stream rules of the interface specification
is not specified. The order of packets from different slices is not kept, and
the decrypt engine and the slow path must not rely on it.
