Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case. A second review of
the plan later reported six more cases. Every fault below was found to hold
for the plan, and its fix is in the specification.

Block bench runs are those of ``swp_tb``, slice bench runs those of
``swp_slice_tb``, and the pipeline and protocol models are the Murphi models
run by ``make model``. Row M-1 was found by the pipeline model in an early
version of the RTL, not in the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame end is known only in cycle 3. With fixed read and write slots the
       second of two copies decides in cycle 9 or 10, against 8.
     - high
     - Count from the pins, read speculatively at the first idle, let reads
       take any cycle and writes wait under the forwarding compare. Decisions
       leave in cycles 6 and 7.
     - Slice bench run decision (offsets -2 to +2, every slot phase) and the
       pipeline model.
   * - DR-2
     - Eight 1518-byte receptions hold 192 of 256 cells, and frames held
       whole until sent need 96 more. At 6 banks receptions take all cells.
     - high
     - Free each cell when its last reader passes it, keep a TT and RC share,
       ``NUM_BANKS`` within 7 and 8.
     - Block bench run exhaustion.
   * - DR-3
     - Plane A's copy is truncated by a refused cell, wins on its good CRC, and
       B's whole copy is freed as a duplicate.
     - high
     - A refused copy is reported on ``fbw_`` and treated as invalid, so B
       wins.
     - Block bench run exhaustion and slice bench run decision.
   * - DR-4
     - Four read engines read a reader count of 4 and each writes 3, so the
       cell never frees. Free-list head = tail and a dequeue meeting an
       enqueue fail alike.
     - high
     - One read-modify-write pipeline per two-port macro with address compare
       and forwarding.
     - Pipeline model, and the check in every bench run that the free cell
       and descriptor counts return to 256.
   * - DR-5
     - Full multicast at line rate offers each egress four frames per slot.
       Descriptors run out, no drop rule exists, and the throughput figure
       hides the losses.
     - high
     - Keep a frame only when every destination gets a descriptor, with
       shares and a drop counter. Measure throughput on a lossless unicast
       load.
     - Block bench runs workload and linerate.
   * - DR-6
     - ``rst_n`` alone clears one side of the toggle bridge, which then
       replays the last write. ``reg_rst_n`` alone gives a phantom read.
     - high
     - Reset the ``reg_clk`` half by both resets and the ``clk`` half by
       ``rst_n``, each synchronised, and let an access abandoned by
       ``reg_rst_n`` end unacknowledged. Minimum reset length covers the
       crossing.
     - Block bench run resets.
   * - DR-7
     - ``rst_n`` does not reach the macros, so after MBIST or a reset in
       traffic the links are stale. A silent VL is policed against a wrapped
       time.
     - high
     - Initialisation pass after every ``rst_n``, MBIST exit through
       ``rst_n``, valid bits with an ageing sweep, time tick as a register.
     - Block bench runs resets, mbist and policing, slice bench run sweep.
   * - DR-8
     - Reset synchronisers become scan cells, and a flush pattern resets the
       block during shift.
     - medium
     - Bypass the synchronisers in ``scan_mode`` and hold the resets from the
       tester.
     - Scan shift simulation through all 21 chains (``make netsim-swp_group``),
       built and passing on the placed netlists; the final top netlist is not
       built yet.
   * - DR-9
     - Packers beside their slices put about 940 wires through the centre of
       a 180 um channel with 750 to 860 tracks.
     - high
     - Packers, read engines and crossbar at the centre, byte streams along
       the strip, a 220 um channel with 544 wires at the centre.
     - Top global route congestion map (runs/top_placement.rst). It still
       overflows: 39,421 at top-4, and 50,290 (Metal3 88% used) at top-8
       with the strip deepened to 950 um, 45% of it beside the queue and
       buffer managers; open.
   * - DR-10
     - At 9 or 10 banks a bank row is 3,922 um against a 3,510 um outline. At
       6 the buffer cannot hold eight receptions.
     - medium
     - ``NUM_BANKS`` within 7 and 8, or the planned size corrected.
     - First synthesis report of both levels: 18,571 and 44,025 cells at 8
       banks, 147 fewer at 7; ``NUM_BANKS`` stays 8 and the planned size is
       corrected (specification, section Cell budget).
   * - DR-11
     - Macro input hold of about 1.0 ns needs 2,600 to 5,100 delay cells,
       10 to 20% of the top's cells, unbudgeted.
     - medium
     - Count them in the budget, repair hold at both corners, optionally
       clock the macros early.
     - Post-tree hold report at slow and fast with the hold cell count. The
       slice's tree took 165 hold cells (runs/slice_placement.rst), and the
       top's first tree 1,378 (runs/top_clock.rst), with SRAM clocks 0.25 ns
       early, and the top-10 tree 1,092. After its ECO stage the routed slice
       (slice-7) missed hold by 0.013 ns at fast on one SRAM address input;
       with the ECO's buffer for slow macro inputs the slice meets hold at
       every corner (slice-11: +0.035 ns at fast, SIGNOFF PASS), and the
       top after its ECO rounds too (top-24: +0.026 ns, sign-off's slack
       check and flat timing across both levels).
   * - DR-12
     - A slice's current flows down its own TopMetal1 from the north edge, and
       neither level's IR run counts that drop.
     - medium
     - Split 1.0% top and 0.6% slice and add the levels. The top's
       TopMetal2 fingers lie over the slice's TopMetal1 straps and are joined
       to them along their whole length; the slice's run is fed at points
       80 um apart along each strap.
     - IR at both levels and their sum (``make own-ir``). The routed slice
       drops 0.244% (slice-11); the top with its north-south TopMetal2
       fingers 0.65% on VDD and 0.68% on VSS on top-15bn's routed database
       with the grid replaced. Routed with this grid, the top drops 0.60% on
       VDD and 0.61% on VSS (top-24), and both levels together 0.79% and
       0.73% at 1.25 times peak against 2% (own script on top-24).
   * - R2-1
     - The voted correction never reaches the slices, so at 50 ppm a 20 us
       TT window drifts its own width in 0.4 s.
     - high
     - Send the correction to every slice over ``pcf_`` and apply it in one
       cycle to the synchronised phase. Policing stays on a free-running
       counter.
     - Block bench run schedule, slice bench run pcf.
   * - R2-2
     - Adding the transparent clock doubles path delay differences. Masters
       that agree, with 10 and 30 us paths, give 20 and 60 us.
     - high
     - Permanence time = arrival + MAX_DELAY register - transparent clock.
     - Block bench run sync, slice bench run pcf.
   * - R2-3
     - Full-length reservation for aligned 1518-byte frames asks for 192
       cells with 160 free, and a frame is lost at a load every egress can
       carry.
     - high
     - Take cells one at a time as bytes arrive, and mark a copy not stored
       only when a request is refused.
     - Block bench run exhaustion.
   * - R2-4
     - Policing on the last gap alone lets a sender come every BAG - J for
       ever, twice its allocation when J = BAG/2.
     - high
     - Keep a next-due time T per VL and plane, accept when arrival >= T - J,
       then T = max(T, arrival) + BAG, unchanged on rejection.
     - Block bench run policing.
   * - R2-5
     - After an odd number of accesses a reset of one domain alone makes the
       toggle bridge run an access that nobody asked for.
     - high
     - Level handshake idling at 0 on both sides, the ``reg_clk`` half reset
       by both resets and the ``clk`` half by ``rst_n``, a request started
       only while the returned acknowledge is low.
     - Block bench run resets.
   * - R2-6
     - The sweep reads a VL in the idle cycle between a frame's read and
       write, and then clears the frame's new T.
     - medium
     - Cancel the sweep's write when a frame transaction for the same VL is
       in flight at its read or starts before its write.
     - Slice bench run sweep and the pipeline model.
   * - M-1
     - A dequeue that empties a queue, followed within two cycles by an
       enqueue into it, loads the old tail's unwritten word as the new head,
       so the new frame is lost and a stale one is sent.
     - high
     - A dequeue that empties its queue does not load the head registers.
     - Pipeline model case Q1, and the block bench run linerate (case
       dequeue_last_then_enqueue), seen to fail on a queue manager with the
       fault put back. The queue manager as rewritten issues a dequeue that
       empties its queue as a release, with no read.

