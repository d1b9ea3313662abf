coreopsis-swp integration notes
===============================

``swp_group`` is a hard block with 18 SRAM macros in IHP SG13G2, one of three
slice groups of the switch. It is delivered as a hard macro with four placed
copies of the hardened slice ``swp_slice`` inside. These notes give what the
chip integrator needs to place it, clock it, power it, test it and take its
views. Port behaviour is given in the interface document.

The measured figures below are those of run top-24, the routed and filled
block built from the RTL of commit 411591a.

Outline and pins
----------------

The outline is a rectangle of 3,618.24 x 1,954.26 um, with the four slices in
a row along the south edge and the top strip along the north edge.
The block uses every metal layer. Its signals route up to TopMetal1 and its
power grid uses TopMetal2 over the whole block. Nothing of the chip may be
routed over it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - South
     - ``rx_a_``, ``rx_b_``, ``tx_a_`` and ``tx_b_`` of slice s below slice s,
       slice 0 at the west end. In each slice the A-plane pins lie in the
       southwest gap beside the state SRAM and the B-plane pins in the
       southeast gap. The chip's PCS for each port pair should sit south of
       its slice.
   * - West
     - ``reg_clk``, ``reg_rst_n`` and the register port, ``rst_n``,
       ``time_corr`` and ``time_corr_valid``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``, ``mbist_mode``, ``mbist_start``,
       ``mbist_done`` and ``mbist_fail``.
   * - Northwest corner
     - ``clk``, where the chip's clock spine ends.
   * - North
     - Five TopMetal2 taps for each supply rail.

Clock
-----

``clk`` enters at the northwest corner. Inside, a buffered trunk along the
crossbar channel feeds an H-tree to the four slices, and the top's own sinks
are balanced to the same total. The measured figures are the project's clock
script on sign-off's netlist and extraction of run top-24 at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 43 19 19 19

   * - Item
     - Plan
     - Measured
     - Limit
   * - Insertion, ``clk`` pin to any flop or SRAM
     - 4.3 ns
     - 3.420 ns (latest sink)
     - 5.1 ns
   * - ``clk`` pin to the slice clock pins
     - 2.5 ns
     - 1.862 to 1.931 ns
     -
   * - Skew across the block
     - 0.7 ns
     - 0.575 ns
     - 0.7 ns

The chip's tree balances neighbouring blocks to the same register arrival, so
it must reach this block's pin earlier than theirs by the block's mean
insertion delay. The records of run top-24 do not give that mean, only the
latest sink, the slice clock pins and the skew above. ``reg_clk`` has its own
small tree in the block and needs no balancing to ``clk``, to which it is
asynchronous.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The chip's side of each path therefore has
the budget below, counted from its own registers when they are balanced to the
same arrival. Inputs are assumed to be driven by ``sg13g2_buf_4``, and each
output drives up to 15 fF, a repeater input and about 50 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Ports
     - Clock
     - Outside the block
     - Period
   * - ``rx_*``
     - ``clk``
     - 3.6 ns input
     - 7.5 ns
   * - ``tx_*``
     - ``clk``
     - 3.6 ns output
     - 7.5 ns
   * - ``time_corr``, ``time_corr_valid``
     - ``clk``
     - 2.8 ns output
     - 7.5 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 18 ns input
     - 40 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 18 ns output
     - 40 ns
   * - ``scan_in``, ``mbist_start``
     - ``clk`` (``scan_in[20]`` on ``reg_clk``)
     - 2.5 ns input
     - 7.5 ns, 50 ns in shift
   * - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - ``clk`` (``scan_out[20]`` on ``reg_clk``)
     - 2.5 ns output
     - 7.5 ns, 50 ns in shift
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, 7.5 ns from pin to the first flop
     -
   * - ``scan_en``, ``scan_mode``, ``mbist_mode``
     - none
     - constant in each mode
     -

Supplies
--------

Each rail enters at five TopMetal2 taps on the north edge, to be joined to the
chip's core ring. Two TopMetal2 buses along the north edge join the taps, and
TopMetal2 fingers run north-south from them over the whole block and feed the
slices' TopMetal1 supply pins along their length. The block's static IR drop,
measured from its taps, is held to 1.6% per rail at peak power, which is 2% at
1.25 times peak. In run top-24 the top drops 0.60% on VDD and 0.61% on VSS at
peak, and the top and slice drops added per rail come to 0.63% and 0.58%, or
0.79% and 0.73% at 1.25 times peak. The drop of the chip's own ring and taps
comes on top of that and belongs to the chip's budget. Peak load is every link
at line rate with 64-byte frames and every frame sent to all four slices.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Pins
     - Entry
   * - ``func``
     - ``mbist_mode`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
     - Reset sequence below.
   * - ``mbist``
     - ``mbist_mode`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     - Stop traffic, set ``mbist_mode``, pulse ``rst_n``, wait 300 ``clk``
       cycles, raise ``mbist_start``. Hold ``mbist_start`` high until
       ``mbist_done`` rises.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``mbist_mode`` = 0
     - Hold ``rst_n`` and ``reg_rst_n`` high, run both clocks at 50 ns.

Leaving ``mbist`` or ``shift`` requires a reset by ``rst_n`` before traffic.

Reset sequence
--------------

1. With both clocks running, hold ``rst_n`` and ``reg_rst_n`` low for at least
   5 ``reg_clk`` periods (200 ns). They may be released in either order.
2. Wait until STATUS.init_done reads 1 (about 260 ``clk`` cycles after
   ``rst_n`` rises). Accesses to the slices' registers wait for it by
   themselves.
3. Program the top's SYNC_PERIOD, CM_WINDOW and CM_SCHED, and in each slice
   VL_PREFIX_HI and VL_PREFIX_LO, TICK_DIV, SYNC_PERIOD (the same value as the
   top's), TT_OFFSET, TT_LENGTH, MAX_DELAY and the PARAM entries of the VLs in
   use.
4. Set CONTROL.enable in each slice.

A ``reg_rst_n`` alone resets only the register port and leaves traffic and
configuration alone. An ``rst_n`` alone empties the buffer and every table, so
the whole sequence must follow.

MBIST and scan
--------------

MBIST runs March C- on all 18 macros at 133 MHz and ends within 12,000
cycles. ``mbist_done`` then stays high and ``mbist_fail`` gives the result,
with one bit per macro in MBIST_FAIL, readable over the register port until the
next ``rst_n``.

The block has 21 scan chains: ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``
for slice s, bits 16 to 19 for the top's ``clk`` chains and bit 20 for its
``reg_clk`` chain, which is shifted by ``reg_clk``. Shift runs at 20 MHz with
``scan_mode`` and ``scan_en`` at 1. The reset synchronisers are bypassed in
``scan_mode``, so the tester must hold both resets high during shift. In run
top-24's final netlist each slice's chains hold 701, 694, 705 and 708 flops,
the top's four ``clk`` chains 2,202 to 2,298 flops and its ``reg_clk`` chain
87, so a full load takes 2,298 shift cycles. The records give the top's
``clk`` chains only as that range (verification plan, section Netlist
simulations).

Hand-off views
--------------

``make handoff`` writes the views of each level (``swp_slice`` and
``swp_group``) into ``build/handoff/<level>/``:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``<level>.gds``
     - Filled layout, for the block with the slices' layout merged in
   * - ``<level>.v``
     - Final Verilog netlist with scan chains, spares, hold cells and antenna
       diodes, written from the final database
   * - ``<level>.lef``
     - Abstract with pins and obstructions on every layer. The slice's
       supplies are its TopMetal1 straps, and TopMetal2 is left free for the
       top's straps. ``swp_group`` obstructs TopMetal2 up to 3.15 um from its
       north edge, and its supply pins are the ten TopMetal2 taps there
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - Timing views of the slow, typical and fast corners, each written in a
       session of its own
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - Parasitics of each corner from sign-off's extraction
   * - ``<level>_func.sdc``, ``<level>_mbist.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode, each loading on its own, with the port
       budgets given as numbers against the register whose clock arrival is
       nearest the mean at all three corners

The top's views come from the final layout of the block. The target checks
that each view is there and not empty, that no SDC sources another file, and
that each SDC, read alone on the hand-off netlist and SPEF, gives the
constraints' slack at every corner (logs in ``build/handoff/checks/<level>/``).
Sign-off's reports of
each level stay in ``build/signoff/<level>/``, those of the project's own
checks in ``build/stasign/`` and the netlist simulations in ``build/netsim/``.

The Makefile runs the flow for each level through ``flow/flow.mk``.
``make flow-LEVEL-STEP`` takes a level (``swp_slice`` or ``swp_group``) to an
OpenROAD-flow-scripts step, and ``make flow-swp_slice-views`` writes the
slice's LEF and its Liberty for the fast, typical and slow corners, each corner
in a make call of its own. The top places and times the slice by that
abstract, so the slice is always built first. ``make signoff`` takes both
levels from a clean checkout to the filled GDS and runs sign-off and the
project's own checks on each, and ``make handoff`` collects the views from its
results. Every view is written under ``build/`` and none is committed.
