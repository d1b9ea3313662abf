coreopsis-swp block testbench
=============================

The block testbench ``swp_tb`` drives ``swp_group`` at its ports alone and
checks every output against a transaction-level reference model written from
the interface specification. The design stands once, as ``dut``. The bench
does not look inside it, so the decision bound of 8 cycles at the slice's
``dec_`` port is checked by the slice bench ``swp_slice_tb`` instead.

The bench is ``tb/swp_tb.sv`` and the model ``tb/swp_ref_model.sv``. Both are
SystemVerilog for Verilator (``--binary --timing``). The model file holds the
package ``swp_ref_pkg`` and must be compiled first. Neither uses DPI, file
output or parameter overrides.

The bench brings its own models of the free-list and parameter macros
(``tb/swp_macro_faults.sv``, included by the bench). Each wraps the kit's
behavioural core and differs from it only while the mbist run plants a fault.
Verilator takes them ahead of the kit's models in every run of the bench, on
RTL and on netlists. The Icarus netlist simulations use the kit's models.

Structure
---------

The bench object keeps its own copy of every port. At each falling edge of
``clk`` the module copies the design's outputs into it, lets it check them and
set the next receive bytes, and drives those onto the pins, so the design
takes them at the next rising edge. The register port works the same way on
the falling edge of ``reg_clk``. Resets are applied by the module with exact
start and length, either at once or a given time after ``reg_req`` rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Receive drivers
     - Eight links, one per slice and plane. Each link has its own phase of
       the PCS idle (one cycle in 16) and keeps at least 12 idle cycles
       between frames. At line rate a frame takes 84 byte slots, 64 bytes and
       20 of gap, which is one frame every 89.6 cycles. A copy can be given an
       exact cycle for its last byte, a bad FCS or an error bit on one byte.
   * - Transmit monitors
     - Frame each slice's transmit stream by the two-idle rule, check that
       ``tx_a`` and ``tx_b`` carry the same bytes in the same cycles, that the
       idle phase is 1 in 16 and the same in every slice, that no other idle
       falls inside a frame, that at least 20 idle cycles separate frames,
       and that nothing is sent while ``rst_n`` is low or in its release
       cycle.
   * - Register host
     - Four-phase handshake on ``reg_clk``. A request is raised only while
       ``reg_ack`` is low and dropped once it is high. A read drives junk on
       ``reg_wdata``, from a generator of its own so that the seed's other
       choices stay the same. An acknowledge with no request outstanding
       fails the run, as does ``reg_ack`` high at any edge during either
       reset.
   * - Reference model
     - Validity and counter order, redundancy management, policing with the
       next-due time per VL and plane, the parameter table, the drop rule,
       the per-slice and per-class queues, the synchronised phase of each
       slice and the compression master. Policing time is held as an
       interval wherever a register write makes its exact value unknown, and
       an outcome that depends on the unknown part fails the run as a bench
       fault. Within one tick epoch a next-due time is also kept as the tick
       of the arrival that set it plus an offset, so arrivals k (TICK_DIV+1)
       cycles apart are exactly k ticks apart whatever the divider's phase.
   * - Scoreboard
     - Every frame carries a tag. A transmitted frame must be an accepted
       frame for that slice, seen there once, byte for byte as sent. Frames of
       one queue leave in decision order. Frames of different source slices
       decided within 48 cycles of each other may leave in either order.
   * - Time monitor
     - Every ``time_corr_valid`` pulse is one cycle long and carries the
       model's correction, within 64 cycles of the window's close.
       ``time_corr`` changes only on a pulse and is 0 during and after
       ``rst_n``. ``mbist_done`` and ``mbist_fail`` are 0 in ``func`` mode
       and during ``rst_n``.
   * - Reset assertion
     - Both resets assert asynchronously, so 0.2 ns after ``rst_n`` falls,
       before any clock edge can act, ``tx_valid``, ``time_corr_valid``,
       ``time_corr``, ``mbist_done``, ``mbist_fail`` and ``reg_ack`` are 0,
       and 0.2 ns after ``reg_rst_n`` falls ``reg_ack`` is 0. The monitors
       above then hold these outputs at 0 at every edge of the reset. Only
       the power-on reset, low from time 0 with no edge, is given 4 ``clk``
       cycles (and ``reg_ack`` 1 to 3 ``reg_clk`` cycles) to act on a random
       start state.

The first correction from each slice calibrates the model's copy of that
slice's phase, because the phase starts counting when SYNC_PERIOD is written,
a moment the bench knows only to within a register access. Every later
correction, window and SYNC_PHASE read is then predicted exactly.

Checks at the end of every run
------------------------------

Once the links are idle, the bench waits until every expected frame has been
seen and transmit has been quiet for 300 cycles. It then reads the eight
counters of every slice and DROP_COUNT and compares them with the model (and
TX_FRAMES with the frames seen), and checks that FREE_CELLS and FREE_DESCS
read 256 and STATUS reads ``init_done`` (DR-4). A watchdog ends a run that
exceeds its cycle budget. The last line is ``BENCH PASS`` only if no check
failed. Otherwise it is ``BENCH FAIL`` with the count and the first failure,
and every failure is printed with its run, cycle and time.

Runs
----

Each run is selected by ``+test=NAME``. ``+seed=N`` (default 1) sets the link
phases, the phase of ``reg_clk`` and the random choices, so a run repeats
exactly. ``+period_ns`` sets the ``clk`` period (default 7.5), ``reg_clk``
runs at 40 ns. ``+trace=S`` prints slice S's transmit stream and
``+trace_register`` the register port, for debugging.

.. list-table::
   :header-rows: 1
   :widths: 12 50 20 18

   * - Run
     - Drives and checks
     - Review cases
     - Cycles
   * - workload
     - Peak load for power: every link at line rate, 64-byte frames, every
       frame to all four slices (slice 0 RC, slices 1 to 3 BE, DESC_SHARE
       160). Checks that no frame is duplicated, reordered or truncated, that
       a kept frame reaches all four slices, that DROP_COUNT equals the frames
       lost, and at each drop that the descriptors held (from decisions and
       transmit starts) allow it. Prints ``FIGURE workload_peak_start_ns``
       and ``workload_peak_end_ns``, the time the receive load runs.
     - DR-4, DR-5
     - 8,500
   * - linerate
     - All eight links at line rate with 64-byte frames, slice s to slice
       s+1 (mod 4), no loss. Prints ``FIGURE tx_frame_interval_cycles``, the
       mean interval between frame starts on the slowest transmit plane over
       43 frames (the first four are left out). Then a frame reaches an empty
       queue and an idle egress, which takes it at once, and a frame for the
       same queue ends k cycles after it on the other plane of the same
       source slice, for k from 0 to the measured latency from last byte in
       to first byte out less 20. The dequeue comes at least 24 cycles before
       the first frame's first byte out and the enqueue at least 6 cycles
       after a last byte in, so the second frame is enqueued in every cycle
       from before the dequeue to after it. This is done on all four slices
       with one destination, and with multicast: both frames to all four
       slices, the first to slice 0 and the second to all four, and the first
       to all four and the second to slice 3. Both frames leave once, whole
       and in order, and FREE_DESCS returns to 256.
     - DR-4, DR-5
     - 77,200
   * - redundancy
     - Copy offsets -2 to +2 between planes, one plane silent, duplicates,
       window edges d = 1, 127, 128 and 0, a late copy of an older number,
       sequence wrap, a bad FCS or error bit on one copy (the other wins),
       both bad, different numbers on the planes one and two cycles apart,
       and line rate with random offsets. On every slice, copies ending -2 to
       +2 cycles apart with plane A's last byte in each place after its PCS
       idle, first with equal numbers (one frame sent), then with consecutive
       numbers, the lower on the copy that ends first (both sent, in order).
     - DR-4
     - 17,100
   * - policing
     - Acceptance at exactly T - J and rejection one tick earlier with T
       unchanged, per plane; TICK_DIV = 3; TICK_DIV of 1, 2, 3 and 6 on
       slices 0 to 3, with acceptance at exactly T - J, rejection one tick
       earlier and a late arrival on each plane, the arrivals whole ticks
       apart; a sender at BAG - J for 30 frames,
       cut to its BAG; POLICE_TIME placed 400 ticks before the wrap; two
       jumps of a quarter range after which the sweep has cleared the old
       fields (read in STATE_HI) and silent VLs are accepted, while plane A
       of the same VL carries traffic and duplicates during the sweep.
     - DR-7, R2-4, R2-6
     - 19,300
   * - errors
     - FCS error, error bit in the middle and on the last byte, runts of 20,
       60 and 63 bytes, 64 and 1518 accepted, 1519, 1530 and 2112 rejected
       (2112 is 64 modulo the 11-bit length count), a VL
       limit of 256, prefix mismatch in both prefix registers, a disabled VL
       and a VL never configured, each on one plane and on both. On every
       slice and plane alone: a bad FCS, an error bit, a runt, a copy over
       the VL's limit, a prefix mismatch and a VL never configured, then a
       good copy.
     - DR-4
     - 13,300
   * - exhaustion
     - 1518-byte frames aligned on all eight links at line rate, slice s to
       s+1, no loss. A BE copy refused a cell below CELL_SHARE while the other
       plane's copy is stored later and forwarded whole, and an RC copy
       stored under the share. TT frames held with no window until cells run
       out: a BE frame refused at the share, an RC frame stored, copies cut
       when no cell is left. Multicast TT frames held until descriptors run
       out: a BE frame dropped at DESC_SHARE, a multicast frame that finds
       three descriptors dropped whole, a frame that finds none dropped.
       FREE_CELLS and FREE_DESCS are checked exactly at each held state, and
       every held frame leaves whole once the windows open. On every slice
       and plane, a BE copy refused its second cell (eight lengths), then at
       the 12-cycle gap an RC copy on the same plane and one on the other
       plane three cycles later: both stored, and they leave in decision
       order.
     - DR-2, DR-3, DR-4, DR-5, R2-3
     - about 47,500
   * - schedule
     - Slice 2 with a 300-cycle window in a 2,000-cycle period. A TT frame
       waits for its window; an RC frame that fits goes before it; an RC
       frame too long for the gap waits for the close; a BE frame queued in
       the window follows it; a TT frame queued in the window starts in it.
       A correction of +400 cycles opens the window 400 cycles early. The
       guard is checked 40 cycles either side of its bound, and no RC or BE
       byte is sent inside a window. Then the same window on every slice,
       each calibrated, and the guard checked on each.
     - R2-1
     - 29,400
   * - registers
     - Reset value of every register of the top and of all four slices, read
       and write of every writable field with a pattern and its complement,
       slice addressing, writes to read-only registers, unmapped addresses in
       the top, in a slice and above slice 3, back-to-back accesses, a PARAM
       write swept across the lookup of the same VL (the frame follows
       exactly one of the two words, the new one if the write was
       acknowledged before its first byte, the old one if the write began
       after its last), and STATE_LO after each frame. A distinct value in
       every RW register of the top and the slices (three PARAM words each),
       all read once and then all read again: reads write nothing.
     - DR-4
     - 34,800
   * - resets
     - Both resets together at exactly 200 ns from power-up with an access in
       the first ``reg_clk`` cycle after; STATUS.init_done 0 during the
       initialisation pass; a random start state from traffic and register
       writes; ``reg_rst_n`` alone in traffic during a transfer (traffic and
       registers carry on); ``rst_n`` alone in traffic with a PARAM write as
       the first access; both together in traffic; then each reset alone and
       both swept over a register transfer in steps of one ``clk`` cycle
       (37 points each), checking that no write is replayed or lands late,
       that no acknowledge is stale, and that a request still raised is
       served once; ``rst_n`` in the middle of copies refused their second
       cell, still arriving at release; ``rst_n`` 1, 4, 7 or 10 cycles
       after copies end on all eight planes one cycle apart, one plane's
       copies refused their second cell, then traffic through every packer;
       ``rst_n`` during the
       initialisation pass before it reaches VL 131, with PARAM and STATE of
       VL 131 read as the first accesses and frames sent as soon as the
       configuration is written; finally reset in traffic and traffic
       again, with a STATE read of a VL that carried traffic as the first
       access, which is answered only after the initialisation pass and
       reads 0.
       Then, with the links idle, ``reg_rst_n`` alone at every quarter of a
       ``clk`` cycle across a DROP_COUNT write (128 points from the rise of
       ``reg_req`` to a ``reg_clk`` cycle after ``reg_ack`` falls, counted
       from the ``clk`` edge that first samples the request, with ``reg_req``
       dropped with the reset or held to the release, in turn), after which
       DROP_COUNT holds the old or the written value, and the written one if
       the write was acknowledged, ``reg_ack`` is 0 just after the fall at the
       points that find it high, and the first access after the release
       (CELL_SHARE or a slice's MAX_DELAY, written and read back or only read)
       is answered with that register's value; the same once per ``clk``
       cycle, at a quarter that turns with each point, with ``reg_req`` held
       until the write is served again after the release (DROP_COUNT then
       holds the written value), and across a TT_OFFSET write of slice 2,
       whose CONTROL and TT_LENGTH stay as they were; ``rst_n`` alone 5 ns
       after ``reg_ack`` rises, with ``reg_ack`` 0 just after the fall and the
       write still raised served once after the release; ``reg_rst_n`` alone
       while a PARAM read waits for the initialisation pass, after which an ID
       read and a CELL_SHARE write, raised while the abandoned read still
       waits, each get their own answer.
     - DR-4, DR-6, DR-7, R2-5
     - 116,100
   * - sync
     - Calibration of the four slices' phases, then rounds of 1 to 9
       masters on both planes and all slices with MAX_DELAY and transparent
       clock values: faulty masters dropped by the k rule, a second copy of a
       master and a bad FCS ignored, means of two and of three rounded toward
       minus infinity, a ninth master ignored, two masters that agree with
       different path delays giving a correction of exactly 0, saturation in
       both directions, CM_COUNT, CM_LAST and SYNC_PHASE. A second copy of
       the third master, and master 0 after three others. A period of
       0x500000 (bit 22 set) from phase 0: a negative correction larger than
       every phase, so each wraps below 0, then SYNC_PHASE of all slices and
       a round with a master on each; seven masters whose kept three sum to
       a value with bit 1 set; seven masters 40,000 cycles late and three
       40,000 cycles early, both saturating. Then writes of slice 1's
       SYNC_PERIOD, each followed by SYNC_PHASE reads: the same period
       again, after which the phase counts on as the model has it; 10,000
       with the phase above 2,500 down to 2, then 1, 0, 1, 2, 3 and 849;
       4,070,305 with the phase corrected forward to about 79,400, down to
       849 and back. Every read lies below the period and, after a change,
       equals a count from 0 that starts within the write's access. The
       slice bench's pcf run makes the changes 0 to 1, 1 to 2, 2 to 1,
       40,000 to 2, 2 to 3, 3 to 2, 40,000 to 849, 4,070,305 to 849, 849 to
       849, 849 to 4,070,305 and 4,070,305 to 0 with SYNC_PHASE read back to
       back, each change three times with the reads started 0, 1 and 2
       cycles later, so that a read is requested in every cycle from the
       third after the write's request to 48, 120 or 900 cycles after it.
       Each read must equal the phase counted from 0 a fixed number of
       cycles after the request of the last write that changed the period,
       measured once on a change to 40,000.
     - R2-2
     - 29,400
   * - mbist
     - Traffic, then ``mbist_mode`` with ``rst_n``. Before ``mbist_start``,
       for 3,000 cycles after the reset, ``mbist_done`` stays 0 and each
       slice's PARAM and STATE answer as in ``func`` mode. Then
       ``mbist_start``, ``mbist_done`` within 12,000 cycles with
       ``mbist_fail`` 0, STATUS and MBIST_FAIL read; ``mbist_done`` drops as
       ``rst_n`` falls; then ``rst_n`` out of MBIST and traffic with no loss.
       A first memory test runs with faults planted in the bench's models
       (free-list port B address bit 2 stuck at 0, bit 5 of every parameter
       read stuck at 1) and must end with ``mbist_fail``, STATUS 0x6 and
       MBIST_FAIL 0x0002AA00 held for 20 cycles, then clear at ``rst_n``.
     - DR-4, DR-7
     - 23,200

The bench cases of the Murphi models document, section Bench cases, are
placed as follows where a run is built for them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Run
     - Form
   * - copies_offsets
     - redundancy
     - The place of plane A's end after its idle is split over the slices
       (place p on slice p mod 4). Place 15 is the idle itself, and a place
       where plane B's end falls on its idle is skipped.
   * - spec_read_then_end
     - redundancy
     - Place 0 of copies_offsets: an idle, one byte, the end.
   * - dequeue_last_then_enqueue
     - linerate
     - The sweep of k after the line-rate part. The descriptor pipeline
       issues one operation a cycle (section Decisions, Top pipelines), so
       the nearest enqueue is one cycle after the dequeue.
   * - dequeue_during_enqueue
     - linerate
     - The smaller values of k in the same sweep.

Transparent clock values in the sync run are whole multiples of 32,768 ns, at
which the conversion of the interface specification (TC[47:16] x 8738) is
exact. The eleven runs take about 11 s together on Verilator.

Coverage
--------

``make function`` measures line and branch coverage with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``.
At the block level it counts the eleven runs of the block bench. At the slice
level it counts the same runs and the four runs of the slice bench. A
module's instances count as one, so the four slices count as one slice. The
bar is 90% of lines and of branches at each level.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Lines
     - Branches
     - Run
   * - ``swp_slice``
     - 99.8% (842 of 844)
     - 99.0% (393 of 397)
     - ``signoff run signoff/swp_slice.toml --only coverage``
   * - ``swp_group``
     - 99.4% (1,966 of 1,977)
     - 98.6% (861 of 873)
     - ``signoff run signoff/swp_group.toml --only coverage``

The places that no run reaches are these.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Place
     - Reason
   * - ``scan_mode`` arms of the reset synchroniser and reset pipeline
     - Scan mode is simulated on the netlist by the scan shift simulation.
   * - Decision, saturation of the wait count of a STATE read
       (``swp_decision.v`` line 194)
     - At the block level the configuration master holds every slice access
       until the initialisation pass has ended. A STATE read in the resets
       run waits for the port, and the slice bench makes reads wait, but
       never for the full 8 cycles.
   * - Receive front end, BAG_EXP of 26 or more
     - The interface specification allows at most 24.
   * - Queue manager, dequeue of class 3
     - The slice maps class 3 to BE before it asks, so only classes 0 to 2
       arrive.
   * - PCF unit, SYNC_PERIOD = 0 (block level only)
     - The slice bench covers it.
   * - ``swp_packer.v`` lines 219 and 349 (a frame skipped while the record
       before it waits), ``swp_tx_framer.v`` line 86, ``swp_queue_manager.v``
       line 497
     - Not reached by any run.

No part is excluded from the count.

Mutants
-------

The same command draws 30 mutants over all modules and 20 more in control
logic at each level (default seed) and runs both benches on each. A mutant is
caught when a run fails or hangs. With two jobs (``-j 2``) the block level's
mutants took 15 min 24 s and the slice level's 10 min 3 s.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``swp_slice``
     - 28 caught, 2 survive (one more proved equivalent, one set aside)
     - 17 caught, 3 survive (three more proved equivalent)
   * - ``swp_group``
     - 24 caught, 6 survive
     - 19 caught, 1 survives (one more set aside and redrawn)

The mbist run plants two faults in the bench's models of the free-list and
parameter macros before a first memory test, and expects ``mbist_fail`` and
MBIST_FAIL to name exactly those five macros. Port B of the free list has
address bit 2 stuck at 0, so two addresses reach one row. Only port B's march
can see this, and it does so only if its reads do not write. That catches a
BIST write enable held high on that port (mutant 5), which would rewrite each
word with the expected value as it is read. The parameter macros return bit 5
of every read as 1, which raises ``mbist_fail`` and so catches an
``mbist_fail`` held at 0 (mutant 28).

The block level misses its bar for all modules by two. None of the six
survivors changes anything that the ports or registers show, so no test at
the ports can catch them. The command's own analysis would set aside 19, 21
and 25 (an unused read, an address bit inverted at every access), but its
proofs run out of time on this design, so they stay survivors.

The resets run puts the conditions of 6, 26 and 108 in place and checks what
follows. In four rounds, copies end on all eight planes one cycle apart, one
plane's copies refused their second cell, and ``rst_n`` falls 1, 4, 7 or 10
cycles after the last of them. The reset so finds copies still arriving,
ended copies waiting for their decision, decided copies waiting for their
record, and records waiting for the queue manager, both refused and stored.
Traffic through every packer follows, and every frame, counter and free
count matches the model. Then ``rst_n`` falls again during the
initialisation pass that follows a reset, before the pass reaches VL 131,
whose STATE and PARAM words still hold values from before. The first
accesses, issued during the restarted pass, read those words as 0, and frames
start as soon as the configuration is written.

A read of the descriptor macro meets a write to the same word on the same
clock edge in the linerate, redundancy and exhaustion runs, and the queue
manager then takes the word from its oldest forwarding register. With that
path taken out of a copy of the RTL, those three runs fail. With port B's
clock also inverted, as in mutant 29, every run passes again, because the
early write gives the read the value that the forwarding register would have
supplied.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no port shows it
   * - 6
     - Packer 6: ``ended_refused`` loses its reset
     - It is read only while ``ended`` is set, and the frame end that sets
       ``ended`` writes it in the same cycle. ``ended`` keeps its reset, so
       a value from before a reset is never read.
   * - 19
     - State macro of slice 1: read enable held high during writes
     - A write then also drives the written word onto the macro's output,
       which the decision takes only in the cycle after a read. The
       interface specification sets no rule on a macro's read enable, and
       power is measured from activity, not bounded per pin.
   * - 21
     - Bank 0 controller: address bit 1 inverted
     - Reads and writes take the address from the same register, so the
       bank's rows are only renumbered and each read finds what was
       written. The memory test uses the BIST port.
   * - 25
     - Parameter macro of slice 0: read enable held high during writes
     - As 19, for the lookup.
   * - 26
     - Initialisation pass of slice 1: index bit 7 inverted
     - The pass still writes the same word to all 256 entries in the same
       256 cycles, in another order. PARAM and STATE accesses wait for its
       end and frames are taken only after it, so no entry is read before
       it is cleared.
   * - 29
     - Descriptor macro: port B clock inverted
     - A write lands half a cycle early. Only a read on the edge at which
       the write would have landed sees a difference, and the queue manager
       replaces that read's word with the write's value. After ``rst_n`` the
       pass rewrites every word before the first read.
   * - 108 (control)
     - Packer 0: ``skipped`` loses its reset
     - It is written at every first byte and read only between a first byte
       and that frame's end. After ``rst_n`` a frame still arriving is
       ignored entirely, so every frame that reaches a packer after a reset
       starts with its first byte. A copy is skipped only when its packer
       still holds an untaken record of the frame before the previous one,
       which does not occur at line rate with frames of 64 bytes or more,
       and no run reaches it.

Netlist simulations
-------------------

Three simulations run on each level's final netlist in Icarus, with the kit's
cell and SRAM models (``make netsim-swp_slice``, ``make netsim-swp_group``).
Icarus cannot read the kit's ``ifnone`` edge paths, so make writes a copy of
the cell models without them into the build folder. That copy also gives every
flop output 0.1 ns, because otherwise a flop behind a deeper clock buffer
would take its neighbour's new value.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Simulation
     - What it checks
   * - Scan shift
     - Each chain is traced in the netlist. A 96-bit pattern (alternating
       bits, a walking one, the chain's index) is shifted through all chains
       at 50 ns and must come out after exactly the traced length. No chain
       may end on a synchroniser's first stage.
   * - Unknown outputs
     - Flops and memories start unknown. After reset, no control output
       (valids, ``reg_ack``, ``cfg_ack``, ``fbr_ready``, ``mbist_done``,
       ``mbist_fail``, ``scan_out``) may be X or Z, through about 400 cycles
       and several register accesses.
   * - MBIST
     - The March C- run through the ports, as in the interface's section on
       MBIST and scan. ``mbist_done`` must rise within 12,000 cycles, and
       every macro's fail bit (MBIST_FAIL at the top) must be 0.

``make netsim-LEVEL-bad`` runs each simulation on a planted fault from
``tests/cases/netsim`` and requires it to fail for that fault: a scan flop with
its scan enable tied low, an output with no driver, an SRAM model with one
stuck data bit, and a missing netlist.

The simulations ran on the final netlists signed off: the slice's of run
slice-12 and the top's of run top-24, with slice-12's netlist inside each of
the four slices (``make netsim-swp_slice netsim-swp_group`` with
``NETSIM_SLICE_NETLIST`` and ``NETSIM_GROUP_NETLIST`` set to those netlists).
Each also failed on its planted faults (``make netsim-swp_slice-bad
netsim-swp_group-bad``).

.. list-table::
   :header-rows: 1

   * - Run
     - swp_slice (slice-12)
     - swp_group (top-24)
   * - Scan shift
     - pass, chains of 701, 694, 705 and 708 flops (2,808 of 2,833 scan
       flops; the 25 spare flops are in no chain), 804 cycles
     - pass, 21 chains in 2,394 cycles: the 16 slice chains, four ``clk``
       chains of 2,202 to 2,298 flops and one ``reg_clk`` chain of 87
       (9,095 of the top's 9,215 scan flops)
   * - Unknown outputs
     - pass, 20 control bits in 475 samples
     - pass, 33 control bits in 636 samples
   * - MBIST
     - pass, both macros, 2,567 cycles
     - pass, all 18 macros, 5,132 cycles

Earlier netlists passed as well: the slice's of slice-7 and the top's
of top-10, top-17a and top-23. On top-6, written from the placed database,
``scan_out[18]`` and ``scan_out[19]`` were unknown for 18 and 6 cycles after
reset, because their chains ended on flops without a reset; the stitcher now
ends each chain on a segment whose last flop has one.

The synchroniser-end rule has not yet been seen
to fail on a planted case.
