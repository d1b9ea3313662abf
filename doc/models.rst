Murphi models
=============

Two Murphi models check the protocol and the pipelines that read and write the
per-link state and the top's linked lists. ``model/redundancy.m`` is the
redundancy protocol as messages, with policing. ``model/pipeline.m`` follows
the slice's state-SRAM pipeline and the top's read-modify-write pipelines
cycle by cycle. Both are written against the specification and the interface
document, section Forwarding, at the smallest size at which requests collide.

``make model`` (``$(MAKE) -C model``) generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``cc -O2 -mcx16 -pthread``, runs
it on 4 threads and fails if either finds an error. Build products and logs go
to ``build/model/``. On a failure the trace is left in
``build/model/NAME.log.run``. The runs are outside CI.

Each model has several start states, one per independent part, and leaves the
fields of the other parts undefined, so their state spaces add instead of
multiplying. Fields that no logic may read at a given time are undefined too,
and the verifier stops on any read of them.

Redundancy model
----------------

The redundancy part holds one VL on both planes. A source numbers its frames
and sends a copy on each plane. A link loses, delivers or repeats copies, in
order, and a plane may lag the other by up to two frames. At the slice a copy
is valid or invalid, and a CRC error, a bad length and a refused cell act
alike. The slice
decides, the decision travels to the buffer over ``dec_``, and the buffer
keeps or frees the copy it holds. ``rst_n`` is asserted in every partition at
once and released in one cycle, after which the buffer's and the slice's
initialisation passes end in either order. During the buffer's pass every
copy is refused.

A message that its receiver does not expect in its state is an error: a
decision for a plane with no copy held, a decision for another copy than the
one held, and a copy reaching the buffer while the plane's last copy is
undecided. The checks are:

* no frame is forwarded twice between two resets
* frames are forwarded in the order they were sent
* the buffer never keeps an invalid copy
* a valid copy is never discarded while neither it nor a newer frame has
  been forwarded, unless the last forwarded frame is more than 127 frames
  older (the window)
* every copy is decided and released from every reachable state (liveness)

The policing part holds one plane of one VL with its next-due time T, on a
16-tick counter that stands for the 2^26-tick one: a quarter of the range is
4 ticks, as 2^24 is of 2^26. A source sends at least BAG apart, or early, and
a link delivers each copy at most J ticks after it was sent, loses it or
repeats it. The sweep clears T valid when T is between a quarter and half the
range old, and visits the link at least every quarter range minus J ticks.
Three settings are checked: BAG 4 (the largest, a quarter range) with J 1,
BAG 2 with J 2, and BAG 1 with J 3. The checks are that a copy of a source
that keeps BAG and whose link only delays is never rejected, that two passed
copies are never closer than BAG - J, and that a valid T is never judged
against a time half the range away.

Pipeline model
--------------

The slice part has two planes, two VLs and the state SRAM. Each plane's input
register shows idle or data in each cycle under the framing rules. A first
idle raises a read request (cycle 2), a byte in cycle 3 drops the request or
the read already in the port stage, and a second idle confirms the end, when
the copy's outcome is chosen: update (valid and passed policing) or none.
The port is given in the specification's order: a write that the next check
would otherwise overwrite, a register read that has waited 8 cycles, plane A,
plane B, any other write, the sweep's write, register reads, and the sweep's
read. Reads pass the port stage, the data stage and the read register, and the
check runs from the read register to the write register, with the redundancy
field forwarded from the last update when its VL matches. Each field of a
state word carries a one-bit count of its writes, and a reference table is
updated at every check and at every landed sweep write. The checks are that
every check sees the reference value of the fields it uses, that the write
register is never reloaded while its write is still waiting, that the sweep
never writes over a frame's update, that the table with the write in flight
always equals the reference, that the forwarding register always holds its
VL's current redundancy field, and that every decision is on ``dec_`` by
cycle 8.

The cell part has the 256x16 macro with 3 cells, two allocating clients and
two read engines. The descriptor part has the 256x32 macro with 2
descriptors, 2 queues, two enqueuing clients and one read engine per queue.
Both use the pipeline of the design: issue and A-port read, macro output,
read register (modify, with the registers of the lists updated in order), and
the B-port write, with forwarding from the write of this cycle and of the two
cycles before, field by field. The checks are that no item is given twice or
freed twice, that a pass count and a queue's next link are never read stale,
that every item always has exactly one owner (free, held by a client, queued,
or owed as many passes as its frame has readers left), that the free list and
the queues hold exactly their items in order whenever the pipeline is empty,
and that every request is issued within 6 cycles. These together stand for
"the free counts return to full when traffic stops".

Sizes and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Part
     - Size
     - States
     - Time
   * - Redundancy
     - 1 VL, 2 planes, 8-bit sequence, window 127, 2 copies per link,
       2 decisions on ``dec_``
     - 771,553
     - \
   * - Policing
     - 1 plane, 16 ticks, 3 settings of BAG and J, 2 copies per link
     - 3,076
     - \
   * - ``redundancy.m``
     - both parts, one run
     - 774,629
     - 5 s
   * - Slice
     - 2 VLs, 2 planes, gap of 6 idles, mid-frame idles 6 apart, one
       register read at a time, the sweep on VL 0
     - 4,577,604
     - 142 s
   * - Cells
     - 3 cells, 2 allocating clients, 2 read engines, 1 to 2 readers
     - 1,074,510
     - 31 s
   * - Descriptors
     - 2 descriptors, 2 queues, 2 enqueuers, 2 read engines
     - 16,392
     - 1 s
   * - ``pipeline.m``
     - all three parts, one run
     - 5,668,506
     - 173 s

Times are on 4 threads of the project's machine with ``--pack-state off``.
The per-part figures come from runs of one start state each.

What the models leave out
-------------------------

* More than one VL in the redundancy model. Links do not interact there, and
  the pipeline model has two.
* A plane lagging the other by more than two frames. The window treats a copy
  up to 128 numbers behind as a duplicate, so a longer lag changes nothing
  until it reaches 128.
* The field values of the state word in the pipeline model. Write counts take
  their place, so the check's outcome is a free choice, and the redundancy
  model checks the values.
* The initialisation pass, the parameter SRAM and ``CONTROL.enable``. No
  frame is taken before the pass ends.
* The ageing time in the pipeline model. Whether the sweep clears a plane's
  T valid bit is chosen freely at its check, and the policing part checks the
  times.
* The policing counter's gap between a copy's arrival and its decision, and
  writes of POLICE_TIME.
* The link's real gap (12 idles) and idle spacing (16). The pipeline model
  uses 6 and 6, which only allows more traffic patterns.
* In the cell part: frames of more than one cell, link writes and chains, the
  16-cell prefetch pool, the grant rule by count and share. Every client can
  request at any rate, and requests are issued round robin, while the design
  issues passes, allocations, frees and links in fixed order and relies on the
  clients' rates.
* In the descriptor part: free descriptors in nodes of four (the model keeps
  a list of single descriptors, pushed and popped through the same pipeline),
  the drop rule and the shares, the choice among packers.
* Liveness in ``pipeline.m``. Rumur's liveness pass took 290 s for the cell
  part alone, so the grant bound and the ownership invariant take its place.

Decisions
---------

These rules were needed to write the models, and the specification states
them.

Window
   The redundancy state is S and its valid bit. A valid copy with sequence
   number n is forwarded if S is not valid or d = (n - S) mod 256 is 1 to 127,
   and then S = n. d = 0 is a repeat of the last forwarded number and d = 128
   to 255 a copy up to 128 numbers behind, both discarded. All 256 numbers are
   ordinary and 255 is followed by 0. "Within the window" means at most 127
   numbers after the last forwarded one. A VL whose frames are lost on both
   planes 127 or more times in a row discards the following frames until the
   number comes round. After ``rst_n`` the first valid copy is forwarded
   whatever its number.

Valid copy
   A copy is valid when its CRC, length, prefix and enable are good, every
   cell it asked for was granted and it passed policing. Only a valid copy
   changes S, and only a copy valid in every other respect is policed and may
   change T.

Order of messages
   One ``dec_`` port per slice carries both planes' decisions in the order
   they are made, and the buffer holds one undecided copy per plane. A
   plane's decision must reach the buffer before that plane's next copy ends,
   which the decision bound (cycle 8) and the framing (at least 13 cycles
   from one frame end to the next) give.

Reset
   ``rst_n`` must reach the top and every slice in the same cycle when it is
   asserted. A decision that reaches a buffer already in reset while the slice
   still runs is lost, and the other plane's copy of the same frame can then
   be discarded as a duplicate (counterexample R1).

Policing compare
   In serial arithmetic on the counter's range R: a copy passes if T is not
   valid or (a - (T - J)) mod R < R/2, and T then becomes T + BAG if
   (T - a) mod R is 1 to R/2 - 1 and a + BAG otherwise. A rejected copy leaves
   T unchanged.

Ageing
   The sweep clears T valid when (now - T) mod R lies in [R/4, R/2). It must
   visit every VL at least every R/4 - J ticks (2^24 - J, not 2^24), and BAG
   is at most R/4. Clearing only at R/2 or later fails (counterexamples P1,
   P2), and so does a visit period of R/4 (P3).

Speculative reads
   A byte in cycle 3 drops the request, or the read that is in the port stage,
   and frees the plane at once. The plane's next frame can then end two cycles
   later, while the dropped read is still in the pipeline.

Forwarding register
   The register holds the redundancy field and VL of the last update of any
   VL, valid from the first update after reset. A check takes the field from
   it when the VL matches. This is exact because only frame updates write the
   redundancy field: the sweep's write masks it off and the table cannot be
   written from the register port. A later change that lets anything else
   write S must also load or clear the forwarding register.

Write register
   A check loads the write register even when it does not update (mask 0),
   so no earlier write may still be waiting at a check. The write goes first
   in the cycle before a check that would reload it. With two planes the model
   finds no case where this rule is needed, because a third read cannot fall
   between two checks, but it costs nothing.

Register reads of the table
   A read returns the macro word of its access cycle without forwarding. By
   the table invariant that word is the state before or after the one write
   in flight, never a mix. After 8 cycles of waiting a read goes ahead of
   frame reads. The model finds no case where that delays a decision, because
   the port is never busy for 8 cycles in a row. Every decision is on
   ``dec_`` by cycle 7 (6 alone, 7 for the second of two copies that end
   together), and a bound of 6 fails.

Sweep
   The sweep reads only when the port, data and check stages are empty, no
   write waits and no register read waits. Its ageing is taken at its read.
   Its write, of the T valid bits only, is dropped if a frame read of the same
   VL passes the port stage between its read and its write, a dropped
   speculative read included. A dropped visit moves on to the next VL.

Top pipelines
   One pipeline per two-port macro issues one operation per cycle: A-port
   read at issue, macro output, read register, B-port write. The read register
   stage takes each field from the youngest of the B-port writes of this cycle
   and the two before, else from the read data. The free list's head, tail and
   count change at the read register stage, in issue order. Only one
   allocation is in flight. The next issues in the cycle the previous one is
   at the read register stage, with the link it read as its address, so
   allocations are at least 3 cycles apart. A free appends at the read
   register stage: into an empty list it sets the head, otherwise it writes
   the old tail's link field.

Reader counts
   A cell's count is the number of readers that have passed it. An allocation
   writes it to 0. A pass adds one, and the pass that reaches the frame's
   reader count appends the cell to the free list in the same operation, its
   B-port write going to the old tail's link instead of the count.

Queues
   A queue's head, tail and occupancy change at issue. An enqueue into an
   empty queue loads the head registers and writes nothing. An enqueue into an
   occupied queue writes the next descriptor and its contents into the old
   tail's word. An engine takes the head's contents from the registers, and
   the dequeue then reads the head's word at issue and loads the new head and
   its contents at the read register stage, only if the dequeue did not empty
   the queue (counterexample Q1).

Counterexamples
---------------

Every error that a model printed on the design rules above or on a variant of
them. Each variant was a scratch copy of a model.

.. list-table::
   :header-rows: 1
   :widths: 6 38 22 34

   * - Name
     - Case
     - Printed
     - Outcome
   * - R1
     - ``rst_n`` reaches the top before the slice. Plane A's decision to keep
       frame n reaches the buffer in reset. Plane B's copy of n is decided
       before the slice's reset and discarded as a duplicate.
     - ``valid copy discarded while no copy of it or a newer frame was
       forwarded``
     - Frame n lost. Fixed by asserting ``rst_n`` everywhere at once.
   * - R2
     - Frame n forwarded from plane A, ``rst_n``, then the delayed copy of
       n - 1 or n on plane B arrives after the passes.
     - ``frames forwarded out of order`` (or ``twice``), with the reference
       kept across the reset
     - Specified: after ``rst_n`` the first valid copy is forwarded whatever
       its number. The models check between resets.
   * - R3
     - Frame n forwarded, frames n + 1 to n + 127 lost on both planes, a
       valid copy of n + 128 arrives.
     - ``valid copy discarded ...``, with the window left out of the check
     - Specified: discarded as a duplicate (d = 128).
   * - R4
     - Plane B's copy is decided and its next copy ends before the decision
       reaches the buffer.
     - ``buffer gets a frame on a plane whose last copy is undecided``
     - Needs the order of messages above, which the decision bound gives.
   * - P1
     - T passed, no copy for R/2 - J ticks before the sweep's next visit,
       with the sweep clearing at R/2 or older and a signed compare.
     - ``policing rejected a conforming copy``
     - Clear in [R/4, R/2) instead.
   * - P2
     - A copy passes and sets T ahead of now. The sweep, clearing at
       (now - T) mod R >= R/2, clears the future T. A repeated copy one tick
       later passes.
     - ``policing passed two copies closer than BAG minus jitter``
     - Clear only in [R/4, R/2).
   * - P3
     - BAG 1, J 3. The sweep visits every R/4 ticks and finds T R/4 - 1 old,
       so T reaches R/2 - J before the next visit, and the next conforming
       copy is judged against it.
     - ``policing rejected a conforming copy``
     - Visit every R/4 - J ticks (2^24 - J).
   * - S1
     - Two copies of one VL end in the same cycle, without the forwarding
       register.
     - ``check used a stale state word``
     - Forward from the last update.
   * - S2
     - The sweep reads VL 0 while a frame transaction of VL 0 is in the
       pipeline.
     - ``sweep write would undo a frame's update``
     - The sweep reads only with the pipeline empty.
   * - S3
     - The sweep reads VL 0, a frame of VL 0 reads two cycles later and
       updates T, and the sweep's write is only checked against the port
       stage in its write cycle.
     - ``sweep write would undo a frame's update``
     - Remember every frame read of the VL since the sweep's read.
   * - S4
     - Two copies ending together, with a bound of 6 cycles.
     - ``decision later than its bound``
     - The second decision leaves in cycle 7, inside the bound of 8.
   * - C1
     - Two allocations issued back to back.
     - ``allocation read another item than the free-list head``
     - One allocation in flight, the next from the link it read.
   * - C2
     - DR-4: two engines pass one cell of a two-reader frame one cycle apart,
       without forwarding.
     - ``pass count lost an update``
     - Forward from the writes in flight.
   * - C3
     - One free cell (head = tail). A pass appends another cell, writing the
       head's link, while an allocation reads it, without forwarding.
     - ``read of undefined value in word.link``
     - Forward from the writes in flight.
   * - Q1
     - A queue holds one descriptor. The engine takes it, the dequeue issues
       and empties the queue, and an enqueue into the same queue in the next
       cycle loads the head registers. The dequeue's read then loads the old
       tail's unwritten word into them.
     - ``read of undefined value in word.link``
     - The enqueued descriptor would be lost and a stale one sent. The
       dequeue that empties its queue must not load the head registers.
   * - Q2
     - A queue holds one descriptor. An enqueue writes its word and the
       dequeue issues one cycle later, without forwarding.
     - ``read of undefined value in word.link``
     - Forward from the writes in flight.
   * - G1
     - Four clients, round robin, an allocation waiting behind another.
     - ``request not granted within its bound`` with a bound of 5 (cells)
       or 4 (descriptors)
     - 6 cycles hold for both.

Seeded bugs
   To see each model fail, a scratch copy of ``redundancy.m`` accepted d = 0
   in the window compare. It printed ``frame forwarded twice`` after 3,142
   states. A scratch copy of ``pipeline.m`` took the forwarded field when the
   VLs differed instead of when they matched. It printed ``check used a stale
   state word`` after 56,727 states.

Bench cases
-----------

Each counterexample and each decision above becomes a case of the benches.
Cycle 0 is the last FCS byte of the first copy on the pins. "VL v" is enabled
on slice 0 with destination slice 1 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - Name
     - Initial state
     - Events
     - Expected outcome
   * - copies_same_cycle
     - After reset, VL v never seen
     - Copies of v with sequence 5 end on ``rx_a`` and ``rx_b`` in the same
       cycle.
     - One frame on ``tx`` of slice 1. ``dec_`` for A in cycle 6 and for B
       in cycle 7, B a duplicate.
   * - copies_offsets
     - As above
     - For offsets -2 to +2 cycles and each of the 16 idle phases, copies of
       v with equal sequence numbers, then with consecutive numbers.
     - Equal numbers: one frame sent. Consecutive: both sent, in order. Every
       decision by cycle 8 (the model shows 7).
   * - spec_read_then_end
     - VL v last accepted 4
     - Plane A's copy of 5 has a PCS idle, one byte, and then ends. Plane B's
       copy of 5 ends one cycle later.
     - One frame 5 sent, both decisions by cycle 8.
   * - window_edge
     - VL v last accepted n
     - Valid copies of n + 128, then n + 127, then n + 128.
     - The first discarded as a duplicate (d = 128), then n + 127 and
       n + 128 sent.
   * - window_wrap
     - VL v last accepted 250
     - Copies of 255, 0, 1, then a repeat of 0.
     - 255, 0 and 1 sent in order, the repeat counted in DUPLICATES.
   * - refused_then_stored
     - VL v, CELL_SHARE and traffic so that plane A's cell request is refused
     - Plane A's copy of n refused, plane B's copy of n stored.
     - B's copy sent whole, A counted in NOT_STORED.
   * - reset_between_copies
     - Traffic on VL v at line rate
     - ``rst_n`` asserted in the cycle after A's ``dec_`` for frame n, before
       B's copy of n ends, held for the minimum length.
     - No frame sent twice. After the passes the next frames are sent.
   * - after_reset_late_copy
     - VL v, plane B delayed by one frame
     - Frame n sent from A, ``rst_n`` pulse, passes end, B's copy of n
       arrives.
     - Frame n sent a second time (specified).
   * - back_to_back_runts
     - VL v on plane A
     - Frames of the shortest length with 12-idle gaps.
     - Each decision before the next frame ends. Invalid frames counted, no
       other effect.
   * - police_serial
     - VL v with BAG_EXP 24, J 511, small TICK_DIV
     - A copy at T - J, one at T - J - 1 after the next pass, then none for
       longer than the counter's wrap, then one.
     - Pass, reject with T unchanged, pass.
   * - police_future
     - VL v, BAG_EXP 3
     - A copy passes, the sweep visits v, a repeat of it arrives 1 tick later.
     - The repeat is rejected (POLICED).
   * - sweep_meets_frame
     - VL v with T aged past a quarter range
     - Copies of v ending in each cycle from 4 before to 4 after the sweep's
       read of v.
     - Each copy passes and its new T holds: a copy BAG - J - 1 ticks later
       is rejected.
   * - state_read_meets_frame
     - VL v
     - STATE_LO of v read in every cycle offset from -8 to +8 around two
       copies of v ending together, and with a read held 8 cycles.
     - The value read is the word before or after the update. Decisions by
       cycle 8.
   * - alloc_back_to_back
     - Free list at 256, 2 and 1 cells
     - All eight packers request cells in one cycle and in consecutive
       cycles.
     - No cell given twice, every frame sent intact, FREE_CELLS returns to
       256.
   * - dr4_multicast
     - Egresses idle
     - A 64-byte frame to all four slices, read engines starting within one
       cycle of each other.
     - Sent on all four ``tx``, the cell freed once, FREE_CELLS back to 256.
   * - free_list_one_cell
     - Traffic until one cell is free
     - A frame's last reader passes its cell in the cycle a packer is granted
       the last free cell, at offsets -3 to +3.
     - No leak, FREE_CELLS back to 256 when traffic stops.
   * - dequeue_last_then_enqueue
     - Queue of slice 1 holds one frame
     - Slice 1's engine takes it and a new frame for slice 1 is enqueued 1, 2
       and 3 cycles later.
     - Both frames sent once, in order. FREE_DESCS returns to 256.
   * - dequeue_during_enqueue
     - Queue of slice 1 holds one frame
     - A new frame for slice 1 is enqueued 1 to 3 cycles before the engine
       takes the head.
     - Both frames sent in order, descriptors back to 256.
