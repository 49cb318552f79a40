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
       clock cells against 2.0%. M8 and M9 straps every 6 um a rail, the
       densest that the spacing of wide metal allows, because 8 um gives 2.42%
       on VDD and 2.05% on VSS against the top's 1.8%.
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
     - The ingress and egress skid buffers take their reset from the core
       reset register, so both ports stay register outputs and fall at the
       second edge of a reset.
     - top placement (run place-2)

The same method recomputed these figures of the plan and found them sound:
slice area and utilization (54.1% at 184 um by 154 um), the macro array against
the core width, pin counts on the slice's spine edge and on the top's edges,
the spine's track count at 30 um, the die width, the port budgets, the lane
grant path (about 450 ps of 913 ps), the macro read path, and the slice's own
clock tree (265 to 325 ps with RVT).

Closure plan
------------

The plan's closing changes (the designed slice tree, the split of the
insertion budget, the IR judgement at the clock cells and the scan enable
tree) were examined the same way, from the requirements and the plan alone.
D1 to D5 came from the review of the plan's clocking and power-grid
paragraphs, C1 to C7 from the routed runs that led to the change, and E1 to
E8 from a review of the designed slice tree as the specification's clocking
section describes it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Each level passing its own IR share does not keep a clock cell under
       2.0% at virus power: 0.6% in the slice and 1.8% at the top add to
       2.4%, and the worst clock cells read 2.33% and 2.35% in the sum of
       run signoff-3, while the top's own run reads lower than the sum of
       placed currents.
     - high
     - The summed check judges the clock cells at 2.0% (2.5% at 1.25
       times), and the grids are sized for the sum.
     - the project's IR script (``ir_sum``), run scripts-1
   * - D2
     - One slice layout serves all eight places, so a clock buffer cannot be
       moved out of a hot spot for one place only. A channel leaf buffer
       moved out of its channel drives up to 84 um of leaf wire, against a
       slew limit that was already missed at 61.5 ps.
     - high
     - Leaf buffers stay in the channels. The drop at the clock cells is
       lowered by the slice's M5 and M6 straps over the macros and the
       top's M8 and M9 with their vias down to the slice pins.
     - the IR script with the clock cells marked, run scripts-1
   * - D3
     - The clock-cell IR check came after both routes, so a strap change
       found there repeats the slice route, its views, the top route and
       its hold closure, about six hours.
     - medium
     - The summed check runs on the placed slice and a placed top before
       either is routed.
     - open: sign-off's power check needs routed wires and stops on a
       placed database (run scripts-1), so the summed check still runs on
       routed layouts only
   * - D4
     - The macro-input hold budget left out the skew between a macro and
       its launch registers. At 60 ps between leaves at SS, about half at
       FF, on up to 1,200 inputs, the shortfall would be paid in delay
       cells at the macro pins, on the grant path and at the worst drop.
     - medium
     - The macros' clock leads their launch registers' by a designed
       number of stages, and the budget counts that lead.
     - hold endpoints by class at the tree stage, run cts-5
   * - D5
     - The insertion budget had no margin with top registers anywhere in
       the skew window: a 325 ps trunk, a slice's earliest 190 ps and
       80 ps make exactly 595 ps.
     - low
     - No top register is later than the slices' latest, the trunk is
       budgeted at 330 ps and the slice at 250 ps, 580 ps in all.
     - the flat timing script's insertion figures (``flat_clocks``)
   * - C1
     - Balancing chains of delay cells set most of the slice's insertion,
       400 of the 516 ps latest arrival at SS (run route-11).
     - high
     - The slice tree is a designed structure with every register six
       cells below the pin and no delay cells.
     - run cts-5
   * - C2
     - 11,978 hold buffers in the slice, about a fifth of its cells, from
       shift hops across skewed leaves and a 30% buffer allowance.
     - medium
     - Chains stitched again by clock root and leaf after the tree, and
       the default allowance.
     - runs chain-order-1 and cts-5
   * - C3
     - A top trunk of 321 to 325 ps and a slice at 440 to 450 ps cannot
       meet 595 ps from the port.
     - high
     - The slice at 250 ps, the trunk at 330 ps, no top register later
       than the slices' latest.
     - the flat timing script on the rebuilt top
   * - C4
     - The worst clock cells sit at the worst summed drop, 2.33% and 2.35%
       at virus power against 2.0%, and one slice layout cannot move them
       for each place.
     - high
     - As D1 and D2: the grids lower the drop, judged on the sum.
     - the IR script, run scripts-1
   * - C5
     - The top's hold repair used an estimate 12 to 33 ps kinder than the
       extraction (run hold-1), and the routed top has no hold ECO.
     - high
     - Trunk nets named apart from their buffers so that their parasitics
       are read, and the hold repair at global route keeps a margin that
       covers the rest.
     - the rebuilt top
   * - C6
     - The scan enable net was left to generic repair and ECO swaps, and
       sign-off read 0.3232 ns at FF against Liberty's 0.32 ns.
     - medium
     - A designed scan enable tree, marked so that repair leaves it alone.
       The flow's 24 ps lower reading at FF came from reading the SPEF once
       for two corners, which the ECO stage now reads for each.
     - run scan-enable-1
   * - C7
     - The macro-input hold budget left out the skew between a macro and
       its launch registers under a new tree.
     - medium
     - As D4.
     - run cts-5
   * - E1
     - Six LVT levels cannot meet 250 ps at SS: the cells alone at their
       load limits take about 267 ps, and the wire adds about 30 ps, so
       with a 325 ps trunk the port sees about 622 ps.
     - high
     - Measured, not planned away: the tree reads 279 to 330 ps on
       placement parasitics. The trunk and H-tree are drawn at three times
       the width to cut their resistance, and the budget is judged on the
       routed slice.
     - runs cts-5 and route-12, the flat timing script
   * - E2
     - A lead of one stage between a macro and its launch registers shrinks
       at FF when the launch leaf is lightly loaded, to 5 ps under a light
       branch, against the 23 ps that the macro's hold needs.
     - high
     - The macros lead by two stages, on drivers of their own beside the
       north quarter buffers.
     - run cts-5: macro inputs under hold fell from 500 (worst -18.2 ps)
       to 100 (worst -8.4 ps)
   * - E3
     - Counting the macros in the 60 ps skew budget leaves no room for
       their lead.
     - high
     - The skew budget counts registers, and the macro lead is budgeted
       apart in the hold budget of the macro inputs.
     - run cts-5
   * - E4
     - A ``BUFx12f`` driving two macro clock pins of 25 fF each gives
       61 ps of slew at SS.
     - medium
     - A ``BUFx24`` macro leaf for each pair.
     - run cts-5: worst clock-pin slew 50.0 ps at SS
   * - E5
     - Clock cells in the channels over the macro rows see the top's drop
       over the bands, about 0.5% above the top's own figure.
     - medium
     - As D1: judged on the sum, with each slice's current at its own
       cells.
     - the IR script on the routed layouts
   * - E6
     - The north quarter points fall on macros.
     - medium
     - The script moves any tree point inside a macro to the macro's pin
       edge, in its channel.
     - run cts-5 (clock tree picture)
   * - E7
     - Copied clock gates could leave registers with an unmatched clock in
       the equivalence check.
     - medium
     - Checked: sign-off's equivalence check passed with the copies.
     - run cts-5
   * - E8
     - A gate with six registers in each of four tiles would get no copy
       and drive leaves 150 um apart.
     - low
     - A share under eight registers joins the nearest tile that keeps a
       copy.
     - run cts-5

The review of the designed tree recomputed these and found them sound: the
trunk share (330 ps and 250 ps with 15 ps to spare), the tap points of the
north rows, which lie inside the channels, the tree's capacity (eight
branches of eight leaves of 24 registers a tap), setup at the macro inputs
with the macros' lead (about 800 ps of slack at SS), and hold on a shift hop
between a light branch and a heavy gate at FF, which a few hold cells close.

Top tree
--------

The top's tree as the clocking section describes it after run route-20
(clock gates copied by region, trims at each gate, taps balanced to the
slice pins plus the slice's mean insertion, chains restitched on the tree)
was examined the same way, from the requirements and the specification
alone. Its figures come from route-20's global route, not from an
extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``out_tready`` arrives 420 ps after the mean register arrival, but
       the egress skid gate's eastern copy checks its enable at its own
       clock pin, 444.5 ps at SS against 633 ps at its registers. About
       265 ps remain for the port, 135 um west to the enable logic, the
       gate logic and 110 um back east: -12.7 ps on route-20's global
       route, -2.0 ps for the whole gate in signoff-8. The ingress has the
       same structure with 40 ps more.
     - high
     - A designed leaf level below each copy (route-21): every gate copied
       to at most 32 registers within 40 um, each copy driving them through
       one ``BUFx16f``, which cuts the gate's lead from 111.6 to 65.4 ps on
       average. A strong gate with no buffer (``ICGx8DC``) was tried and
       dropped, since its enable setup is 85 ps against 45 ps.
     - run signoff-9 reads this check at +4.8 ps at SS and a drain gate
       copy's, from a slice output, at +3.0 ps, the worst setup of the top;
       on route-21's global route the worst gating check reads +14.1 ps,
       against -17.4 ps for route-20's flow rebuilt. Sign-off's slack
       check on route-21's routed top no longer lists the egress copies
       among the five worst paths, but a drain gate copy, whose enable
       from a slice now runs to copies 297 um apart, reads +2.7 ps (run
       route-21, and signoff-10's full run of it). Flat, that copy reads
       -7.0 ps and the egress copy -4.3 ps (signoff-10). Still open for the
       drain gates and, flat, for both.
   * - F2
     - The registers' target is the mean slice pin arrival plus 268 ps:
       611.6 ps at route-20's tree stage and 624.6 ps on its global route,
       over the 595 ps limit on insertion from the port before the slices'
       latest registers (365.3 + 314.5 = 679.8 ps) count.
     - high
     - Open. A trunk of about 280 ps, which the M6 and M7 trunk has not
       reached, or the limit listed as missed.
     - the flat clock script on a routed top: 691.0 ps on route-20
       (scripts-3) and 707.6 ps on route-21 (signoff-10), where column 1's
       slice pins arrive about 16 ps later
   * - F3
     - With route-20's pin spread and signoff-7's slice, the slices alone
       span 93.9 ps, and 101.9 ps with the flat run's spread in a slice. A
       group left 21 ps early by the 42 ps trim step lands 97.7 ps from the
       slices' latest register.
     - high
     - Open. Column nodes trimmed to within about 3 ps, groups aimed at the
       centre of the slices' window, and a second, smaller trim cell for a
       residual of about 6 ps. Aiming the top's registers 21 ps later
       (trial H6 of route-21) keeps setup and hold on its global route;
       routed as route-22 (commit 7c6b167), it reads 103.8 ps chip-wide in
       func at SS, set by the slices alone with the trunk's west half
       9.5 ps late, and 96.2 ps with the trunk balanced by one RVT swap,
       but 110.9 ps at FF, where the top's registers lie about 43 ps
       below the slices' earliest.
     - the flat clock script on a routed top: 125.8 ps chip-wide on
       route-20 (scripts-3), 142.3 ps on route-21 (signoff-10)

The review recomputed these and found them sound: hold between a skid
buffer's main and skid banks, whose enables never clock both banks in one
cycle, so trim steps cost hold cells at most; the port registers' skew,
which the 21 ps trim residual keeps under 47.15 ps; hold at each copy's
enable; clock-pin slew (63.8 ps at SS, about 45 ps at TT); reset, since the
gated banks hold no control state; and the copies' test enable on
``scan_en``. Sign-off's rtl and equiv checks pass with the copies in place.
