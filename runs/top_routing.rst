Top routing
===========

The top was taken from its tree (run top-10, ``runs/top_clock.rst``) through
global and detailed routing in ``build/top10`` on 8 threads (12 for the
detailed router). The slice is the abstract of run slice-6.

Global route
------------

The flow's own stage was run three times and stopped each time before
detailed routing.

With the clock nets held to Metal5 and TopMetal1 and the tree's non-default
rules on, the router ran its 30 iterations and then began to give up the
rules one net at a time, 30 more iterations for each::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_root_out
    [INFO GRT-0102] Start extra iteration 1/30

Each such round took about nine minutes, and 500 nets had a rule. The rules
are now taken off before routing, and clock nets may use every signal layer.
The first pass then ended with 179 overflows, mostly on Metal5::

    Metal3          619767        360023           58.09%             1 /  0 / 17
    Metal4          551134        136721           24.81%             0 /  1 /  5
    Metal5          807899        329522           40.79%             2 /  0 / 149
    TopMetal1       128990          6192            4.80%             0 /  1 /  8
    Total          2410477        973316           40.38%             3 /  2 / 179

The flow's incremental routes after repair do not pass on congestion, so the
stage stopped at the first of them (the run without repair)::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

and, with repair, the incremental route after ``repair_design`` had run for
40 minutes on one thread when it was stopped. The top now has a stage of its
own (``flow/swp_group/grt.tcl``): global route with congestion allowed,
``repair_design`` (285 slew and 14 capacitance misses found), an incremental
route of at most five iterations that keeps its overflows, and no timing
repair, since setup after the tree was within 0.2 ns of the period. Antenna
repair at this stage found 290 violations, placed 202 diodes, and its next
incremental route ran for 18 minutes without ending, so antennas are now
repaired after detailed routing only, by the flow's loop there. The 1,059
diodes at the slices' edges stay, placed before global routing.

Detailed route
--------------

The detailed router (12 threads) started from 27,753 markers after its first
pass and ended clean after about 45 minutes::

    [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 27753 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 1637 violations.
    [INFO DRT-0195] Start 10th optimization iteration.   Completing 100% with 93 violations.
    ...                                                  Completing 100% with 0 violations.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 7036273 um.

Metal3 carries 2.57 m of it, Metal5 2.40 m, Metal2 1.06 m, Metal4 0.97 m and
TopMetal1 0.04 m. The flow's antenna loop then found 267 violations, placed diodes and routed
again, found 5, and after a third round none::

    [INFO GRT-0012] Found 267 antenna violations.
    [INFO GRT-0012] Found 5 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

Finish
------

The flow's final report, on its own extraction, read at the slow corner::

    tns max -871.31
    wns max -2.33
    u_fabric.dequeue_class[2] -> u_fabric.u_queue_manager.deq_ready[3]        -2.33 (setup)
    u_fabric.g_packer[5].u_packer.previous_cell[7] -> u_fabric.u_queue_manager.chain_tail[0]   -1.17 (hold)

The top misses timing badly once routed: after the tree it read -0.20 ns with
placement parasitics, at global route -3.05 ns. No repair ran after the tree
(``grt.tcl`` repairs only slew, capacitance and fanout), and the paths that
fail cross the strip between the queue manager, the packers and clock-gate
copies placed among their registers. Timing repair at global route, or an ECO
on the routed top, is the next step.

The merged GDS (``6_1_merged.gds``, with the slices' filled GDS) was written
in 15 seconds. The top's own fill (``flow/common/fill.py`` over the whole
block) was stopped after 13 minutes on its first layer at 8.6 GB, so the
top's sign-off ran on the merged GDS without the top's fill.
