coreopsis-swp specification
===========================

coreopsis-swp is the slice group of a dual-plane avionics Ethernet switch. It
serves four port pairs. Each pair is an A-plane and a B-plane 1 Gb/s link that
carry the same virtual links (VLs), and the block keeps the first valid copy of
every frame, polices each VL against its bandwidth allocation gap (BAG), and
sends the frame to the pairs that the VL names. The switch holds three such
groups.

The block is built in IHP SG13G2 from hand-written Verilog with
OpenROAD-flow-scripts and the project's own Tcl hooks. The core clock ``clk``
runs at 133.33 MHz (7.5 ns), which is 16/15 of the 125 MHz byte rate of a
1 Gb/s link, so the receive valid idles one cycle in 16. The block has two
levels:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Instances
     - Contents
   * - ``swp_slice``
     - ``u_slice0`` to ``u_slice3``
     - One port pair: receive, parsing, policing, redundancy management,
       egress and the sync-frame (PCF) unit, with a 256x64 state SRAM and a
       256x32 parameter SRAM. Hardened once and placed four times.
   * - ``swp_group``
     - top
     - Shared frame buffer (``NUM_BANKS`` banks of 256x64), descriptor queues
       (two-port 256x32), free-cell list (two-port 256x16), compression
       master, register bridge, MBIST controller, reset synchronisers and
       spare groups.

Every figure of size, delay and drop in this document is a plan derived from
the estimates stated with it, unless it is marked as measured. Measured
figures come from the runs recorded in ``runs/`` and name their run. The
routed and filled block is run top-24, built from the RTL of commit 411591a.
Where a measurement differs from the plan, the section Cell budget gives
both.

Line rate and throughput
------------------------

A 64-byte frame with its 8-byte preamble and 12-byte gap takes 84 byte times.
At 16 cycles for every 15 bytes that is 84 x 16/15 = 89.6 cycles, so a plane
at line rate delivers one minimum frame every 89.6 cycles. That is the
throughput target. The bench measures it as the mean interval between frame
starts on the slowest transmit plane, and the limit of 89.7 cycles allows for
measuring in whole cycles.

The eight receive planes and the eight transmit planes carry 16 Gb/s at the
pins. The buffer sees 12 Gb/s, eight write streams and four read streams,
because the two transmit planes of a slice carry the same bytes from one read.
At ``NUM_BANKS`` = 8 the buffer moves 8 x 64 bit x 133.33 MHz = 68.3 Gb/s.

How a frame flows
-----------------

1. The PCS delivers the frame byte by byte on ``rx_a_`` or ``rx_b_`` of a
   slice, without preamble. The slice's input register takes each byte.
2. The receive front end finds the frame by the two-idle rule, runs CRC-32 from
   the first destination address (DA) byte to the end of the FCS, counts the
   length and holds the last five bytes in a delay line, so that the sequence
   number (the byte before the FCS) is known when the frame ends.
3. When the DA is complete (byte 5), the parser checks the VL prefix and the
   parameter lookup reads the VL's word from the parameter SRAM. The word
   gives the enable, destination mask, class, largest length, BAG and jitter
   bound.
4. Every byte is streamed to the top over ``fbw_`` as it arrives. The top's
   packer for that plane assembles 64-bit words and requests a buffer cell
   each time a new cell begins. A refused request stops the copy from being
   stored and is reported back on ``fbw_``.
5. At the frame's end the decision pipeline polices the copy and checks it
   against the VL's last accepted sequence number on the state SRAM. The
   decision leaves the slice on ``dec_`` no later than 8 cycles after the last
   FCS byte was on the pins.
6. For a kept copy the top's queue manager enqueues one descriptor in the
   (destination slice, class) queue of every destination. A discarded copy,
   or a frame that cannot get all its descriptors, has its cells freed.
7. The egress scheduler of each destination slice takes frames from its three
   queues, TT frames inside the configured windows and RC before BE frames
   outside them. It asks for a frame on ``deq_``, and the top's read engine
   follows the frame's cells and streams its bytes over ``fbr_``.
8. The transmit framer paces the bytes onto both planes of the slice. Each cell
   returns to the free list once its last reader has passed it.

Sync frames (EtherType 0x891D) follow steps 1 to 5 but are never kept. The PCF
unit timestamps them and sends their permanence time to the top's compression
master, which votes the values of up to eight masters into one correction.

Slice units
-----------

Receive front end (one per plane)
   Input register for data, valid and error, framing by the two-idle rule,
   CRC-32 (a correct frame leaves 0xDEBB20E3 in the shift-right register), a
   length count and a 5-byte delay line. Lengths from 64 to 1518 bytes are
   accepted, and the VL's largest length lowers the upper bound.

Parser and parameter lookup
   The VL index is DA[7:0]. DA[47:8] must equal the slice's VL prefix. One read
   of the parameter SRAM is made per copy, as soon as byte 5 is in the input
   register. When both planes complete a DA in the same cycle, plane B's read
   follows one cycle later. Register accesses to the parameter table use the
   cycles that no lookup needs.

Write stream (one per plane)
   The input register drives ``fbw_x_valid`` and ``fbw_x_data`` directly. The
   class travels with every byte once the lookup has completed, and bytes
   before that carry TT, so that a frame's first cell may use the reserved
   share. The stream is cut after 1518 bytes.

Decision pipeline (shared by both planes)
   Policing and redundancy management on the state SRAM, described below.

Egress scheduler and transmit framer (one for both planes)
   The scheduler draws frames from the slice's three queues and applies the
   TT windows and the guard rule. The framer keeps a transmit FIFO of at least
   32 bytes, starts a frame once it holds 24 bytes of it or its last byte,
   idles in every 16th cycle of a free-running phase counter and keeps at
   least 20 idle cycles between frames. Both planes get the same byte in the
   same cycle.

PCF unit
   It checks sync frames, timestamps them with the synchronised phase when
   their last byte is in the input register, and for each valid integration
   frame (type 2) sends the master identity SA[7:0] and the permanence time
   over ``pcf_``.

Time bases
   A free-running 26-bit policing counter that advances every TICK_DIV+1
   cycles, and the synchronised phase, which counts 0 to SYNC_PERIOD-1 with a
   16-bit fraction and takes every correction from the top in the same cycle
   in all slices.

Configuration slave and MBIST engine
   The slave answers one access at a time on ``cfg_``. The MBIST engine runs
   March C- on the slice's two macros.

Top units
---------

Register bridge
   A four-phase level handshake on both sides of the ``reg_clk`` to ``clk``
   crossing. The ``reg_clk`` half takes ``reg_req``, holds the address and
   write data, and raises its request level. The ``clk`` half sees that level
   through a two-flop synchroniser, runs the access, holds the read data and
   raises its acknowledge level, which returns through a two-flop synchroniser
   and becomes ``reg_ack``. Both levels idle at 0. A request is started only
   while the returned acknowledge is low. The ``reg_clk`` half is reset by
   either reset, synchronised into ``reg_clk``, and the ``clk`` half by
   ``rst_n`` alone.

Configuration master
   It decodes ``reg_addr[15:12]``, serves the top's own registers and passes
   slice accesses to ``cfg_`` of the slice named, one at a time.

Packers (eight, one per receive plane)
   Each assembles 64-bit words from the byte stream and writes one word when
   its slot in the crossbar rotation comes round. It requests cell k of a frame
   when byte 64k arrives. The buffer manager judges every request in the
   cycle against the exact free count and delivers the cell number from a
   16-cell prefetch pool just before the packer's next visit to bank 0.
   Refused or not, the packer holds the cells it has until the decision
   arrives, then has them freed or passes them to the queue manager.

Crossbar and bank controllers
   The eight packers and four read engines share the ``NUM_BANKS`` banks by a
   fixed rotation of 12 phases. In phase t bank b serves port (t - b) mod 12,
   where ports 0 to 7 are the packers (packer p takes plane p mod 2 of slice
   p/2, rounded down) and ports 8 to 11 the read engines. In each cycle each
   bank serves at most one port, so no two ports ever meet on a bank. Word w
   of a cell lives in bank w, so a port reaches the words of a cell in
   consecutive slots. A port needs at most one word every eight cycles, and
   the rotation gives it at least that. The packers, read engines and crossbar
   sit in the crossbar channel, packers west of its centre and read engines
   east of it. Byte streams run along the top strip and the 64-bit bank buses
   run from the channel to the banks.

Read engines (four, one per slice)
   A read engine takes a dequeued descriptor, fetches the frame's words cell
   by cell by following the cell links and streams the bytes over ``fbr_``
   while the slice's ``fbr_ready`` is high. It records its pass of each cell
   as it leaves the cell.

Buffer manager (two-port 256x16)
   Each word holds a cell's link in [7:0] (the next cell of its frame, or the
   next free cell) and in [10:8] the number of readers that have passed it.
   Port A reads (allocation), port B writes (links, counts, freeing). A cell
   returns to the free list as soon as every reader of its frame has passed
   it.

Queue manager (two-port 256x32)
   Twelve linked FIFO queues, one per destination slice and class, and a free
   descriptor list. A queued descriptor's word holds the next descriptor in
   [7:0] and that next descriptor's contents: the first cell in [15:8], the
   length in [26:16] and the reader count in [29:27]. An enqueue is therefore
   one write into the old tail and a dequeue one read, and each queue's head
   contents are held in registers. Free descriptors are kept in nodes of
   four, a node's word holding the next node and three more descriptors, so
   one read supplies four. Finished frames are taken from the packers
   round-robin. Port A reads, port B writes.

Read-modify-write pipelines
   Every read-modify-write on the two two-port macros (reader counts, links,
   queue heads and tails, the free-list head and tail) passes through one
   pipeline per macro, which compares each read address with the writes still
   in flight and forwards their values. An A read and a B write therefore never
   meet on one address unresolved.

Compression master
   It collects permanence times in an acceptance window, drops the outermost
   values, averages the rest and loads the correction into ``time_corr`` and
   the four slices' ``pcf_corr`` from the same registers.

MBIST controller, reset and spares
   The controller starts the engines of all 18 macros and gathers their
   results. The reset synchronisers and a two-stage reset pipeline release every
   partition in the same cycle. Spare groups lie on a 200 um grid.

Decision pipeline
-----------------

Because the other plane's copy can end one cycle after the first, the
redundancy check must see the state that the first copy wrote one cycle
earlier. The state SRAM's read data is therefore captured by a register with
no logic in front of it, and the check-and-update runs in one cycle from that
register to the write-back register. It is an 8-bit window compare of the new
sequence number against the VL's last accepted number, and a select of the new
state.

Cycles are counted from the last FCS byte on the ``rx`` pins (cycle 0). The
table shows a copy that ends alone.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Last FCS byte on the pins.
   * - 1
     - Last byte in the input register. The policing counter and the
       synchronised phase are sampled as the copy's arrival time.
   * - 2
     - First idle in the input register. The state read is requested
       speculatively, because the VL index has been known since the DA, and
       the SRAM's address register is loaded at the end of the cycle.
   * - 3
     - The SRAM reads. The second idle in the input register confirms the
       end. A byte here instead means the frame goes on, and the transaction
       is cancelled.
   * - 4
     - ``fbw_x_refused`` is sampled from its input register. CRC, length
       and policing verdicts are registered.
   * - 5
     - State word in the read register. The window compare and the select
       of the new state run in this cycle, and at its end the new state
       enters the write-back register and the decision the ``dec_`` output
       registers. The write is issued when the port is free.
   * - 6
     - Decision on ``dec_``.

A second copy that ends in the same cycle reads one cycle later, samples
``fbw_x_refused`` in cycle 5 and its decision leaves in cycle 7. When the two copies end in the same cycle, plane A's read
goes first. The bound of 8 cycles, from the requirements' paragraph on the
check-and-update, is measured at the slice's ``dec_`` outputs for copy offsets
of -2 to +2 cycles between the planes and any other port activity.

Reads may take any cycle. A write waits in the write-back register until the
port is free. A transaction of the same VL whose read came before a write
landed takes the redundancy field from the write-back register instead of the
read register, by a compare of VL indices. Writes use the SRAM's bit mask, so
that each plane writes only its own T field and the shared redundancy field.
The port is given in this order:

1. a waiting write whose register the next check result would overwrite
2. a register read of the state table that has waited 8 cycles. The
   pipeline model shows that the port is never busy for 8 cycles in a row,
   so such a read never delays a decision, and every decision leaves by
   cycle 7.
3. frame reads, plane A before plane B
4. any other waiting write
5. the initialisation pass, while it runs
6. the sweep's write
7. other register reads of the state table
8. the sweep's read, only while no frame transaction is in the pipeline

Policing needs no forwarding loop, because a plane's T field is written only by
that plane's copies, which are at least 76 cycles apart, and by the sweep,
whose write is cancelled if a frame transaction for the same VL is in flight at
the sweep's read or starts before the sweep's write, a dropped speculative
read included.

The forwarding register holds the last update of any VL, and it is exact only
because nothing but a frame's update writes S. If the sweep or the register
port is ever made to write S, the forwarding register must be loaded or
cleared by that write too.

The state word holds the VL's last accepted sequence number S with its valid
bit, and each plane's next-due time T with its valid bit. Its layout, and that
of the parameter word, are given in the interface document, section Slice
registers.

Policing
   A copy that is valid in every other respect passes if T is not valid or if
   the arrival time a satisfies a >= T - J in serial arithmetic on 26 bits.
   It then sets T = max(T, a) + BAG and marks T valid. A copy that fails leaves
   T unchanged. BAG is 2^BAG_EXP ticks and J is the jitter bound in ticks. A
   sender that transmits early every time is therefore held to its BAG over
   the long run, while a single frame may come up to J early.

Redundancy management
   A valid copy with sequence number n is accepted if S is not valid or if
   (n - S) mod 256 lies in 1 to 127, and then S = n. Otherwise it is a
   duplicate. Invalid copies never change S.

Sweep
   In port cycles that nothing else uses, the sweep visits the VLs in turn and
   clears a plane's T valid bit when (now - T) mod 2^26 lies in
   [2^24, 2^25). A VL that stays silent longer than the counter's wrap is then
   not judged against a wrapped time. Each T must be visited within
   2^24 - J ticks of falling due, since a T visited later can already look
   as if it lay in the future (the protocol model's case P3). At line rate
   the port is busy in at most 4 cycles of every 76, and the sweep visits one
   VL every 4 idle cycles at most, so a full sweep of 256 VLs takes a few
   thousand cycles, far fewer than 2^24 - 511 ticks.

Buffer and queues
-----------------

The buffer has ``NUM_BANKS`` banks, 256 cells of ``NUM_BANKS`` words of
8 bytes, and word w of a cell in bank w. At ``NUM_BANKS`` = 8 a cell holds
64 bytes and a 1518-byte frame needs ceil(1518/64) = 24 cells.

Cells are taken one at a time as the frame arrives. A packer requests cell k
when byte 64k arrives. A request is granted if a cell is free, and a BE frame's
requests for cells 1 and on are granted only while more than CELL_SHARE cells
are free before the grant. Cell 0 of every frame may use the share, because the class is
not known yet when it is asked for, so the share is set 8 cells above what TT
and RC traffic needs. A copy is marked not stored only when one of its
requests is refused. It then stores nothing more, and the decision treats it as
invalid, as it would a CRC error, so that the other plane's copy can still win.

The heaviest load that every egress can carry is eight links with aligned
1518-byte frames at line rate, slice s sending to s+1. Eight receptions hold up
to 8 x 24 = 192 cells while the four kept frames of the previous round drain,
cell by cell, and the load peaks at about 192 of the 256 cells.

A kept frame gets one descriptor for each destination in its mask. It is kept
only if a descriptor is granted for every destination. A BE frame with d
destinations is kept only while at least DESC_SHARE + d descriptors are free,
a TT or RC frame while at least d are free. Otherwise the whole frame is freed
and DROP_COUNT increments. A kept frame's reader count is its number of
destinations, and each cell returns to the free list once its last reader has
passed it, so a frame being sent holds about two cells. When traffic stops,
FREE_CELLS and FREE_DESCS return to 256.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Macro
     - Count
     - Level and use
     - Wrapper
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - slice, VL state
     - ``swp_ram_1p256x64``
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - slice, VL parameters
     - ``swp_ram_1p256x32``
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8
     - top, buffer banks
     - ``swp_ram_1p256x64``
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - top, descriptors (A read, B write)
     - ``swp_ram_2p256x32``
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1
     - top, free list and cell links (A read, B write)
     - ``swp_ram_2p256x16``

The wrappers tie ``A_DLY`` and ``B_DLY`` high as the datasheet asks. Every
macro's inputs come from registers and its read data is captured by a register
with no logic in front of it.

Number of banks
   ``NUM_BANKS`` is set at the first synthesis within 7 and 8, whichever brings
   the top nearest its planned 14,000 cells. Six banks give 48-byte cells, a
   1518-byte frame takes ceil(1518/48) = 32 of them, and eight receptions fill
   all 8 x 32 = 256 cells. Seven banks give 56-byte cells, 28 per frame and
   224 for eight receptions, which leaves 32. Nine or ten banks put five banks
   in one row, 5 x 784.48 = 3,922 um, wider than the 3,510 um outline. If the
   count is still off at 7 or 8 banks, the planned size is corrected instead.

   At the first synthesis the top came to 44,025 cells at 8 banks, and a
   synthesis of the datapath alone at 7 banks was only 147 cells smaller
   (23,204 against 23,351). Neither comes near 14,000, and seven banks would
   halve the 64 cells left for queued frames while eight receptions of the
   largest frame are held. ``NUM_BANKS`` therefore stays 8, and the planned
   size of the top is corrected in the section Cell budget.

Initialisation pass
   After every release of ``rst_n`` every table is written before traffic is
   accepted: the free-cell list and links, the descriptor free list, every
   state word with all valid bits 0, and every parameter word as 0 (VL
   disabled). The pass takes about 260 cycles, one word per cycle per macro,
   and in ``func`` mode ``STATUS.init_done`` rises when every partition has
   finished. Leaving
   ``mbist`` mode requires ``rst_n``, so the pass always follows MBIST.

Time synchronisation
--------------------

Each slice keeps a synchronised phase with an integer part from 0 to
SYNC_PERIOD-1 and a 16-bit fraction. It advances by 1.0 every cycle, wraps at
SYNC_PERIOD, and starts at 0 in the first cycle after reset release in every
slice. SYNC_PERIOD = 0 holds it at 0. The TT windows and the sync timestamps
run on this phase. Policing runs on its own free-running counter, which no
correction touches.

The PCF unit computes a permanence time for each valid integration frame:

   permanence = arrival phase + MAX_DELAY - transparent clock,
   reduced into 0 to SYNC_PERIOD-1

The arrival phase is taken in the cycle that the last byte is in the input
register. The transparent clock field (payload bytes 28 to 35, in 2^-16 ns)
is converted to cycles with a 16-bit fraction as TC[47:16] x 8738, which is the
whole nanoseconds times 2/15 cycle per nanosecond in units of 2^-16 cycle. For
example a field of 30 us gives 30,000 x 8738 = 262,140,000, which is 3,999.9
cycles. Adding MAX_DELAY and subtracting the collected delay gives every master
that sent at the same time the same permanence time, whatever path its frame
took.

The compression master opens its acceptance window at the first ``pcf_valid``
from any slice while the window is closed and keeps it open for CM_WINDOW
cycles. Each master identity counts once, with its first value, and at most
eight masters are taken. At the close, with n values, it forms each deviation
from the scheduled receive point CM_SCHED, wrapped into
[-SYNC_PERIOD/2, SYNC_PERIOD/2), drops the k largest and k smallest (k = 0 for
n of 1 or 2, 1 for n of 3 or 4, 2 for n of 5 or more), and averages the rest
with rounding toward minus infinity in 2^-16 cycle. The correction is the
negated mean, saturated to 32 bits. Values that arrive while it is computed
are ignored. The correction is loaded into ``time_corr`` and sent on
``pcf_corr`` to every slice at most 64 cycles after the close, and each slice
adds it to its phase in the cycle after it registers it, so all four slices
move in the same cycle.

Floorplan
---------

The outline is a rectangle of about 2:1. The four slices sit in a row along
the south edge with their links on it, and the top strip lies along the north
edge. The register port, scan, MBIST and the time output are on the west edge,
and the clock pin at the northwest corner, where the chip's spine ends.

Slice
~~~~~

The slice core area is (standard-cell area + macro area) / 0.53. The macros
are the state SRAM (784.48 x 118.78 um = 93,181 um2) and the parameter SRAM
(416.64 x 118.78 um = 49,489 um2), 142,670 um2 together. At the planned
17,000 cells of about 17 um2 the cells take 289,000 um2, so the core is
(289,000 + 142,670) / 0.53 = 814,500 um2, about 850 x 960 um. The width is set
by the state SRAM along the south edge plus the two link pin gaps beside it
(850 - 784.5 = 65.5 um, about 33 um on each side), and the height follows
from the area (814,500 / 850 = 958 um).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - State SRAM
     - South edge, centred, MX, pins facing north into the logic
   * - Parameter SRAM
     - Northwest corner, R0, pins facing south
   * - A-plane link pins
     - South edge, southwest gap beside the state SRAM
   * - B-plane link pins
     - South edge, southeast gap beside the state SRAM
   * - Top interface pins
     - North edge, east of the parameter SRAM, about 220 pins over about
       370 um, with ``clk`` at the centre of the group
   * - Receive front ends
     - Above the ends of the state SRAM, next to their link pins
   * - Decision pipeline
     - Over the state SRAM's pin edge
   * - Lookup, egress and PCF
     - Upper half

The slice routes on Metal1 to Metal5. Its power grid uses Metal5 and
TopMetal1.

Block
~~~~~

Four slices of 850 um with three channels of 30 um give 4 x 850 + 3 x 30 =
3,490 um, and with about 10 um of margin on each side the outline is about
3,510 um wide. The top strip was planned at about 790 um deep, so that the
core would be 960 + 790 = 1,750 um high and the outline about 1,780 um. The
top holds three times its planned cells, so the strip is 950 um deep, with a
300 um crossbar channel, and the outline is 3,618.24 x 1,954.26 um (run top-8),
still about 2:1.

From north to south the top strip holds:

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Region
     - Depth (um)
     - Contents
   * - Bank row N
     - 118.78
     - Banks 0 to 3, R0, flush with the north core edge, pins facing south
   * - Crossbar channel
     - 300
     - A bank controller under each bank's pin edge, with the crossbar,
       packers and read engines at the centre. The clock trunk runs along it.
   * - Bank row M
     - 118.78
     - Banks 4 to 7, MX, pins facing north into the channel. Five gaps of
       about 70 um lie over the east ends of the slice pin groups and carry
       the byte streams, the buffer manager's signals and the clock drops.
   * - Queue region
     - 415
     - Descriptor and free-list SRAMs near the centre with the queue and buffer
       managers, and the slice interface registers over each slice. At the
       west end the register bridge, reset synchronisers, MBIST controller
       and compression master next to their pins.

The rows and regions add up to 952.6 um of the strip, which is 960.1 um once
the core height is rounded up to whole rows. A row of four banks is 4 x 784.48 = 3,138 um, which leaves
3,490 - 3,138 = 352 um of the core width for five gaps of about 70 um.

The crossbar channel's worst cut is at its centre. It carries the bank buses of
four banks, each 64 bits of write data, 64 bits of read data and 8 bits of
address, so 4 x 136 = 544 wires. The channel runs them east-west on Metal3 and
Metal5. At the horizontal track pitch of 0.42 um, which the project's track
file sets to match the layers' pitch, 220 um would hold 2 x 524 = 1,048 tracks
and 300 um holds 1,428. The 544 wires take 38% of them, which leaves room for the clock trunk, the Metal5
straps and the byte streams. Packers beside their slices would instead have put
about 940 wires of 72-bit buses through the centre.

The top is placed without fences and with the placer's timing and routability
modes off. With them on, the placer spread each packer and read engine over
the strip and the half-perimeter wire grew from 5.3 to 8.6 m, which no global
route could carry (run records, Top placement). Without them the packers lie
in the channel west of the centre, the read engines east of it, and the
queue and buffer managers in the queue region beside their SRAMs. The busiest
vertical cut, at x = 1.4 mm, is crossed by about 2,100 nets against about
3,000 east-west tracks on Metal3 and Metal5 after the router's derating.

Channels between slices are 30 um, the most that the requirements allow in
their list of targets. They hold no cells and carry only the top's TopMetal1
and TopMetal2 straps.

Clocking
--------

``clk`` enters at the northwest corner. A buffered trunk runs east along the
crossbar channel to the root of an H-tree midway between the slice clock
pins. The slice clock pins
lie at the centres of the slices' pin groups, at x = 615 um within each slice,
so the four are 880 um apart and the tree's branches are equal. The H-tree
drops through row M's gaps to the four pins. The top's own sinks,
its SRAMs among them, hang from the same tree and are balanced to the slices'
total insertion. Each slice builds its own tree from its pin. ``reg_clk`` has
its own small tree in the queue region.

The trunk and H-tree are repeated with ``sg13g2_buf_16`` every 600 um,
eight stages from the pin to a slice pin. The tree step estimates clock wires
with the layer values of the top's global route (the kit's clock wire value,
0.145 fF per um, is under the 0.2 fF per um that the routed trunk carries on
Metal5 and TopMetal1).

Below the H-tree, each slice pin's driver of the last stage but one also
feeds a column tap for the top's sinks in that slice's column, so the top's
trees start one stage ahead of the slices'. Sinks above the middle of bank
row M hang from four further taps in the crossbar channel, fed from a second
root midway between the H-tree's pair branch points, so that no tree below a
tap crosses the bank row. The tree builder builds the trees
below the eight taps, below every clock gate and on ``reg_clk``, with
repeaters 200 um apart. A clock gate whose registers lie more than 200 um
apart gets a copy for each further group, placed among that group, so the
layout has more gate cells than synthesis (169 copies in run top-10). After
the tree, early branches get delay chains near their tap until every sink is
within about 0.15 ns of its target: the slice pins' mean arrival plus the
slice's own tree from its Liberty view (1.352 to 1.508 ns) for flops, and
0.25 ns less for SRAMs. Clock nets route on every signal layer and without
a non-default rule, because the router gives up such rules one net at a time
where it overflows, about nine minutes a net on this block.

The budget holds at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan (ns)
     - Limit (ns)
   * - Block pin to slice clock pin
     - 2.5
     -
   * - Slice pin to any flop or SRAM in the slice
     - 1.8
     -
   * - Block pin to any flop or SRAM
     - 2.5 + 1.8 = 4.3
     - 5.1
   * - Skew inside a slice
     - 0.25
     -
   * - Skew between the four slice pins
     - 0.15
     -
   * - Skew between the top's sinks and the slices
     - 0.3
     -
   * - Skew block-wide
     - 0.25 + 0.15 + 0.3 = 0.7
     - 0.7

The insertion plan leaves 0.8 ns of margin. The skew plan uses the whole
limit, so no share may grow without another shrinking. SRAM clock pins count
as sinks. The longest clock route, from the pin to a slice clock pin, is about
1.9 mm of trunk, 1.3 mm of H-tree and 0.55 mm of drop (half the channel,
row M, the queue region and the halos).

Timing budgets
--------------

The slow corner is 1.08 V and 125 C with 5% OCV on cells and nets, 240 ps of
setup and 50 ps of hold uncertainty. Hold is also checked at the fast corner.

Logic per stage
   From the 7.5 ns period, 0.24 ns of uncertainty and about 0.75 ns for a scan
   flop's clock-to-output and setup leave 6.51 ns, and 5% OCV takes it to
   6.51 / 1.05 = 6.2 ns of logic and wire per stage.

SRAM read
   A read takes 5.2 to 5.5 ns from the macro's clock at the slow corner,
   depending on load and clock slew. From 7.5 ns, 5.5 ns of read, 0.24 ns of
   uncertainty, about 0.3 ns of setup and 0.28 ns of OCV leave about 1.2 ns for
   the wire and skew, so every SRAM output is captured by a register placed at
   its pins.

Macro input hold
   The macros' input hold at the slow corner, their binding hold corner, is
   about 1.0 ns on data and mask and 0.85 ns on address. A register at the
   pins launches in about 0.3 ns, so with 0.05 ns of uncertainty about 0.75 ns
   (data) and 0.6 ns (address) must be added, which is one or two delay cells
   (``sg13g2_dlygate4sd3_1``, about 0.55 to 0.65 ns each at the slow corner).
   The driven inputs are counted below. With the BIST ports' address and
   control inputs the plan takes about 2,600 inputs, so 2,600 to 5,200 delay
   cells, 1,400 to 2,800 of them in the top. They are counted in the cell and
   area budget. Clocking a macro up to 0.3 ns early halves them and adds to
   the read margin, within the top's 0.3 ns skew share. In a slice the in-slice
   share of 0.25 ns bounds this.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Macro (functional inputs)
     - Count
     - Inputs each
     - Inputs
   * - 1P 256x64 (8 address, 64 data, 64 mask, 3 control)
     - 12
     - 139
     - 1,668
   * - 1P 256x32 (8 address, 32 data, 32 mask, 3 control)
     - 4
     - 75
     - 300
   * - 2P 256x32 (A 9, B 41)
     - 1
     - 50
     - 50
   * - 2P 256x16 (A 9, B 25)
     - 1
     - 34
     - 34
   * - Total
     -
     -
     - 2,052

Boundaries
   Every slice output comes straight from a register and every slice input is
   registered before use, on both sides of the boundary. The longest top paths
   run from the crossbar at the centre to the banks at the ends of the rows and
   from the interface registers of slices 0 and 3 to the centre, about 1.5 mm,
   and are registered at both ends.

Port budgets
   Link inputs and outputs have 3.6 ns outside the block, the time output
   2.8 ns and the register port 18 ns, all counted from the mean clock arrival
   at the block's registers. The interface document lists them per port.
   The link ports meet the slice pins by wire alone, so the slice keeps hold
   margin for them: its SDC gives them a minimum delay of -0.3 ns from its
   own mean clock arrival, the skew allowed between slice and top sinks.

Power
-----

The requirements' targets limit the static IR drop to 2% per rail at 1.25
times peak power. The drop scales with the current, so at peak power it must
be at most 2 / 1.25 = 1.6%.
It is shared as 1.0% in the top and 0.6% in the slice, 12 mV and 7.2 mV of the
1.2 V supply, and a script of the project adds the two levels' figures per
rail. The peak load is the bench's workload run: every link at line rate,
64-byte frames and every frame sent to all four slices.

The slice grid has Metal1 rails, Metal5 straps, which also cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps the slice's full height, 10 um wide,
which are the slice's supply pins: VSS at 29.8 + 140k um and VDD at
99.8 + 140k um from its west edge.

Each rail enters the top at five TopMetal2 taps on the north edge, from the
chip's core ring, at odd tenths of the die's width, VSS 16.7 um and VDD 56.7 um
below the core's top edge. TopMetal2 carries power only. A 28 um TopMetal2 bus
centred on each row of taps carries their current east and west, and TopMetal2
fingers 24 um wide run north-south from the south core edge up to the buses, one
over every slice supply pin and one VDD finger over each channel between
slices, so no current runs far on TopMetal1, which also carries signals. The
VSS fingers end 6 um short of the VDD bus and pass under it on 24 um TopMetal1
underpasses. In the strip a 4 um TopMetal1 strap lies under each finger and
feeds the Metal1 rails through via stacks; a gap of a bank row that no finger's
strap reaches gets its own strap a quarter of the gap from its centre, so the
clock tree's drop at the gap centre stays clear. SRAMs get Metal5 straps across
their Metal4 pins, joined to TopMetal1. TopVia2 arrays join every TopMetal1
strap, underpass and slice supply pin to the TopMetal2 above it over the whole
overlap, so each slice pin is fed along its full length. The block's supply
pins are the taps alone (10 x 10 um). No TopMetal1 or TopMetal2 shape is wider
than 28 um, because the kit wants slits above 30 um (Slt.c), and the two rails
keep 6 um apart on TopMetal2. The grid is built by ``flow/swp_group/pdn.tcl``,
which draws the TopMetal2 comb itself (pdngen draws straight straps one way a
layer) and lets pdngen add the straps and via arrays below it.

The slice's sign-off run is fed at points along its TopMetal1 pins, VDD at
y = 50 + 80k um and VSS at y = 10 + 80k um in the slice, and its drop was
0.244% at peak (run slice-11). The slice fills TopMetal2 itself, to meet the
layer's density on its own, and keeps that fill 3 um clear of the bands that the
top's fingers take: 24 um centred on 34.8 + 70k um, and 24 um centred 4.8 um
west of its west edge, where a channel finger reaches 7.2 um into the slice
(``slice_fill_bands`` in ``flow/flow.mk``).

In the top's analysis each slice draws its own run's power through its pins,
and the slice sees the voltage at those pins, so the top's figure leaves out
the drop along the slice's own straps, which the slice's run counts. On
top-15bn's routed database with this grid in place of the old one, sign-off's
static drop was 0.65% on VDD and 0.68% on VSS (263.6 mW): up to 1.6 mV along the
VDD bus, 4.5 mV at the fingers' south ends, 4.3 to 4.8 mV at the slice pins and
7.8 mV at the worst cell, a clock buffer 60 to 70 um along its rail from the
nearest strap. The earlier grid, with TopMetal2 straps east-west and 4 um
TopMetal1 straps that stopped at the slices, took the slices' current down two
4 um straps in each channel and dropped 7.41% on VDD and 4.36% on VSS
(top-15bn), 41 mV of it down the channel straps through the strip. Routed with
this grid, the top of run top-24 drops 0.60% on VDD and 0.61% on VSS
at peak, and both levels added per rail 0.63% and 0.58%, or 0.79% and 0.73% at
1.25 times peak (``make -f scripts/signoff.mk own-ir``).

Any two fill shapes keep the fill raster's spacing: 1.6 um on Activ and
GatPoly, 0.42 um on Metal1 to Metal4, 1.2 um on Metal5 and 3.0 um on the top
metals. A slice's fill reaches to within half that spacing of its outline on
every layer, so the top must not route inside a slice's outline. The slice's
abstract obstructs its layers only from 4.8 um inside its west edge to 0.04 um
short of its east edge, and the top's router used the west strip once (top-10,
one M2Fil.c and one M3Fil.c marker), so the top obstructs every strip of the
outline that the abstract leaves open, on each layer that it obstructs, before
global routing (``flow/swp_group/slice_edges.tcl``).

The kit's single-port memories draw the VDD! pin box of their
RM_IHPSG13_1P_BLDRV cell 1 nm off the 5 nm drawing grid, which the top's
check reads inside every slice (metal1_pin_Offgrid, 6,144 markers). Pin boxes
make no mask, so the fill step rounds any pin box off the grid inwards onto
it, at both levels (``flow/common/fill.py``).

Test
----

Scan is inserted by the flow, with chains of one clock domain each: four in
each slice, four ``clk`` chains and one ``reg_clk`` chain in the top, so
4 x 4 + 4 + 1 = 21 at the block. Chains are stitched by location after
placement and end on no synchroniser's first stage. In ``scan_mode`` the reset
synchronisers are bypassed, the tester holds both resets inactive during shift,
and no chain can reset itself. Clock gates use the kit's gate with a test
enable behind ``swp_clock_gate``, and ``scan_mode`` drives the test enable.
Shift runs at 20 MHz on both clocks.

MBIST runs March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0 with
all-zero and all-one words) through each macro's BIST port at 133 MHz in
``mbist`` mode. There is an engine for each port tested, in the partition that
holds the macro. A port's run takes 10 x 256 = 2,560 accesses, and a two-port
macro's port B follows its port A, so the longest run is about 5,120 cycles,
well within the 12,000 allowed. The top's controller starts every engine on
``mbist_start`` and reports ``mbist_done``, ``mbist_fail`` and a fail bit per
macro. ``A_BIST_EN`` changes only with the macro idle for a cycle on each side.

Spare groups (two NAND2, two NOR2, two inverters, a MUX2 and a scan flop,
inputs tied) lie on a 200 um grid in the slice, so that every cell is within
200 / sqrt(2) = 141 um of one, inside the 150 um limit. The top has rows only
in its strip; its groups lie on a 180 um grid, each at the nearest row segment
that holds it, and a grid point with no row within half a pitch gets none. Spares, decap (at
least half the free row area) and fill go in after timing closes, and timing
is closed again afterwards.

Verification
------------

The specification and a transaction-level reference model in SystemVerilog
come before the RTL. The model is the bench's scoreboard.

Two Murphi models, run by ``make model`` outside CI, are written before the
decision pipeline's RTL at the smallest size at which requests collide. The
first is of the redundancy protocol, with two planes' copies, the window,
duplicates, loss and resets. The second follows the pipelines cycle by cycle
with their forwarding and port use: the state SRAM's read, check-and-update,
write-back and sweep, and the read-modify-write pipelines of the two two-port
macros. They check ownership, data, order and deadlock.

The self-checking bench ``swp_tb`` drives the block's ports and serves both
levels, since the slices are checked where they stand. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Load and checks
   * - workload
     - Peak load for power: every link at line rate, 64-byte frames, full
       multicast. No frame duplicated, reordered or truncated, drops only by
       the rule.
   * - linerate
     - All eight links at line rate, 64-byte frames, slice s to s+1, no loss.
       Prints ``FIGURE tx_frame_interval_cycles`` over at least 20 frames.
   * - redundancy
     - Copy offsets, window edges and wrap, one plane silent.
   * - policing
     - Arrivals at T - J and one tick earlier, a sender early every time,
       counter wrap with a short tick.
   * - errors
     - CRC errors, ``rx_error``, runt, oversize, unknown VL.
   * - exhaustion
     - 1518-byte frames at line rate with zero loss. Cell and descriptor
       exhaustion with drops only by the rule. One plane refused and the
       other stored, with the stored copy forwarded whole.
   * - schedule
     - TT windows, the guard rule, windows following a correction.
   * - registers
     - Every register, unmapped addresses, accesses meeting traffic on one
       address.
   * - resets
     - Each reset alone in mid-traffic and in each cycle of a register
       transfer, both together, at minimum length, from a random start, and
       an access in the first cycle after each reset ends.
   * - sync
     - Faulty and late masters, permanence times, correction on ``time_corr``.
   * - mbist
     - March C- on all 18 macros, MBIST then reset then traffic.

Every run checks that FREE_CELLS and FREE_DESCS return to 256 once traffic
stops. A slice bench ``swp_slice_tb`` drives one slice's own ports, because
the 8-cycle decision bound is measured at ``dec_``. Its runs are decision
(copy offsets -2 to +2 in every slot phase), sweep (the sweep meeting frame
transactions), egress (the ``deq_`` and ``fbr_`` protocol and the guard rule)
and pcf (permanence times and corrections at the slice).

Sign-off is ``signoff run`` on ``signoff/swp_slice.toml`` and
``signoff/swp_group.toml``, with the locked limits. ``make signoff`` rebuilds
both levels to GDS and adds the project's own checks: a scan shift simulation
through all 21 chains and MBIST on the final netlist, a four-state simulation
in which no control output is unknown after reset, flat timing across both
levels, block-wide clock insertion and skew, the IR drop of both levels added
per rail, slice utilisation and channel widths, and spare distance and decap
share.

Cell budget
-----------

The estimates were 17,000 cells per slice and 14,000 in the top, so
4 x 17,000 + 14,000 = 82,000 placed and 31,000 unique. The crossbar and
packers scale with ``NUM_BANKS``, which moves the top's size most.

The first synthesis (measured, without ABC's buffers) gave 18,571 cells for
the slice and 44,025 for the top, and placement 21,238 and 56,490 cells. The
slice is 9% over its estimate. The top is three times its estimate: the eight
packers with their byte buffers, the queue manager with its head registers,
the twelve MBIST engines and the compression master's sorting are each larger
than the plan allowed, and none is padding. The corrected plan is therefore
about 19,000 cells per slice and 45,000 in the top, 121,000 placed and
64,000 unique before the clock tree, hold repair, spares and decap. The top's
strip, sized for 14,000 cells, was 67% full after placement, and its global
route overflowed (runs/top_placement.rst). The strip is therefore 950 um deep
(51.5% of it taken by cells and macros at synthesis, run top-8).

The slice's core was sized from its synthesised area, every flop counted as
the scan flop that replaces it: 870.24 x 986.58 um (measured), against the
planned 850 x 960 um. The block's core is 3,608.64 x 1,946.70 um with the
slices 29.76 um apart.

Decisions recorded here
-----------------------

These rules were settled while the specification was written, where the plan
left them open:

* When both copies of one VL end in the same cycle, plane A's read goes first.
* A frame is taken by a slice only if, when its first byte arrives, the slice
  has finished its initialisation pass and its ``CONTROL.enable`` is 1.
  Clearing it does not cut a frame that has started, and queued frames are
  still sent. The top has no enable of its own.
* A frame dropped by the descriptor rule still counts in FORWARDED, because
  redundancy management accepted it.
* A register write and a counter increment in the same cycle load the written
  value, and that cycle's increment is lost.
* Permanence times from several slices in one cycle are taken in slice order
  0 to 3.
* Once its initialisation pass has ended, a slice answers every access
  within 16 cycles. An access abandoned by ``reg_rst_n`` runs to its end with
  the words it captured, so a write has either taken effect whole or not at
  all, and its acknowledge is never given to a later request. During the pass
  an abandoned slice access can outlast the reset, and the next access waits
  for it.
* A copy with several faults is counted once, in the first counter that
  applies in the order INVALID (CRC, ``rx_error``, length outside 64 to 1518),
  UNKNOWN_VL, INVALID (longer than the VL's largest length), NOT_STORED,
  POLICED, DUPLICATES.
* A refused copy is not policed and leaves T unchanged. A sync frame is passed
  to the PCF unit whether or not its cells were refused.
* Every RW register without a stated reset value resets to 0.
* BAG_EXP above 24 is outside the serial-arithmetic range of the 26-bit
  counter and is not used.
* The bench's models of the free-list and parameter macros wrap the kit's
  behavioural cores and differ from them only while the mbist run plants a
  fault. They stand in for the kit's models in every Verilator run.

RTL freeze
----------

The RTL of commit 411591a is frozen. From then on an RTL change needs a reason
from a report, a review or a failing test, and is recorded with it here.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - 1fd7c72
     - The register bridge's ``clk`` half is reset by ``rst_n`` alone, and
       its held words have no reset. An access whose request falls while it
       runs ends unacknowledged.
     - Test ``resets``: ``reg_rst_n`` asserted in the cycle after a
       DROP_COUNT write's start left DROP_COUNT at 0, because the
       asynchronous clear reached the words that the configuration master
       was loading.
   * - 1fd7c72
     - A SYNC_PERIOD write that changes the period restarts the slice's
       phase at 0 and loads the wrap's period in the same cycle.
     - Tests ``sync`` and the slice bench's ``pcf``: after a write of 1 to a
       period of 0 the phase stayed at 1, and after lowering the period to
       849 it stayed above 848 for thousands of cycles.
