Moorland-RSU design review
==========================

The plan was examined from the requirements and the plan alone, by working
concrete cases through it cycle by cycle and recomputing its budgets. Only
faults that could be shown with a failing case were recorded. Findings R1 to
R11 came from the first pass and S1 to S5 from a second pass by the same
method, and each fix is part of the specification. P1 to P3 were found later
by the benches and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The context update is a read-modify-write over cycles 1 to 4. A 47-beat
       fragment [0,185) followed at once by a two-beat last fragment [185,193)
       reads the context before the first update lands and overwrites its
       range, so the datagram never completes. Two one-beat first fragments in
       a row take two contexts, and an overlap between two short fragments in a
       row is missed.
     - high
     - The cycle 4 result is forwarded into cycles 2 and 3 on a matching
       context, and an allocation is visible to the next key match at once.
     - slice bench ``backtoback``
   * - R2
     - F2 [185,370) arrives before F1 [0,185). F1's last beat holds only unit
       184 but writes four whole words, so units 185 to 187 of F2 are
       overwritten and the datagram completes with 24 wrong bytes.
     - high
     - Each lane's write enable comes from its 8-byte group of ``wr_tkeep``.
     - slice bench ``orders``, byte for byte
   * - R3
     - F1 [0,185), then the last fragment F3 [370,383), then F2 [185,370). F2
       fills the gap but merges with one neighbour only, so two entries remain
       and full coverage is not seen.
     - high
     - A range that fills a gap merges all three into one entry and frees the
       other.
     - slice bench ``orders``, every arrival order of three and four fragments
   * - R4
     - Ready is registered on both sides of a boundary. When the top raises
       ``dr_tready`` the slice sees it a cycle late and presents a beat twice,
       and a beat is lost when ready falls.
     - high
     - The receiver drives a registered ready and keeps a two-entry skid
       buffer, and the sender advances on the incoming ready.
     - slice bench ``backpressure``, top bench ``backpressure``
   * - R5
     - One four-entry queue per lane overflows under full-rate one- and
       two-beat fragments at unaligned offsets while a 4 KB datagram drains.
       In a cycle model 97% of drains overflowed, since a lane retires one word
       per cycle and the stall acted six words late.
     - medium
     - One queue per macro, written in any cycle in which the drain does not
       read that macro, with a stall at two words. The drain reads a macro at
       most once in four cycles.
     - slice bench ``drain4k``, top bench ``drain4k``
   * - R6
     - A copy of a completed datagram's tail arrives while the datagram waits
       to drain. It is written, seen as an overlap and frees the context, which
       a new datagram overwrites before the drain.
     - high
     - Key match sees only open and slow contexts. A fragment matching a
       draining context is dropped alone and counted.
     - slice bench ``overlap_dup``, tail copied while ``dr_tready`` is low
   * - R7
     - A fragment pauses mid-way beyond the age limit. The sweep frees its
       context, a new datagram takes it, and the old fragment's update lands in
       the new datagram.
     - high
     - The sweep skips a context with a fragment in flight, and the age is
       cleared at key match. The in-flight count of S3 replaces the busy bit
       first planned.
     - slice bench ``aging``, short limit and a fragment stalled across the
       sweep
   * - R8
     - A 6,000-byte datagram in 1,480-byte fragments turns slow. Its highest
       stored range [370,510) is flushed with ``out_more`` clear, ending at
       4,080 bytes, while data beyond it is forwarded.
     - high
     - ``out_more`` is clear only on a packet that ends at a recorded total.
     - slice bench ``slowpath``, offset and ``out_more`` of each flagged
       packet
   * - R9
     - With 1.0% for the slice and 1.4% for the top both levels can pass while
       the real drop fails 3%. The top run spreads each slice's current over
       its pins, but 80% of it is in the macro rows. A mesh model read 1.2%
       spread against 1.9 to 2.0% over the rows, about 3.1% in all at virus
       power.
     - high
     - Split 0.6% slice and 1.8% top. The project's IR script judges the sum
       per rail with each slice's current at its own cells and macros, and
       clock cells against 2.0%. M8 and M9 straps at about 8 um pitch per rail.
     - the project's IR script on the routed levels (not yet run)
   * - R10
     - About 474 um of M7 from the clock port to the outer slice pins costs 265
       to 280 ps at SS with RVT repeaters, over the top's 245 ps share.
     - medium
     - LVT clock buffers and inverters at both levels, and a double-width M7
       trunk, for about 220 to 230 ps.
     - flat timing after the top's clock tree (not yet run)
   * - R11
     - A register at the macro pin edge gives about 35 ps of clock-to-output
       at FF against 50 ps of macro hold, so each of some 1,200 macro inputs
       per slice needs delay cells, several thousand in all.
     - medium
     - The macro inputs are launched from registers up the channel, so that
       wire and the grant multiplexer give the hold. Hold cells are counted at
       the first placement.
     - hold at FF in the slice's first placement (run place-1: 1,320 hold
       cells)
   * - S1
     - All eight contexts are open when F1 of a new datagram arrives. F1 is
       forwarded and its key is not kept. A context is then freed, F2 of the
       same datagram allocates it, cannot reach unit 0, and is freed by
       aging. The slow path receives F1 alone and a valid datagram is lost.
     - high
     - An aged open context is flushed to the slow path before it is freed.
     - slice bench ``nocontext``
   * - S2
     - A context with eight separate ranges turns slow on a ninth. Its flush
       waits on back-pressure for longer than the age limit, the sweep frees
       it, and a new key overwrites its words. The flush then sends the new
       key's bytes under the old key.
     - high
     - A slow context is neither aged nor reallocated until the last word of
       its flush has been read.
     - slice bench ``aging``, drain held during a flush
   * - S3
     - One-beat fragments A (key K, overlapping), X, Y, B (K) and C (new key M)
       enter back to back. A frees context 3 in cycle 4 while B matches it in
       cycle 1, and C allocates context 3 while B still carries that index.
       B's word and range enter M's datagram. A single busy bit, cleared by
       A's update, does not prevent this, nor an aging free waiting in the
       update arbiter.
     - high
     - An in-flight count per context replaces the busy bit. A context is
       reallocated only at zero, the sweep checks the count again as its free
       commits, and a fragment whose context was dropped is dropped and counted
       as invalid.
     - slice bench ``orders`` (fragments in flight across an overlap drop),
       and ``aging`` for the aging free
   * - S4
     - A 12-byte fragment at offset 0 with ``more`` set records units 0 and 1,
       and an 8-byte last fragment at offset 2 completes a 24-byte datagram
       whose bytes 12 to 15 did not arrive. Two fragments with ``more`` clear
       and different totals leave the length undefined.
     - high
     - The datagram is dropped and counted as invalid when a fragment with
       ``more`` set is not a multiple of 8 bytes, a second total differs, or a
       range ends beyond the total.
     - slice bench ``overlap_dup``
   * - S5
     - A BIST start in loop mode is acknowledged, and a core reset comes while
       ``reg_req`` is still high. The core forgets the request, its
       acknowledge falls during the handshake, and the still-high request is
       executed again, so BIST restarts in all slices after the reset.
     - medium
     - The ``reg_clk`` side withdraws its crossing request when it raises
       ``reg_ack`` and holds ``reg_ack`` until ``reg_req`` falls. The minimum
       core reset outlasts the withdrawal, and no request starts before the
       returned acknowledge is low.
     - top bench ``resets``, and ``registers``
   * - P1
     - Completions that find the job register busy wait in the context table
       and are issued by context index, so a datagram that completed later can
       leave first. Found by the top bench's ``drain4k`` run.
     - medium
     - Waiting completions enter a queue of context indices and leave in
       completion order.
     - top bench ``drain4k`` and ``multislice``
   * - P2
     - Two processes of the range table write the two halves of one packed
       array and one reads the other's half. A simulator may then compute a
       three-range merge behind a one-beat fragment from the previous cycle's
       compare. Found by the slice bench under line coverage.
     - high
     - Each array is driven by one continuous assignment from signals of its
       own.
     - slice bench ``orders`` and ``backtoback``, with and without coverage
   * - P3
     - Gating ``in_tready`` and ``out_tvalid`` with the core reset
       synchronizer's output made both ports combinational from a register
       400 um away, 133 ps short at the placed top.
     - medium
     - The ingress and egress skid buffers take the synchronizer's output as
       their reset, so both ports stay register outputs and still fall at the
       first edge of a reset.
     - top placement (run place-2)

The same method recomputed these figures of the plan and found them sound:
slice area and utilization (54.1% at 184 um by 154 um), the macro array against
the core width, pin counts on the slice's spine edge and on the top's edges,
the spine's track count at 30 um, the die width, the port budgets, the lane
grant path (about 450 ps of 913 ps), the macro read path, and the slice's own
clock tree (265 to 325 ps with RVT).
