Moorland-RSU interface specification
====================================

Moorland-RSU has an ingress stream from the receive parser, a drain stream to
the decrypt engine, a register port on its own clock, and clock, reset and
scan pins. Both streams are AXI4-Stream with 256-bit data and a sideband that
is constant over a fragment or packet. Inside the block each slice has the same
two streams at its spine edge, under the prefixes ``wr_`` and ``dr_``, and a
``ctl_`` group that connects it to the register block. How the block treats
the data is given in the specification.


Top ports
---------

The reset column gives the value while the reset of the port's clock domain is
active. A dash means that the port is an input or is not reset. An output that
is not reset has no defined value while its valid is low.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 7 54

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 0.943 ns in ``func`` and 10 ns in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - register port reset, active low, asserted asynchronously
   * - ``in_tdata``
     - in
     - 256
     - ``core_clk``
     - \-
     - ingress data, byte ``i`` in bits ``[8i+7:8i]``
   * - ``in_tkeep``
     - in
     - 32
     - ``core_clk``
     - \-
     - ingress byte enables
   * - ``in_tlast``
     - in
     - 1
     - ``core_clk``
     - \-
     - last beat of a fragment
   * - ``in_tvalid``
     - in
     - 1
     - ``core_clk``
     - \-
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - ``core_clk``
     - 0
     - registered ready of the ingress skid buffer
   * - ``in_tunnel``
     - in
     - 16
     - ``core_clk``
     - \-
     - tunnel index
   * - ``in_ident``
     - in
     - 32
     - ``core_clk``
     - \-
     - identification
   * - ``in_offset``
     - in
     - 13
     - ``core_clk``
     - \-
     - fragment offset in units of 8 bytes
   * - ``in_more``
     - in
     - 1
     - ``core_clk``
     - \-
     - more-fragments flag
   * - ``out_tdata``
     - out
     - 256
     - ``core_clk``
     - \-
     - drain data, byte ``i`` in bits ``[8i+7:8i]``
   * - ``out_tkeep``
     - out
     - 32
     - ``core_clk``
     - \-
     - drain byte enables
   * - ``out_tlast``
     - out
     - 1
     - ``core_clk``
     - \-
     - last beat of a packet
   * - ``out_tvalid``
     - out
     - 1
     - ``core_clk``
     - 0
     - drain beat valid, registered
   * - ``out_tready``
     - in
     - 1
     - ``core_clk``
     - \-
     - drain ready from the decrypt engine
   * - ``out_slow``
     - out
     - 1
     - ``core_clk``
     - \-
     - packet is for the slow path
   * - ``out_tunnel``
     - out
     - 16
     - ``core_clk``
     - \-
     - tunnel index of the packet
   * - ``out_ident``
     - out
     - 32
     - ``core_clk``
     - \-
     - identification of the packet
   * - ``out_offset``
     - out
     - 13
     - ``core_clk``
     - \-
     - unit of byte 0 of the packet's first beat
   * - ``out_more``
     - out
     - 1
     - ``core_clk``
     - \-
     - more data of the datagram lies beyond this packet
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - \-
     - request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - \-
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - \-
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - \-
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 0
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - \-
     - read data, defined while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - \-
     - \-
     - scan shift enable and clock gate test enable, low in ``func``
   * - ``scan_in``
     - in
     - 9
     - see meaning
     - \-
     - chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - see meaning
     - \-
     - as ``scan_in``, tied low in the RTL until the chains are inserted


Slice ports
-----------

Every slice port is registered at its pin inside the slice. The slice's reset
is ``core_rst_n`` from the top's reset synchronizer, pipelined through the
spine and registered once more in the slice, and the reset column refers to
that registered reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 7 48

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - \-
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - \-
     - synchronous reset, active low
   * - ``wr_tdata``, ``wr_tkeep``
     - in
     - 256, 32
     - ``core_clk``
     - \-
     - beat data and byte enables from the dispatch column stage
   * - ``wr_tlast``, ``wr_tvalid``
     - in
     - 1, 1
     - ``core_clk``
     - \-
     - last beat of a fragment, beat valid
   * - ``wr_tunnel``, ``wr_ident``, ``wr_offset``, ``wr_more``
     - in
     - 16, 32, 13, 1
     - ``core_clk``
     - \-
     - fragment sideband, constant over a fragment
   * - ``wr_tready``
     - out
     - 1
     - ``core_clk``
     - 0
     - registered ready of the slice's input skid buffer, low while the slice
       stalls, is in reset or is held for BIST
   * - ``dr_tdata``, ``dr_tkeep``
     - out
     - 256, 32
     - ``core_clk``
     - \-
     - packet data and byte enables, lane ``L`` in ``[64L+63:64L]`` and
       ``[8L+7:8L]``
   * - ``dr_tlast``
     - out
     - 1
     - ``core_clk``
     - \-
     - last beat of a packet
   * - ``dr_tvalid``
     - out
     - 1
     - ``core_clk``
     - 0
     - packet beat valid
   * - ``dr_slow``, ``dr_tunnel``, ``dr_ident``, ``dr_offset``, ``dr_more``
     - out
     - 1, 16, 32, 13, 1
     - ``core_clk``
     - \-
     - packet sideband, constant over a packet, as ``out_``
   * - ``dr_tready``
     - in
     - 1
     - ``core_clk``
     - \-
     - the top's registered grant and back-pressure
   * - ``ctl_age_tick``
     - in
     - 1
     - ``core_clk``
     - \-
     - one-cycle pulse from the age prescaler
   * - ``ctl_age_limit``
     - in
     - 8
     - ``core_clk``
     - \-
     - age limit, 0 disables aging
   * - ``ctl_bist_start``
     - in
     - 1
     - ``core_clk``
     - \-
     - one-cycle pulse that starts BIST
   * - ``ctl_bist_loop``
     - in
     - 1
     - ``core_clk``
     - \-
     - level, repeat BIST passes while high
   * - ``ctl_bist_done``, ``ctl_bist_fail``
     - out
     - 1, 1
     - ``core_clk``
     - 0
     - BIST status levels
   * - ``ctl_event_done``, ``ctl_event_overlap``, ``ctl_event_duplicate``,
       ``ctl_event_slow``, ``ctl_event_aged``, ``ctl_event_invalid``
     - out
     - 1 each
     - ``core_clk``
     - 0
     - one-cycle event pulses
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - \-
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``core_clk``
     - \-
     - four scan chains, ``scan_out`` tied low in the RTL


Streams
-------

Handshake
~~~~~~~~~

A beat is transferred at a rising edge of ``core_clk`` at which valid and ready
are both high. At every boundary (the die edges, the column stages and the
slice edge) the receiver drives a registered ready and keeps a two-entry skid
buffer, and the sender advances its registered output on the incoming ready.
No beat is lost or repeated at a boundary.

Stream rules
~~~~~~~~~~~~

The ingress port and each slice's ``wr_`` port receive fragments under these
rules, which the sender guarantees:

* a fragment is a run of beats that ends with the beat that has ``tlast`` set,
* the sideband (``tunnel``, ``ident``, ``offset``, ``more``) is constant over a
  fragment,
* ``tkeep`` is contiguous from bit 0, every beat but the last has all 32 bits
  set, and the last beat has 1 to 32,
* byte ``i`` of beat ``b`` is byte ``8 * offset + 32 * b + i`` of the datagram.

A fragment of ``bytes`` bytes covers the units
``[offset, offset + ceil(bytes / 8))``. What happens when a sender breaks these
rules is not specified.

Output packets
~~~~~~~~~~~~~~

The drain port and each slice's ``dr_`` port send packets of three kinds. In
all three kinds, byte ``i`` of beat ``k`` is byte ``8 * out_offset + 32 * k + i``
of the datagram, and a byte whose ``out_tkeep`` bit is clear carries nothing.
Packets do not interleave. For a flush packet of the stored range ``[a, b)``
(units), the end byte ``E`` is the total length when the total is known and
``b = ceil(total / 8)``, and ``8 * b`` otherwise.

.. list-table::
   :header-rows: 1
   :widths: 13 25 31 31

   * - field
     - complete datagram
     - flush packet of range ``[a, b)``
     - forwarded fragment part
   * - ``out_slow``
     - 0
     - 1
     - 1
   * - ``out_tunnel``, ``out_ident``
     - key of the datagram
     - key of the datagram
     - the fragment's sideband
   * - ``out_offset``
     - 0
     - ``4 * floor(a / 4)``
     - ``offset + 4 * b0``, where ``b0`` is the first forwarded beat
   * - ``out_more``
     - 0
     - 0 if ``E`` is the total length, else 1
     - the fragment's ``more``
   * - beats
     - ``ceil(total / 32)``
     - ``ceil(E / 32) - floor(a / 4)``
     - from beat ``b0`` to the fragment's last beat
   * - ``out_tkeep``
     - all set, except the last beat, which keeps the bytes below the total
     - clear for bytes below byte ``8 * a`` and for bytes from ``E`` on
     - as received
   * - ``out_tlast``
     - on the last beat
     - on the last beat
     - on the fragment's last beat

The first beat of a flush packet can have clear ``out_tkeep`` bits below set
ones. The sideband is constant over a packet.


Registers
---------

The registers are 32 bits wide at byte addresses. Bits that a table does not
name read 0 and ignore writes. Addresses 0x28 to 0xFC read 0 and ignore
writes, and ``reg_addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 17 7 14 8 46

   * - address
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - 0
     - write, reads 0
     - 0
     - ``BIST_START``. Writing 1 sends one ``ctl_bist_start`` pulse to all
       slices.
   * -
     -
     - 1
     - read, write
     - 0
     - ``BIST_LOOP``, drives ``ctl_bist_loop`` of all slices
   * - 0x04
     - ``BIST_STATUS``
     - 7:0
     - read
     - 0
     - bit ``s`` is ``ctl_bist_done`` of slice ``s``
   * -
     -
     - 15:8
     - read
     - 0
     - bit ``8 + s`` is ``ctl_bist_fail`` of slice ``s``
   * - 0x08
     - ``AGE_LIMIT``
     - 7:0
     - read, write
     - 200
     - drives ``ctl_age_limit``, 0 disables aging
   * - 0x0C
     - ``AGE_PRESCALE``
     - 15:0
     - read, write
     - 1023
     - ``ctl_age_tick`` pulses once every ``AGE_PRESCALE + 1`` core cycles
   * - 0x10
     - ``COUNT_DONE``
     - 31:0
     - read, write clears
     - 0
     - datagrams completed
   * - 0x14
     - ``COUNT_OVERLAP``
     - 31:0
     - read, write clears
     - 0
     - datagrams dropped for overlap
   * - 0x18
     - ``COUNT_DUPLICATE``
     - 31:0
     - read, write clears
     - 0
     - fragments dropped as copies of draining datagrams
   * - 0x1C
     - ``COUNT_SLOW``
     - 31:0
     - read, write clears
     - 0
     - datagrams turned slow and fragments forwarded with no context
   * - 0x20
     - ``COUNT_AGED``
     - 31:0
     - read, write clears
     - 0
     - contexts aged
   * - 0x24
     - ``COUNT_INVALID``
     - 31:0
     - read, write clears
     - 0
     - datagrams and fragments dropped as invalid

Each counter is the 32-bit wrapping sum of its ``ctl_event_`` output over the
eight slices. A write to a counter clears it whatever the data. A counter
includes a slice's pulse from the third core cycle after it, and
``BIST_STATUS`` follows the slice outputs one core cycle later. After a write
to ``AGE_PRESCALE`` the first tick period can have the old or the new length.


Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. A request is taken at the first ``reg_clk`` edge at which
``reg_req`` is high, ``reg_ack`` is low and the previous transfer has closed.
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable from the rise of
``reg_req`` until ``reg_ack`` rises. The requester lowers ``reg_req`` after
seeing ``reg_ack`` high, and ``reg_ack`` falls at the first edge at which
``reg_req`` is low. ``reg_ack`` rises only for the request that is held. A
request whose ``reg_req`` has been low at a ``reg_clk`` edge since it was
taken, as can happen around a reset, is not acknowledged, although it may be
executed.

The edge counts below hold at the functional clocks, taking edge 0 as the edge
that takes the request. At other clock ratios the core part takes longer, and a
requester waits for ``reg_ack`` in any case.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - ``reg_clk`` edge
   * - request taken, address, direction and data captured
     - 0
   * - request executed in the core domain
     - before 1
   * - ``reg_ack`` high, ``reg_rdata`` valid for a read
     - 3 to 5
   * - ``reg_ack`` low
     - first edge with ``reg_req`` low
   * - previous transfer closed, next request can be taken
     - 3 edges after ``reg_ack`` rose, at the earliest

``reg_rdata`` holds the read data until ``reg_ack`` falls. Its value after a
write is not defined.


Ports around reset
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - behaviour
   * - ``in_tready``
     - Low from the second ``core_clk`` edge after ``core_rst_n`` falls, or
       the third when the pin falls within the setup time of the first. A
       beat transferred before that is discarded with the rest of the traffic
       in flight. It rises at the fourth ``core_clk`` edge after
       ``core_rst_n`` rises. Beats taken before their slice has left reset
       wait in the spine.
   * - ``out_tvalid``
     - Low from the second ``core_clk`` edge after ``core_rst_n`` falls, or
       the third when the pin falls within the setup time of the first. A
       packet cut by a core reset has no last beat. After the release only new
       packets are sent.
   * - ``wr_tready``, ``dr_tvalid``
     - Low while the slice's registered reset is active.
   * - ``reg_ack``
     - Low whenever ``reg_rst_n`` is low, from power-up on. It falls with the
       pin and otherwise changes only at ``reg_clk`` edges. A core reset does
       not change it.
   * - ``reg_req``
     - Not taken from the second ``reg_clk`` edge after ``reg_rst_n`` falls
       until the reset ends. A request whose ``reg_ack`` had not been high at a
       ``reg_clk`` edge, and whose ``reg_req`` is still high when the reset
       ends, is taken again as a new request, so it may be executed twice. A
       request whose ``reg_ack`` had been high at a ``reg_clk`` edge is not
       taken again until ``reg_req`` has fallen, unless a core reset comes
       while its ``reg_ack`` is low (see Concurrent requests). A request raised
       during the reset, or held from power-up, is taken in the same way as one
       that was not acknowledged. The ``reg_clk`` side takes it at the fourth
       ``reg_clk`` edge after the release at the latest, and it is executed
       once the core has also left reset. If its ``reg_req`` falls before it
       completes, it is not acknowledged.


Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, both outcomes are correct and a testbench
must accept either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - a write word and a drain read on one macro in one cycle
     - The drain reads. The word waits in the macro's queue and is written in a
       later cycle in which the drain does not read that macro. A job starts
       only after all queued words of its context are written, so it cannot
       read stale data.
   * - two fragments of one datagram in consecutive cycles, including two first
       fragments
     - Same outcome as with the fragments apart. The two first fragments take
       one context.
   * - a fragment and the last free context being freed in the same cycle
     - A free is visible to the key match from the cycle after it commits. A
       key match in the commit cycle finds no free context, and its fragment is
       forwarded to the slow path.
   * - the aging sweep and a fragment on one context
     - The sweep passes over a context whose in-flight count is not zero. A key
       match in the cycle in which the sweep's free commits cancels the free.
       Fragments that arrive while an aged open context is flushed are
       forwarded to the slow path. After the free, a fragment with the key
       starts a new datagram.
   * - an age tick and a key match on one context in one cycle
     - The key match wins, and the age is 0 afterwards.
   * - a datagram dropped (overlap or length) with later fragments of it in
       flight
     - Each fragment in flight is dropped at its range update and counted as
       invalid. A key match in the cycle in which the drop commits still
       selects the dropped context, so its fragment is in flight. A fragment
       whose key match comes after the drop starts a new datagram.
   * - a duplicate fragment while its datagram drains
     - The duplicate is dropped alone and counted as a duplicate. The drain is
       not affected. A copy arriving after the drain has released the context
       starts a new datagram.
   * - a forwarded packet and waiting jobs on one slice output
     - The forwarded packet goes first, after the packet in progress ends.
   * - packets of two or more slices ready at once
     - Round-robin over the slices in index order, one whole packet each, so a
       slice with a packet waiting is passed over by at most seven packets of
       other slices. Within that bound the order between slices is free, and
       the order within a slice is kept.
   * - events from several slices in one cycle
     - All are counted.
   * - a write to a counter and an event reaching that counter in one cycle
     - The counter is cleared first and then adds the events of that cycle.
   * - a read of a counter and an event reaching that counter in one cycle
     - The read returns the value before the events of that cycle.
   * - a write to ``AGE_LIMIT`` while the sweep runs
     - The new limit applies from the next context the sweep visits.
   * - a register request across a core reset
     - A request whose ``reg_ack`` rose before or during the core reset, and
       was not cleared by a register reset, is not executed again. A request
       whose ``reg_ack`` had not risen is executed after the core reset ends,
       even if the core had executed it before.
   * - a register request across a register reset
     - ``reg_ack`` is low while ``reg_rst_n`` is low. A request whose
       ``reg_ack`` had not been high at a ``reg_clk`` edge, and whose
       ``reg_req`` is still high when the reset ends, is taken again as a new
       request. It may then be executed twice, once before the reset and once
       after it, and ``reg_ack`` rises for the second execution. Such a request
       that is withdrawn during the reset is executed once or not at all. A
       request whose ``reg_ack`` had been high at a ``reg_clk`` edge loses its
       ``reg_ack`` and is not taken again until ``reg_req`` has fallen.
   * - a register request across a register reset and a core reset that
       overlap, or a core reset that follows a register reset while
       ``reg_req`` is still high
     - The request is taken again as a new request once both resets have ended,
       even if its ``reg_ack`` had been high, and executed after the core
       reset. It is acknowledged only if its ``reg_req`` is still high when it
       completes and has not fallen since it was taken. Power-up is such a
       case.
   * - a BIST start while traffic flows
     - Each slice stops taking beats at the next fragment boundary, which
       stalls the ingress. Packets already queued leave first, and so do all
       flush packets of a context that turns slow at the end of the fragment
       in progress. Then open and slow contexts are freed without flush or
       event and BIST runs. The slices take beats again when BIST ends.
   * - a BIST start while BIST waits for the slice to become idle or runs
     - The start is ignored by the slices.
