coreopsis-swp interface
=======================

The block ``swp_group`` presents four port pairs of byte-wide receive and
transmit links on its south edge, a register port on its own clock, a time
output, and scan and MBIST ports. This document gives what is seen at those
ports and registers, and the interface of the slice ``swp_slice`` to the top.
All rules are stated at the ports, so that a bench can check them without
looking inside.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Use
   * - ``clk``
     - Core clock, 7.5 ns (133.33 MHz), 50 ns in scan shift. Every port except
       the register port and scan chain 20 is timed to it.
   * - ``reg_clk``
     - Register port clock, 40 ns (25 MHz), 50 ns in scan shift,
       asynchronous to ``clk``. It may stop between accesses, and only the
       register port depends on it.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - Pins
     - Use
   * - ``func``
     - ``mbist_mode`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
     - Normal operation.
   * - ``mbist``
     - ``mbist_mode`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     - Memory test of all 18 macros. The links must be idle.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``mbist_mode`` = 0
     - Scan shift at 20 MHz on both clocks. The reset pins drive the resets
       directly.

Block ports
-----------

Port budgets count from the mean clock arrival at the block's registers. Every
input is driven by ``sg13g2_buf_4`` and every output sees 15 fF. Slice s uses
bits [8s+7:8s] of the data buses and bit [s] of the one-bit-per-slice buses.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 20 35

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     -
     - northwest corner
     -
   * - ``rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous, bounded to 7.5 ns
   * - ``rx_a_data``
     - 32
     - in
     - ``clk``
     - south, slice s
     - 3.6 ns input
   * - ``rx_a_valid``
     - 4
     - in
     - ``clk``
     - south, slice s
     - 3.6 ns input
   * - ``rx_a_error``
     - 4
     - in
     - ``clk``
     - south, slice s
     - 3.6 ns input
   * - ``rx_b_data``, ``rx_b_valid``, ``rx_b_error``
     - 32, 4, 4
     - in
     - ``clk``
     - south, slice s
     - 3.6 ns input
   * - ``tx_a_data``
     - 32
     - out
     - ``clk``
     - south, slice s
     - 3.6 ns output
   * - ``tx_a_valid``
     - 4
     - out
     - ``clk``
     - south, slice s
     - 3.6 ns output
   * - ``tx_b_data``, ``tx_b_valid``
     - 32, 4
     - out
     - ``clk``
     - south, slice s
     - 3.6 ns output
   * - ``reg_clk``
     - 1
     - in
     -
     - west
     -
   * - ``reg_rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous, bounded to 7.5 ns
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - west
     - 18 ns input
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - west
     - 18 ns input
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - west
     - 18 ns input
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - west
     - 18 ns input
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - west
     - 18 ns output
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - west
     - 18 ns output
   * - ``time_corr``
     - 32
     - out
     - ``clk``
     - west
     - 2.8 ns output
   * - ``time_corr_valid``
     - 1
     - out
     - ``clk``
     - west
     - 2.8 ns output
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - static
     - west
     - constant in each mode
   * - ``scan_in``
     - 21
     - in
     - ``clk``, bit 20 ``reg_clk``
     - west
     - 2.5 ns input
   * - ``scan_out``
     - 21
     - out
     - ``clk``, bit 20 ``reg_clk``
     - west
     - 2.5 ns output
   * - ``mbist_mode``
     - 1
     - in
     - static
     - west
     - constant in each mode
   * - ``mbist_start``
     - 1
     - in
     - ``clk``
     - west
     - 2.5 ns input
   * - ``mbist_done``, ``mbist_fail``
     - 1, 1
     - out
     - ``clk``
     - west
     - 2.5 ns output

Within a slice's link pins, the A-plane pins lie in the southwest gap beside
the slice's state SRAM and the B-plane pins in the southeast gap.

Receive framing
---------------

Each receive plane carries one byte per cycle while its valid is 1. A frame
starts with the first valid byte after two or more idle cycles and ends with
the last valid byte before two idle cycles. Inside a frame valid is never low
for two cycles in a row, because the PCS idles one cycle in 16. At least 12
idle cycles separate frames. An error bit on any byte makes the frame invalid.
The PCS strips preamble and SFD, so byte 0 of a frame is the first byte of the
destination address.

Frame format and validity
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Field
   * - 0 to 5
     - Destination address (DA), byte 0 is DA[47:40]. The VL index is DA[7:0]
       (byte 5) and the VL prefix is DA[47:8].
   * - 6 to 11
     - Source address (SA)
   * - 12 to 13
     - EtherType, big-endian
   * - 14 to L-6
     - Payload
   * - L-5
     - Sequence number
   * - L-4 to L-1
     - FCS

The frame length L counts the bytes from the DA through the FCS. The FCS is
the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion), sent least significant byte first. Run over
DA to FCS in a shift-right register from 0xFFFFFFFF without final inversion, a
correct frame leaves 0xDEBB20E3, which is 0xC704DD7B bit-reversed.

A copy is valid when all of these hold:

* the CRC is correct and no byte had its error bit set
* 64 <= L <= 1518, and L is at most the VL's largest length
* DA[47:8] equals the slice's VL_PREFIX_HI and VL_PREFIX_LO
* the VL's parameter word has its enable bit set
* it was stored, that is no cell request of it was refused
* it passed policing

An invalid copy is discarded and counted once, in the first counter that
applies in this order: INVALID (CRC error, error bit, L below 64 or above
1518), UNKNOWN_VL (prefix mismatch or VL disabled), INVALID (L above the VL's
largest length), NOT_STORED, POLICED. A valid copy is then either forwarded
(FORWARDED) or discarded as a duplicate (DUPLICATES).

A frame is taken by a slice only if, when its first byte arrives, ``rst_n`` is
high, the initialisation pass has ended, and the slice's ``CONTROL.enable``
is 1. Otherwise it is ignored entirely. It is counted nowhere, produces no
decision and changes no state. Clearing the enable does not cut a frame that
has started.

Sync frames
   A frame with EtherType 0x891D is a sync frame. It needs a correct CRC, a
   length of 64 to 1518 bytes and at most the VL's largest length, a matching
   prefix and an enabled VL like any other frame, but it is never forwarded,
   policed or checked for redundancy, and its cells are always freed. Each
   valid sync frame counts in SYNC_FRAMES, whether or not its cells were
   refused. An integration frame (payload byte 14, low four bits = 2) also
   produces a permanence time for the compression master. An invalid sync
   frame counts as above.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - PCF payload bytes (from byte 14)
     - Field
   * - 0 to 3
     - integration cycle
   * - 4 to 7
     - membership new
   * - 8 to 11
     - reserved
   * - 12
     - sync priority
   * - 13
     - sync domain
   * - 14
     - type, low four bits
   * - 15 to 27
     - reserved
   * - 28 to 35
     - transparent clock, big-endian, in 2^-16 ns

Forwarding
----------

Redundancy management
~~~~~~~~~~~~~~~~~~~~~

Each VL has one redundancy state for both planes, the last accepted sequence
number S and a valid bit. A valid copy with sequence number n is forwarded if
S is not valid or if d = (n - S) mod 256 lies in 1 to 127, and then S becomes
n. A valid copy with d = 0 or d >= 128 is a duplicate and is discarded. Invalid
copies never change S. The first valid copy of each sequence number is
therefore forwarded, and a late copy of an older number is discarded. After
``rst_n`` every S is not valid.

Policing
~~~~~~~~

Each slice has a free-running 26-bit policing counter (POLICE_TIME). It
advances by one every TICK_DIV+1 cycles, and it starts from 0 at reset
release. A write to POLICE_TIME loads it and restarts the tick divider. A
TICK_DIV write applies to the tick in progress, which ends once it has lasted
the new TICK_DIV+1 cycles, at once if it already has. The arrival time a of a
copy is the counter's value in the cycle after its last FCS byte is on the
pins (the cycle in which that byte is in the slice's input register).

Each VL and plane keeps a next-due time T (26 bits) and a valid bit. Let J be
the VL's jitter bound and BAG = 2^BAG_EXP ticks. A copy that is valid in every
other respect passes policing if T is not valid or if
(a - (T - J)) mod 2^26 < 2^25. It then sets

   T = (T valid and (T - a) mod 2^26 in 1 to 2^25 - 1) ? T + BAG : a + BAG

and T valid = 1, which is T = max(T, a) + BAG in serial arithmetic. A copy that
fails policing is counted in POLICED and leaves T unchanged. A copy that is
invalid for any other reason is not policed and leaves T unchanged.

In port cycles that frames and register reads leave free, a background sweep
visits the VLs in turn and clears a plane's T valid bit when
(now - T) mod 2^26 lies in [2^24, 2^25), where now is the counter's value at
the sweep's read. A VL silent for longer than the counter's wrap is therefore
judged as never seen. BAG_EXP must be at most 24, because a larger BAG leaves
the serial-arithmetic range of the counter.

Decision timing
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which a frame's last FCS byte is on the slice's
``rx`` pins. The decision for the copy is on the slice's ``dec_`` outputs at
most 8 cycles later. It leaves in cycle 6 for a copy that ends alone and in
cycle 7 for the second of two copies that end in the same cycle. The bound
holds for any offset of -2 to +2 cycles between the planes' copies and any
other port activity. It is checked at the slice's ports, because the block's
ports do not show it.

Buffer, descriptors and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 256 cells of ``NUM_BANKS`` x 8 bytes (64 bytes at
``NUM_BANKS`` = 8). Cells are requested one at a time. Cell k of a copy is
requested when byte 64k of it arrives (k = 0, 1, ...), so at most ceil(L/64)
cells are requested. At another ``NUM_BANKS`` the cell size of
8 x ``NUM_BANKS`` bytes takes the place of 64. A request is granted if a cell
is free, except that requests for cells 1 and on of a BE frame are granted
only while more than CELL_SHARE cells are free before the grant. Cell 0 of any
frame may use the share, because its class is not yet known, so CELL_SHARE
should be set 8 above what TT and RC traffic needs. A refused request stops
the copy from being stored, and the copy is invalid (NOT_STORED). FREE_CELLS
counts the free list and the buffer manager's prefetch pool of 16 cells, less
the grants of the current cycle.

Two further refusals protect the buffer's accounting. A request is refused
while FREE_CELLS is above 0 if the prefetch pool has no ungranted cell left.
That takes more than 16 grants within about 13 cycles, or requests in the
first 14 cycles or so after the free list has run empty, because the pool then
refills one cell every three cycles. At line rate with frames of 64 bytes or
more only the second case occurs, so this refusal needs a buffer that has run
out of cells. A copy whose first byte arrives
while its packer still holds an untaken record of the frame before the
previous one is refused at cell 0 and counts in NOT_STORED. The queue manager
takes a frame's record within 120 cycles of its decision, so this refusal can
occur only for a copy whose first byte is on the pins within 118 cycles of the
decision for the frame before the previous one on its plane. It does not occur
at line rate with frames of 64 bytes or more, whatever their destinations and
classes: at that load the queue manager takes a record within 95 cycles of its
decision, while the copy after next starts on the plane at least 103 cycles
after it.

For a forwarded copy the queue manager enqueues one descriptor for each
destination slice in the VL's destination mask, in the queue of that slice and
the VL's class. The frame is kept only if all its descriptors are granted. A
TT or RC frame with d destinations needs at least d free descriptors, a BE
frame at least DESC_SHARE + d. Otherwise the whole frame is freed and
DROP_COUNT increments. A frame whose mask is 0 is freed and counted in
DROP_COUNT. Dropped frames still count in FORWARDED, since redundancy
management accepted them.

A kept frame's cells are read once by each destination, and each cell returns
to the free list as soon as its last reader has passed it. A descriptor
returns to FREE_DESCS when its destination dequeues the frame. When traffic
stops and every queue has drained, FREE_CELLS and FREE_DESCS read 256.

Egress
~~~~~~

Each slice sends from three FIFO queues, one per class (0 BE, 1 RC, 2 TT,
3 treated as BE). Frames of one queue leave in the order in which they were
enqueued.

The TT window is open while the integer part of the slice's synchronised phase
lies in [TT_OFFSET, TT_OFFSET + TT_LENGTH), taken modulo SYNC_PERIOD. Inside
the window only TT frames start. Outside it RC frames start before BE frames.
A frame of length L is asked for outside the window only if
L + (L >> 3) + 44 + W cycles are no more than the cycles until the window next
opens, counted in the cycle of the request. W is the transmitter's backlog,
B + (B >> 3) + 20 while a frame or its gap is in progress, where B is the
number of bytes held in the transmit FIFO, and 0 otherwise. The constant covers
the 20-cycle gap, the read engine's first bytes and the window logic, which
sees the phase three cycles late. A frame sent outside a window therefore ends
before the window opens. When the RC head frame does not fit in this way, a BE
frame that fits may go first. A frame that never fits waits, with the frames
behind it in its queue, until the settings change, so SYNC_PERIOD - TT_LENGTH
must be at least L + (L >> 3) + 44 + W at the largest W (65 cycles), for the
largest length L of every RC and BE VL. A frame that has started is sent
whole.

TT frames are asked for only inside the window, as the window logic sees it,
so a TT frame asked for at its end reaches the pins up to W + 48 cycles after
the window's last cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Setting
     - Window
   * - TT_LENGTH = 0
     - Never open. RC and BE frames start at any time, TT frames never.
   * - TT_LENGTH >= SYNC_PERIOD > 0
     - Always open. Only TT frames start.
   * - SYNC_PERIOD = 0, TT_LENGTH > 0
     - The phase stays at 0, and the window is open while
       (0 - TT_OFFSET) mod 2^24 < TT_LENGTH, so always if TT_OFFSET = 0 and
       never for an offset below 2^24 - TT_LENGTH.

Transmit framing
~~~~~~~~~~~~~~~~

``tx_a_`` and ``tx_b_`` of a slice carry the same bytes in the same cycles.
Bytes leave as stored, DA to FCS unchanged. Each slice's transmit side keeps a
free-running 4-bit phase counter from reset release, and ``tx_valid`` is 0 in
every cycle in which it reads 15. No other idle cycle occurs inside a frame, so
the receive framing rules hold on transmit. Between frames ``tx_valid`` is 0
for at least 20 cycles, the fixed idles counted. During ``rst_n`` and until a
frame is sent, ``tx_valid`` is 0.

Time synchronisation and time output
------------------------------------

Each slice keeps a synchronised phase, an integer from 0 to SYNC_PERIOD-1 with
a 16-bit fraction. It starts at 0 in the first cycle after reset release, the
same cycle in every slice, and advances by 1.0 per cycle, wrapping at
SYNC_PERIOD. SYNC_PERIOD = 0 holds it at 0. SYNC_PHASE reads its integer part.
Each correction is added to it in the same cycle in every slice, and the sum
is reduced by at most one period, so the phase stays in 0 to SYNC_PERIOD-1
while every correction is at most SYNC_PERIOD - 1 cycles in magnitude. The
compression master's wrap (step 1 below) keeps each correction within half of
the top's SYNC_PERIOD, which meets this while the top's SYNC_PERIOD and every
slice's are equal and at least 2.

For each valid integration frame the slice computes a permanence time in
cycles with a 16-bit fraction:

   permanence = arrival phase + MAX_DELAY - TC, reduced into 0 to SYNC_PERIOD-1

The arrival phase is the synchronised phase in the cycle that the frame's last
byte is in the input register. TC is the transparent clock field converted to
cycles, TC[47:16] x 8738 in units of 2^-16 cycle (whole nanoseconds times 2/15
cycle per nanosecond). A field of 30 us gives 262,140,000, or 3,999.9 cycles.
With SYNC_PERIOD = 0 the result is not reduced and keeps its low 40 bits.
Each slice computes one permanence time at a time, in 38 cycles, so a second
integration frame that ends on the same slice while the first is computed
reaches the master 38 cycles after the first.

The compression master opens an acceptance window at the first permanence time
from any slice while it is idle, and the window stays open for CM_WINDOW
cycles, the opening cycle included (a CM_WINDOW of 0 acts as 1). From the
close until the correction is loaded the master is busy, and permanence times
that arrive then are ignored. In the window each master identity (SA[7:0]) is
taken once, with its first value, and at most eight identities are taken.
Values that arrive in the same cycle are taken in slice order 0 to 3. When the
window closes with n values:

1. each deviation is d_i = permanence_i - CM_SCHED, wrapped into
   [-SYNC_PERIOD/2, SYNC_PERIOD/2). With SYNC_PERIOD = 0 the deviations are
   not wrapped.
2. the k largest and k smallest are dropped, k = 0 for n of 1 or 2, 1 for n of
   3 or 4, 2 for n of 5 to 8
3. the rest are averaged, rounded toward minus infinity in 2^-16 cycle, giving
   m
4. the correction is -m, saturated to the 32-bit signed range

At most 64 cycles after the close, the correction is loaded into ``time_corr``
and ``time_corr_valid`` is 1 for one cycle. The same value reaches the slices
from the same registers. CM_COUNT then reads n and CM_LAST the correction.
``time_corr`` is a signed count of 7.5 ns cycles with a 16-bit fraction
([31:16] integer, [15:0] fraction) and holds its value until the next load. It
is 0 after ``rst_n``.

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata`` stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host drops ``reg_req``. It may change the other inputs from then on.
4. The block drops ``reg_ack``. The host may raise the next request once it
   has seen ``reg_ack`` low.

The host holds ``reg_req`` until ``reg_ack`` rises. Inside the block the
request level crosses to ``clk`` through a two-flop synchroniser, the access
runs, and the acknowledge level returns through a two-flop synchroniser. A new
request starts inside only while the returned acknowledge is low, so a request
raised early waits. Every access is acknowledged, including one to an unmapped
address, which reads 0 and ignores a write. ``reg_ack`` stays 0 while either
half of the bridge is in reset.

``reg_addr`` is a word address. ``reg_addr[15:12]`` = 0 selects the top's
registers, 1 to 4 select slices 0 to 3 with ``reg_addr[11:0]`` as the slice's
address, and 5 to 15 are unmapped. Bits not listed in a register read 0, and
writes to them are ignored. Registers have no read side effects.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x53575001
     - [31:0] block identity
   * - 0x0002
     - STATUS
     - RO
     - 0
     - [0] init_done, [1] mbist_done, [2] mbist_fail
   * - 0x0003
     - MBIST_FAIL
     - RO
     - 0
     - [7:0] banks 0 to 7, [8] descriptors, [9] free list, [10+2s] slice s
       state, [11+2s] slice s parameters
   * - 0x0004
     - CELL_SHARE
     - RW
     - 16
     - [8:0] cells kept for TT and RC frames
   * - 0x0005
     - DESC_SHARE
     - RW
     - 16
     - [8:0] descriptors kept for TT and RC frames
   * - 0x0006
     - FREE_CELLS
     - RO
     - 256 after init
     - [8:0] free cells
   * - 0x0007
     - FREE_DESCS
     - RO
     - 256 after init
     - [8:0] free descriptors
   * - 0x0008
     - DROP_COUNT
     - RW
     - 0
     - [31:0] frames freed by the drop rule, a write loads it
   * - 0x0010
     - CM_WINDOW
     - RW
     - 1000
     - [15:0] acceptance window in cycles
   * - 0x0011
     - CM_SCHED
     - RW
     - 0
     - [31:0] low word of the scheduled receive point, a phase of 24
       integer and 16 fraction bits in cycles. The point must lie below
       SYNC_PERIOD unless SYNC_PERIOD is 0, because the master adds or
       subtracts one period at most.
   * - 0x0012
     - SYNC_PERIOD
     - RW
     - 0
     - [23:0] integration period in cycles, the same value as the slices'
   * - 0x0013
     - CM_LAST
     - RO
     - 0
     - [31:0] last correction, as on ``time_corr``
   * - 0x0014
     - CM_COUNT
     - RO
     - 0
     - [3:0] values in the last compression
   * - 0x0015
     - CM_SCHED_HI
     - RW
     - 0
     - [7:0] bits 39:32 of the scheduled receive point (its integer bits
       23:16), which lies below SYNC_PERIOD unless that is 0

Slice registers
~~~~~~~~~~~~~~~

Slice s answers at ``reg_addr`` = 0x(s+1)000 + the address below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] enable, frames accepted by this slice
   * - 0x001
     - VL_PREFIX_LO
     - RW
     - 0
     - [31:0] DA[39:8]
   * - 0x002
     - VL_PREFIX_HI
     - RW
     - 0
     - [7:0] DA[47:40]
   * - 0x003
     - TICK_DIV
     - RW
     - 0
     - [15:0] policing tick = TICK_DIV+1 cycles
   * - 0x004
     - POLICE_TIME
     - RW
     - 0
     - [25:0] policing counter, a write loads it
   * - 0x005
     - SYNC_PERIOD
     - RW
     - 0
     - [23:0] integration period in cycles
   * - 0x006
     - SYNC_PHASE
     - RO
     - 0
     - [23:0] integer part of the synchronised phase
   * - 0x007
     - TT_OFFSET
     - RW
     - 0
     - [23:0] window start in cycles of the period
   * - 0x008
     - TT_LENGTH
     - RW
     - 0
     - [23:0] window length in cycles
   * - 0x009
     - MAX_DELAY
     - RW
     - 0
     - [31:0] maximum transmission delay, cycles with a 16-bit fraction
   * - 0x010
     - FORWARDED
     - RW
     - 0
     - copies accepted by redundancy management
   * - 0x011
     - DUPLICATES
     - RW
     - 0
     - copies discarded as duplicates
   * - 0x012
     - INVALID
     - RW
     - 0
     - copies with a CRC error, an error bit or a bad length
   * - 0x013
     - POLICED
     - RW
     - 0
     - copies that failed policing
   * - 0x014
     - UNKNOWN_VL
     - RW
     - 0
     - copies with a prefix mismatch or a disabled VL
   * - 0x015
     - NOT_STORED
     - RW
     - 0
     - copies refused a cell
   * - 0x016
     - TX_FRAMES
     - RW
     - 0
     - frames started on transmit
   * - 0x017
     - SYNC_FRAMES
     - RW
     - 0
     - valid sync frames passed to the PCF unit
   * - 0x100 to 0x1FF
     - PARAM[i]
     - RW
     - 0 after init
     - parameter word of VL i
   * - 0x200 to 0x2FF
     - STATE_LO[i]
     - RO
     - 0 after init
     - state word [31:0] of VL i
   * - 0x300 to 0x3FF
     - STATE_HI[i]
     - RO
     - 0 after init
     - state word [63:32] of VL i

The counters at 0x010 to 0x017 are 32 bits, wrap, and load the written value.
Counts of plane A and plane B add in one counter.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - PARAM bits
     - Field
   * - [31]
     - enable
   * - [30:27]
     - destination mask, bit s for slice s
   * - [26:25]
     - class (0 BE, 1 RC, 2 TT, 3 treated as BE)
   * - [24:14]
     - largest length in bytes
   * - [13:9]
     - BAG_EXP, BAG = 2^BAG_EXP ticks, at most 24
   * - [8:0]
     - jitter bound J in ticks

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State bits
     - Field
   * - [7:0]
     - S, last accepted sequence number
   * - [8]
     - S valid
   * - [34:9]
     - T_A, plane A's next-due time
   * - [35]
     - T_A valid
   * - [61:36]
     - T_B, plane B's next-due time
   * - [62]
     - T_B valid
   * - [63]
     - 0

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously. ``rst_n`` is released through a two-flop synchroniser on
``clk`` and a two-stage register pipeline, so every partition leaves reset in
the same cycle, about four ``clk`` cycles after the pin rises. ``reg_rst_n`` is
released through a two-flop synchroniser on ``reg_clk``. The register
bridge's ``reg_clk`` half (request level, acknowledge and read data) is held
in reset by either reset, synchronised into ``reg_clk``, and its ``clk`` half
by ``rst_n`` alone.

Each reset must be held low for at least 5 ``reg_clk`` periods (200 ns, 27
``clk`` cycles) with both clocks running. That covers the two-flop
synchronisation of ``rst_n`` into ``reg_clk`` and of the request level into
``clk``, and the return of both handshake levels to 0. During the
initialisation pass an abandoned slice access can outlast the reset, and the
next access waits for it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value, so all registers in
       the tables above take their reset values and frames in progress are
       lost. Both bridge halves are reset, so an access in flight is
       abandoned without an acknowledge, and ``reg_ack`` is 0. A ``reg_req``
       still high once both halves have left reset is served as a new
       request, once. After release the initialisation pass runs for about
       260 cycles, STATUS.init_done is 0 until it ends, and every VL is
       disabled and never seen. Because every slice's ``CONTROL.enable``
       resets to 0, no frame is taken until software sets it.
   * - ``reg_rst_n`` alone
     - Only the bridge's ``reg_clk`` half is reset, and ``reg_ack`` drops.
       The ``clk`` half stays out of reset, so an access that has reached
       ``clk`` runs to its end with the words it captured. A write during
       which ``reg_rst_n`` is asserted has either taken effect whole or not at
       all, and its acknowledge is never given to a later request. The next
       access waits for the abandoned one. The registers behind the bridge
       keep their values, and traffic, the time output and MBIST go on
       undisturbed. A ``reg_req`` still high after release is served as a new
       request, once.
   * - Both
     - As ``rst_n`` alone.

No port accepts a transfer while the logic behind it is in reset. ``reg_ack``
falls as soon as either reset is asserted, before any clock edge, and stays 0
while either bridge half is in reset. Frames are ignored while ``rst_n`` is low
or the initialisation pass runs. ``tx_valid``, ``time_corr``,
``time_corr_valid``, ``mbist_done`` and ``mbist_fail`` are 0 from the moment
``rst_n`` falls until it is released.
A request raised in the first ``reg_clk`` cycle after a reset ends is served
once both halves are out of reset.

In ``scan_mode`` the synchronisers are bypassed and the pins drive the resets
directly. The tester holds both resets high during shift.

MBIST and scan
--------------

To test the memories, stop traffic, set ``mbist_mode`` to 1, pulse ``rst_n``
and wait at least 300 ``clk`` cycles, then raise ``mbist_start`` and hold it
high until ``mbist_done`` rises. Port B of the two-port macros starts only
while it is high, so a pulse leaves ``mbist_done`` at 0. Until
``mbist_start`` rises, PARAM and STATE answer as in ``func`` mode and
``mbist_done`` stays 0. The top's initialisation pass waits for the ``rst_n``
that leaves ``mbist`` mode, so STATUS.init_done stays 0. Every engine runs
March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0) with
all-zero and all-one words through the macros' BIST ports, all macros at once,
port A before port B on the two-port macros. ``mbist_done`` rises within
12,000 cycles and stays high, ``mbist_fail`` is the OR of the per-macro fail
bits, and MBIST_FAIL and STATUS hold the results until the next ``rst_n``.
Leaving ``mbist`` mode requires ``rst_n``, and the initialisation pass then
rewrites every table. In ``func`` mode ``mbist_done`` and ``mbist_fail`` are 0.

The block has 21 scan chains of one clock domain each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - [4s+3:4s], s = 0 to 3
     - slice s, four ``clk`` chains
   * - [19:16]
     - top, four ``clk`` chains
   * - [20]
     - top, ``reg_clk`` chain

In ``shift`` both clocks run at 50 ns and ``scan_en`` and ``scan_mode`` are 1.
``scan_mode`` also forces every clock gate open. Outside shift, ``scan_out``
is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - PARAM write and a lookup of the same VL in one cycle
     - The lookup has the port and reads the old word. The write follows.
       A lookup after the write has landed reads the new word. A frame uses
       the word it looked up at its DA from its first byte to its decision.
   * - PARAM read and a lookup
     - The read waits for a free port cycle and returns the word as it then
       stands.
   * - STATE read and a frame transaction on the same VL
     - The order is free. The read returns the word as some frame write had
       left it before or after the read. STATE_LO and STATE_HI are separate
       accesses and may show different moments.
   * - Two copies of one VL ending in the same cycle
     - Plane A's copy is checked first and its decision leaves in cycle 6,
       plane B's in cycle 7. If both are valid with the same sequence number,
       A's copy is forwarded and B's is a duplicate.
   * - Copies of one VL ending one or two cycles apart
     - The later copy sees the earlier copy's update, so exactly one copy of
       a sequence number is forwarded.
   * - The sweep and a frame transaction on the same VL
     - If the frame transaction is in flight at the sweep's read or starts
       before the sweep's write, the sweep's write is cancelled. The frame's
       new T stays valid.
   * - Write of POLICE_TIME and a frame's arrival
     - The order is free. The arrival time is either the count before the
       write or the count after it, counting on from the written value. The
       stored T values are not adjusted.
   * - Write of SYNC_PERIOD, TT_OFFSET or TT_LENGTH and the scheduler
     - The new value holds from the cycle after the write. A SYNC_PERIOD write
       that changes the period restarts the slice's synchronised phase at 0
       in that cycle, and from then on the phase lies in 0 to SYNC_PERIOD-1.
       A write of the value already held leaves the phase alone. Each slice
       restarts on its own write, and a correction due in the write's cycle
       is lost. A frame that has started is sent whole.
   * - Write of a counter or DROP_COUNT and an increment in one cycle
     - The written value is loaded and that cycle's increment is lost.
   * - Write of CM_WINDOW, CM_SCHED, CM_SCHED_HI or SYNC_PERIOD and the
       compression master
     - CM_WINDOW is read when a window opens, the others as each value is
       taken in, so a write while a window is open or its correction is
       computed may apply to part of that correction.
   * - Concurrent cell requests
     - Requests for cell 0 and those of TT and RC frames are judged first,
       then those of BE frames, each group in packer order (slice 0 plane A,
       slice 0 plane B, slice 1 plane A, and so on). Each is judged against
       the exact free count left by those before it, so with f cells
       grantable and r requests exactly min(f, r) are granted while the
       prefetch pool holds them. A cell freed in one cycle counts as free
       from the next. A CELL_SHARE write applies two cycles after it is
       made, a DESC_SHARE write one cycle after.
   * - Multicast descriptors and the share
     - A frame takes all its descriptors or none. Finished frames are taken
       from the eight packers round-robin, each judged against the free count
       left by those before it. Frames of one source slice are enqueued in
       decision order, plane A first when both planes decide in one cycle.
       Frames from different slices are enqueued in the order in which their
       records are taken, from 10 to 120 cycles after their decisions, so
       two whose decisions lie 110 cycles or more apart are enqueued in
       decision order, and closer ones may change places.
   * - Cell freeing and allocation
     - A cell freed and a cell allocated in the same cycle never collide. No
       cell is lost or given twice, and FREE_CELLS returns to 256.
   * - Read of FREE_CELLS, FREE_DESCS or a counter during traffic
     - The value of one cycle during the access. DROP_COUNT and FREE_DESCS
       take a drop or a descriptor grant one cycle after the decision, so a
       read in that cycle returns the value before it.
   * - Permanence times of several slices in one cycle
     - Taken in slice order 0 to 3, so for one master identity the lowest
       slice's value counts. Within a slice, the order of two sync frames that
       end in the same cycle is free.
   * - A reset during a register access
     - The access is abandoned without an acknowledge. After ``rst_n`` the
       registers hold their reset values. After ``reg_rst_n`` alone the
       access runs to its end with the words it captured, so a write has
       either taken effect whole or not at all, its acknowledge is never
       given to a later request, and the next access waits for it. A request
       still raised afterwards is served once, in full. A write done twice
       leaves the same state, except that POLICE_TIME then counts on from the
       second load.
   * - A reset during a frame
     - After ``rst_n`` the frame is lost. A frame still arriving at release
       is ignored entirely. ``reg_rst_n`` does not touch frames.
   * - A register access during the initialisation pass
     - Accesses to the slices' registers wait until the pass has ended. The
       top's registers are served at once.

Slice interface
---------------

This section is for integrators of the slice. Every slice output comes straight
from a register, and every slice input is registered before use, on both
sides of the boundary. The top keeps the registers of slice s's interface in
the queue region directly over the slice's pin group.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Clock from the top's H-tree, and the reset from the top's reset
       pipeline, asserted asynchronously and released in the same cycle in
       every slice
   * - ``rx_a_data``, ``rx_a_valid``, ``rx_a_error``
     - 8, 1, 1
     - in
     - A-plane receive from the block's pins.
   * - ``rx_b_data``, ``rx_b_valid``, ``rx_b_error``
     - 8, 1, 1
     - in
     - B-plane receive
   * - ``tx_a_data``, ``tx_a_valid``, ``tx_b_data``, ``tx_b_valid``
     - 8, 1, 8, 1
     - out
     - Transmit, straight to the block's pins
   * - ``fbw_x_valid``, ``fbw_x_data``
     - 1, 8
     - out
     - Write stream of plane x (a or b)
   * - ``fbw_x_first``, ``fbw_x_end``
     - 1, 1
     - out
     - First byte marker and end pulse
   * - ``fbw_x_class``
     - 2
     - out
     - VL class
   * - ``fbw_x_refused``
     - 1
     - in
     - Cell refused for the current frame
   * - ``dec_valid``, ``dec_plane``, ``dec_keep``
     - 1, 1, 1
     - out
     - Decision
   * - ``dec_dest``, ``dec_class``
     - 4, 2
     - out
     - Destination mask and class of a kept copy
   * - ``deq_ready``
     - 3
     - in
     - Queue of class c not empty
   * - ``deq_len_be``, ``deq_len_rc``, ``deq_len_tt``
     - 11 each
     - in
     - Length of each queue's head frame
   * - ``deq_req``, ``deq_class``
     - 1, 2
     - out
     - Dequeue request
   * - ``fbr_valid``, ``fbr_data``, ``fbr_last``
     - 1, 8, 1
     - in
     - Read stream
   * - ``fbr_ready``
     - 1
     - out
     - Room in the transmit FIFO
   * - ``pcf_valid``, ``pcf_master``, ``pcf_time``
     - 1, 8, 40
     - out
     - Permanence time of an integration frame
   * - ``pcf_corr_valid``, ``pcf_corr``
     - 1, 32
     - in
     - Correction of the synchronised phase
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 12, 32
     - in
     - Configuration access
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - Configuration answer
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - Four ``clk`` chains
   * - ``mbist_mode``, ``mbist_start``
     - 1, 1
     - in
     - Memory test mode and start level
   * - ``mbist_done``, ``mbist_fail``
     - 1, 2
     - out
     - Memory test result, [0] state macro, [1] parameter macro

Write stream
   For every frame that the slice takes, ``fbw_x_valid`` and ``fbw_x_data``
   repeat the receive input register, so a byte on the pins in cycle t is on
   ``fbw_x_`` in cycle t+1. Every taken frame is streamed, sync frames and
   invalid frames included, and the stream stops after 1518 bytes.
   ``fbw_x_first`` marks byte 0. ``fbw_x_end`` pulses once, with
   ``fbw_x_valid`` = 0, after the last byte and no later than pin cycle 4.
   ``fbw_x_class`` carries the VL's class on every valid byte from the
   lookup's completion on, and 2 (TT) before it.

Refusal
   ``fbw_x_refused`` is a level for the current frame. The top raises it when
   a cell request of the frame is refused and drops it when the next frame's
   first byte reaches the packer. The slice samples it in pin cycle 4, and a
   refusal caused by the frame's last byte reaches the slice's input register
   no later than that cycle.

Decision
   The slice gives exactly one decision per frame streamed on ``fbw_x_``, for
   plane ``dec_plane`` (0 A, 1 B), with ``dec_valid`` high for one cycle.
   ``dec_keep`` = 1 only for a forwarded, stored, non-sync copy, and then
   ``dec_dest`` and ``dec_class`` are the VL's. The decision may reach the
   packer before or after its frame's last word.

Dequeue and read stream
   ``deq_ready[c]`` is 1 while the slice's class-c queue is not empty, and
   ``deq_len_c`` then gives the length of its head frame. The slice pulses
   ``deq_req`` for one cycle with ``deq_class``. It issues no new request
   until it has received the ``fbr_last`` byte of the previous frame and
   ``deq_ready`` has had 4 cycles to update. The read engine then sends the
   frame's bytes, at most one per cycle, while ``fbr_ready`` is 1. Up to 4
   bytes may still arrive after ``fbr_ready`` falls. The slice's transmit FIFO
   holds at least 32 bytes, ``fbr_ready`` is 1 while 8 or more places are
   free, and the slice starts a frame on transmit once it holds 24 bytes of it
   or its last byte.

Permanence times
   ``pcf_valid`` pulses once for each valid integration frame, with
   ``pcf_master`` = SA[7:0] and ``pcf_time`` the permanence time ([39:16]
   integer, [15:0] fraction).

Correction
   When ``pcf_corr_valid`` is 1, the slice registers ``pcf_corr`` (signed,
   cycles with a 16-bit fraction) and adds it to its synchronised phase in
   the next cycle, as the section Time synchronisation describes. The top
   drives ``time_corr`` and all four ``pcf_corr`` from the same registers.

Configuration
   ``cfg_req`` is a one-cycle pulse with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` valid. The slice answers with a one-cycle ``cfg_ack``, and
   with ``cfg_rdata`` for a read, some cycles later. One access is outstanding
   per slice. An access to PARAM or STATE is answered only after the slice's
   initialisation pass. Once the pass has ended, every access is answered
   within 16 cycles.

Memory test
   With ``mbist_mode`` = 1, a rising ``mbist_start`` starts the slice's
   engines. ``mbist_done`` rises when both macros are done and stays high
   until ``rst_n``. In ``func`` mode both outputs are 0.

Scan
   ``scan_out`` is tied to 0 in the RTL, and the chains are inserted by the
   flow.
