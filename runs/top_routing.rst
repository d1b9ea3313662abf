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

Sign-off (top-10)
-----------------

``signoff run signoff/swp_group.toml -j 12`` on ``build/swp_group`` (a copy of
``build/top10/swp_group``, with the slice of run slice-7) passed design,
bench, size, placement, structure, antenna, routing, parasitics, corners,
equivalence, RTL comparison, coverage, exceptions, constraints, SDC, power,
gate simulation and macros. It failed::

    fail setup/func/slow_1p08V_125C: -3.0501 ns, u_fabric.dequeue_class[2]$_DFF_PN0_/Q to u_fabric.u_queue_manager.deq_ready[3]$_DFF_PN0_/D; 2168 of 21046 endpoints miss
    fail hold/func/slow_1p08V_125C: -1.3374 ns, u_fabric.g_packer[5].u_packer.previous_cell[7]$_DFF_PN0_/Q to u_fabric.u_queue_manager.chain_tail[0]$_DFFE_PN0P_/SCD; 279 of 21041 endpoints miss
    fail slew/func/slow_1p08V_125C: 53 pins over; worst _44619_/A2 6.024 ns (at most 2.507)
    fail port_skew/func/slow_1p08V_125C/clk: 0.59291 ns (at most 0.5), u_compression.correction_out[14]$_DFFE_PN0P_/CLK at 5.003, mean 4.41
    fail pins: 58 supply pins are on no net of their kind: clk_trunk_0/VDD, clk_trunk_0/VSS, ...
    error run: the current of clk_trunk_0, clk_trunk_1, clk_trunk_2 and 26 more cannot be counted
    error inside/swp_slice: nothing shows that this macro is clean

and crossings, for want of the register bridge's entries, which are now in
the configuration (``--only crossings`` then passed on the same database).
The mutant check is open (24 of 30). DRC was still running when this record
was written. Every miss is in ``signoff/pending``.

The project's own scripts (``make own-signoff``) on both levels' sign-off
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing, nine mode and corner sessions
     - setup -3.050 ns at slow (8,031 endpoints), met at typ and fast; hold
       -1.337 ns slow, -1.145 typ, -0.983 fast
   * - Clock insertion and skew, 20,360 sinks
     - insertion 6.361 ns against 5.1, skew 2.342 ns against 0.7; slice pins
       2.757 to 2.850 ns, the top's latest sink
       ``u_fabric.u_queue_manager.chain_tail[0]`` at 6.361 ns
   * - IR of both levels
     - cannot read the top's drop (the top's IR did not run)
   * - Utilisation and channels
     - slice 53.8% as sized, 60.6% as placed; channels pass
   * - Spares and decap
     - slice: every cell within 134.9 um of a spare group; decap 0.0% of the
       free rows in the final database, against 50.0% in slice-6; top: no
       spare groups and no decap
   * - Netlist simulations of the top's final netlist
     - scan shift through 21 chains, no unknown control output after reset,
       MBIST on all 18 macros: pass

The routed clock is far later than the tree's estimate at placement (top flops
3.82 to 4.16 ns), and the latest sink is also the worst hold endpoint. Its
cause has not been examined; the tree's nets were routed without their
non-default rules. The slice's final database has no decap, although the
routed block before its ECO stage held 12,699 decap cells; the ECO removes
and refills the rows. The top's flow places no spare groups, and its routed
database holds no decap. None of these has been examined further.
