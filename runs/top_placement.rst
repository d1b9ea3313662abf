Top placement
=============

The top was placed six times with the slice as a macro, using
``make -f flow/flow.mk flow-swp_group-place`` and ``report-placed-swp_group``,
and globally routed twice (``congestion-swp_group``). It has not met 7.5 ns at
placement, and its global route overflows.

The first run missed by 7.65 ns. The slice's timing view had been written from
placement and carried the unbuilt clock net's 8.6 ns as the slice's clock
latency, and a 15-deep chain of ``buf_1`` on the fabric's reset took 9.4 ns.
The slice's views are now written from its clock tree, and setup is repaired
at placement.

The second run missed by 4.263 ns on a path of about 45 logic levels from a
packer's closing record to the queue manager::

    u_fabric.g_packer[6].u_packer.closing_cells[2] -> u_fabric.u_queue_manager.current_length[3]   -4.26

The queue manager was rewritten at the same time for a functional fault found
by the bench (records lost under multicast), with one descriptor word per step
and records taken round-robin, and cells are now granted by count. The third
run, on that RTL, missed by 1.156 ns::

    u_fabric.u_queue_manager.nominee[0] -> u_fabric.u_queue_manager.free_descs[8]     -1.16
    u_fabric.u_buffer_manager.third_address[1] -> u_fabric.u_buffer_manager.free_cells[7]   -1.09

The fourth run, with a changed top grid, missed by 1.037 ns. Its worst groups
are one rotation register driving all eight bank controllers across 3.1 mm
(-1.04, 139 endpoints), the queue manager's grant and counters in one cycle
(-0.97), the buffer manager's free count (-0.67), packer to packer (-0.62) and
reset recovery (-0.22), where flat synthesis merged the per-partition reset
stages into one flop.

The fifth run followed four rounds of RTL changes in the top's datapath, each
judged on a placement of its own: the queue manager registers the nominated
record and counts drops and descriptor grants a cycle later, the buffer
manager decides its forwarding a stage early and keeps the room above the
share as a register, packers and read engines register their bank hits a
cycle ahead, and each bank and engine return path has its own phase counter.
It missed by 0.903 ns, with 17 of its 24 failing endpoints on one path of the
buffer manager::

    older_match -> last-reader test -> freed amount -> free_cells / share_room   -0.90

A freed cell is now counted as free one cycle after it is freed, which ends
that path at a register. The sixth run missed by 0.595 ns with a TNS of
-2.88 ns. Its failing endpoints are in a read engine (``delay[0]`` to
``read_data``, -0.595 ns, through a ``nand3_1`` and a ``nor4_2`` driving 0.08
and 0.15 pF) and in the packers (``last_half`` to a bank's ``write_data``,
-0.28 ns). These are the next RTL changes; the target at placement is
-0.375 ns.

For the seventh run the read engine keeps its delay and remaining-length
tests as registers and loads its byte register without the send enable (the
slice takes the byte only with ``fbr_valid``), and the packer registers which
word buffer it writes. The strip was deepened from 790 to 950 um, with the
crossbar channel at 300 um, to relieve the congestion below. The run missed
by 1.830 ns, on a packer's cell request through the buffer manager's grant and
back to the packer's pending lanes. Most of it was one ``o21ai_1`` driving
0.163 pF with a 2.4 ns edge::

    _42152_/Y (sg13g2_o21ai_1)   0.163 pF   slew 2.434   delay 1.860

The kit has a single drive of its complex gates, so repair_design, which only
resizes within a footprint, cannot mend such a net, and repair_timing left it.
The flow constraints now cap slew at 1 ns, so repair_design buffers these
nets. The eighth run, otherwise the same, met the placement target::

    worst slack max -0.280
    tns max -8.57
    u_fabric.g_packer[0].u_packer.cell_waiting -> u_fabric.g_bank[7].u_bank.enable       -0.28
    u_fabric.init_count[8] -> u_fabric.g_packer[2].u_packer.odd_pending[0]               -0.24
    u_fabric.g_packer[1].u_packer.closing_valid -> u_fabric.g_packer[0].u_packer.odd_pending[0] -0.19

The remaining paths are the packers' bank enables and the cell request and
grant loop, each crossing the strip in one cycle.

Global routing of top-8 (``make -f flow/flow.mk congestion-swp_group``, the
flat 0.3 adjustment of ``flow/common/fastroute.tcl``) ended with 50,290
overflows after 69 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          498658        303484           60.86%             1 /  7 / 2724
    Metal3          568359        497884           87.60%            36 /  1 / 28111
    Metal4          500539        217250           43.40%             2 / 12 / 4161
    Metal5          644122        415025           64.43%            16 /  2 / 14100
    TopMetal1       120911         30005           24.82%             1 /  3 / 1194

The deeper strip did not relieve it. Of the 27,165 overflows that the report
lists by tile, 45% lie between x = 0.8 and 1.2 mm, where the queue and
buffer managers sit beside the descriptor SRAM, and 41% are in tiles over the
slices that have no capacity at all, routes that found no room in the strip.
Metal3 carries the strip's east-west traffic at 88%. The next floorplan step
is to spread the queue region's logic (cell padding or a lower density there)
and to give the east-west buses Metal5 over the bank rows; placement alone
has not been judged against that yet.

The ninth run (top-9) placed the same netlist with the placer's timing and
routability modes off (``GPL_TIMING_DRIVEN = 0``, ``GPL_ROUTABILITY_DRIVEN =
0``), and with scan chains that end on a flop with reset. Measured on the
global placements by instance centres, the half-perimeter wire fell from
8.64 m (top-8) to 5.30 m, and the nets across the strip's busiest vertical
cut (x = 1.4 mm) from 2,378 to 2,127. In top-8 the timing mode's buffering
and net weights had pulled each packer and read engine across the strip
(engine 0, which serves slice 0 at the west end, had its median at
x = 2.5 mm). Repair after placement met the target with room::

    repair_design: Inserted 11968 buffers in 3170 nets.
    final |  36 | 318 | 127 | 0 | 61 | +0.1% | -0.188 | -0.4 | -0.5 | 16 | u_fabric.g_engine\[3\].u_engine.fetch_hit$_DFF_PN0_/D

Global routing of that placement with the top's own layer adjustments
(``flow/swp_group/global_route.tcl``, 8 threads) ended with 110 overflows in
14.5 minutes, against 50,290 in 69 minutes for top-8::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          302687        133522           44.11%             0 /  0 /  0
    Metal3          619767        354199           57.15%             2 /  0 / 21
    Metal4          551134        122956           22.31%             0 /  1 /  2
    Metal5          807899        318575           39.43%             3 /  0 / 87
    TopMetal1       128990          3175            2.46%             0 /  0 /  0
    Total          2410477        932427           38.68%             5 /  1 / 110

    [INFO GRT-0018] Total wirelength: 8260833 um

Top-9 has 58,179 cells (1,047,569 um2) after placement. The congestion of
runs 2 to 8 came from the placer's modes, not from the strip's size.

Congestion (DR-9)
-----------------

Global routing of the fourth run ended with 39,421 overflows after 37 minutes::

    Layer         Resource        Demand        Usage (%)    Total Overflow
    Metal2          382985        243185           63.50%         1605
    Metal3          443759        387887           87.41%        25432
    Metal4          383559        149780           39.05%         1502
    Metal5          517417        312474           60.39%        10574
    TopMetal1       100230         18190           18.15%          308

The worst tiles lie at x = 0.8 to 1.3 mm across the crossbar channel and the
queue region, and about 56% of the overflow is on routes pushed over the
slices, which have no capacity there. The cause is size: the top synthesised
to 44,025 cells against the 14,000 planned, in a strip sized for the plan
(60.9% full at synthesis). The remedies are RTL area, ``NUM_BANKS`` = 7 or a
deeper strip. ``NUM_BANKS`` is still 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - WNS (ns)
     - TNS (ns)
     - GR overflow
   * - top-1
     - 43,555 synthesised
     - -7.65
     - -4,583
     - not run
   * - top-2
     - 55,717
     - -4.263
     - -458.5
     - 49,374
   * - top-3
     - 56,404
     - -1.156
     - -107.7
     - not run
   * - top-4
     - 56,490
     - -1.037
     - -159.71
     - 39,421
   * - top-5
     - 57,677
     - -0.903
     - -9.73
     - not run
   * - top-6
     - 58,283
     - -0.595
     - -2.88
     - not run
   * - top-7
     - 59,316
     - -1.830
     - -264.75
     - not run
   * - top-8
     - 61,051
     - -0.280
     - -8.57
     - 50,290
   * - top-9
     - 58,179
     - -0.188
     - -0.5
     - 110

Not yet run: the top's clock tree, hold at the fast corner, detailed routing.
