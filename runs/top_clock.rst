Top clock tree
==============

The top's clock tree was built on the placed database of run top-6 with
``make -f flow/flow.mk flow-swp_group-do-cts`` (PRE_CTS_TCL
``flow/swp_group/clock_trunk.tcl``) and measured at the slow corner with
wires estimated from placement and the clock wire resistance of the platform
(2.49 ohm/um, well above that of the double-width Metal5 trunk). The trunk
and H-tree are found by query: the corner pin, the slice clock pins, the two
bank rows, the channel between them and the gaps of row M::

    clock root at 1840.3 1559.2, drops at 930.7 and 2688.0, branch points at 1076.4 and 2895.6, queue level 1037.9
    clock path clk_trunk: 2053.3 um, 5 repeaters
    clock path clk_branch_west: 1576.5 um, 3 repeaters
    clock path clk_leaf_0: 454.8 um, 1 repeaters
    top clock sinks moved to the column taps: 6136

The slice pins are not under the gaps, so each pair's branch point lies midway
between its two pins and is reached through the nearest gap. The root is
placed where both branches are equally long, 31 um east of the centre gap.
Each slice pin's driver also feeds a tap for the top's sinks in that slice's
column. The tree builder then built the trees below the four taps, below each
of the 196 clock gates and on ``reg_clk`` (201 roots, 11 s).

Detailed placement after the tree failed, so the step did not finish::

    [INFO DPL-0034] Detailed placement failed on the following 22 instances:
    [INFO DPL-0035]  u_fabric.g_engine\[3\].u_engine.g_slot\[2\].word\[45\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had chosen ``sg13g2_buf_16`` for every buffer it added
(2,697 of them), and the read engine of slice 3 was already the fullest part
of the queue region. With ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}`` and an
``sg13g2_buf_8`` root, now in ``clock_trunk.tcl``, the same tree (2,697
``sg13g2_buf_8``) legalised with a largest move of 147.7 um. That database was
measured in a session of its own, not by the flow step. The figures are
before any timing repair.

.. list-table::
   :header-rows: 1

   * - Item
     - ``buf_16`` tree, unlegalised
     - ``buf_8`` tree, legal
     - Budget
   * - Block pin to slice pins (ns)
     - 2.480 to 2.495
     - 2.480 to 2.495
     - 2.5
   * - Skew between slice pins (ns)
     - 0.015
     - 0.015
     - 0.15
   * - Top flops on ``clk``, 8,900 (ns)
     - 3.684 to 5.084, mean 4.038
     - 3.666 to 5.208, mean 4.062
     - 4.3, within 0.3 of the slices
   * - SRAM clock pins, 24 (ns)
     - 3.200 to 3.619
     - 3.216 to 3.614
     - 4.3
   * - ``reg_clk`` flops, 87 (ns)
     - 0.465 to 0.483
     - 0.459 to 0.477
     -
   * - Setup WNS / TNS at slow (ns)
     - -2.83 / -621.75
     - -2.70 / -231.01
     -
   * - Worst hold, both corners (ns)
     - -0.81
     - -0.91
     -

The target for the top's flops is the mean arrival at the slice pins plus the
slice's own tree from its Liberty view (1.442 to 1.588 ns, mean 1.515), so
4.002 ns. The slice-pin slew is 0.167 to 0.182 ns at slow.

Clock cells: 27 ``sg13g2_buf_8`` in the trunk and H-tree and 2,697 from the
tree builder. No hold cells yet, since repair did not run.

The spread of the top's sinks is the main fault. On the ``buf_8`` database
the latest flops (over 4.5 ns) are 156 gated lane flops of packers 4 to 7 and
22 of the queue manager, behind their clock gates and the trees under them.
The earliest (under 3.8 ns) are ungated flops of the same packers and 387 of
the read engines of slices 2 and 3. Per column of the ``buf_16`` database, the
least and greatest need against the target were::

    column tap clk_top_0: 2171 units, need -1.005 to 0.217 ns
    column tap clk_top_1: 589 units, need -0.973 to 0.531 ns
    column tap clk_top_2: 1771 units, need -0.343 to 0.511 ns
    column tap clk_top_3: 1605 units, need -0.126 to 0.552 ns

Early branches can be delayed, and ``flow/swp_group/cts.tcl`` does this after
the tree, per column tap and per leaf group, with SRAM clock pins aimed
0.25 ns early. On the ``buf_8`` database it added 31 delay chains and left
the needs at -1.094 to +0.261 ns (mean -0.046), so a branch up to 1.1 ns late
stays late. The clock gates have to be fed
from an earlier point of the tree, or get their own taps, before the top can
meet 4.3 ns and its skew budgets.

The flow's tree step was then run again with the ``buf_8`` list. The tree,
the balancing and legalisation passed, and repair after the tree started from
the constraints read again with the built tree::

    after balancing: need -1.094 to 0.261 ns, mean -0.046 ns over 6136 units
    [INFO RSZ-0094] Found 479 endpoints with setup violations.
         132* |       0 |      45 |        2 |      0 |     3 |    +0.0% |   -0.957 |      -39.9 |      -59.6 |    479 | u_fabric.u_queue_manager.g_queue\[11\].u_co

The step finished in 8 minutes on 4 threads (``results/4_cts.odb``)::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1355 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1378 hold buffers.
        final |       0 |    1378 |            0 |    +0.4% |  -0.007 |  -0.013 | u_slice0/rx_a_data[7]

.. list-table::
   :header-rows: 1

   * - Item, after repair
     - Measured
   * - Block pin to slice pins
     - 2.470 to 2.486 ns, skew 0.016 ns, slew 0.161 to 0.171 ns
   * - Top flops on ``clk`` (8,900)
     - 3.772 to 5.196 ns, mean 4.062 ns
   * - SRAM clock pins (24)
     - 3.478 to 3.772 ns
   * - Clock cells
     - 27 trunk and H-tree, 2,697 tree builder (``sg13g2_buf_8``), 31 delay chains (45 cells)
   * - Hold cells
     - 1,378
   * - Setup WNS / TNS at slow
     - -0.83 / -2.17 ns (-0.595 / -2.88 at placement)
   * - Worst hold, slow and fast
     - +0.011 ns (margin 0.05 not met on the link inputs)

The worst setup path ends in read engine 0, the unit that top-6 already
missed at placement. The latest sinks, 1.2 ns over the slices' mean, break
the 4.3 ns budget and the 0.3 ns skew between the top and the slices.

The diodes at the slices' edges were tried on the legal ``buf_8`` database,
through ``global_route.tcl`` in a session of their own. They placed 1,060
``sg13g2_antennanp`` cells (the slices' top-edge inputs and the gates that the
slices' outputs drive), and legalisation moved cells by at most 32.2 um.

Congestion
----------

The placed top-6 database, globally routed with the floorplan's flat
adjustment of 0.3 (``make congestion-swp_group``, 2 threads, 71 minutes),
overflowed far more than top-4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          382985        318613           83.19%             3 / 17 / 36167
    Metal3          443759        479800          108.12%            32 /  2 / 127085
    Metal4          383559        241703           63.02%             3 / 18 / 23467
    Metal5          517417        346209           66.91%            33 /  3 / 51483
    TopMetal1       100230         48533           48.42%             2 /  4 / 4484
    Total          1827950       1434858           78.50%            73 / 44 / 242686

Of the first 20,000 congested tiles in the report, 79% of the overflow lies
between x = 0.8 and 2.4 mm, and 47% lies over the slices, which have no
capacity for the top's wires; the rest is spread over the queue region (21%),
the channel (15%) and the two bank rows (17%). The strip is too full for its
cells, as in top-4.

The top's own layer settings (``flow/swp_group/global_route.tcl``: 0.55 on
Metal2, 0.25 on Metal3 and Metal4, 0.15 on Metal5, 0.1 on TopMetal1, and the
tree's upper nets on Metal5 and TopMetal1) have not been routed yet, so
whether they change the overflow is not known.

Not run: global route with the new settings and the antenna repair after it.
Every figure here rests on placement parasitics and the slice's abstract.

Second tree
-----------

The committed scripts were run again on the placed database of run top-8
(tree only, no repair, measured as above). The trunk and H-tree reached the
slice pins at 2.593 to 2.599 ns, and the top's flops on ``clk`` arrived at
3.908 to 5.137 ns. The latest were again behind clock gates, but the depth of
the trees below the gates was not the cause. A gate's registers are placed by
their data, not by their gate, and lie far apart. With its gate, a record gate
of a packer (39 registers) spans 2.0 to 2.6 mm (width plus height), a contents
gate of the queue manager (22 registers) up to 3.2 mm, and 23 of the 128 lane
gates (8 registers) 1 mm or more. The tree below such a gate is as deep as a
column's, and starts where the column trees end::

    gate u_fabric.g_packer[1].u_packer.u_record_gate.u_gate  clk 3.645 gclk 3.886 sinks  39 4.965..5.137

The tree builder also copies a gate whose registers are far apart, and leaves
the copy's clock pin unconnected. On top-8 it copied six contents gates of the
queue manager, and their 66 registers had no clock at all.

The fix is in ``clock_trunk.tcl`` and ``cts.tcl``:

- Every clock gate's registers are grouped by reach (``SWP_GATE_REACH``,
  200 um, Manhattan from the group's first register). The gate keeps the group
  nearest to it, each other group gets a copy of the gate on the same enable
  and test enable, and every gate is placed among its group. The 196 gates got
  295 copies, all leaves of the column trees.
- The column taps are fed from the end of each leaf path, one stage ahead of
  the slice pin. The tree builder moves each tap to the middle of its sinks,
  which loaded the slice pin's net and spread the slice pins by 0.04 ns, so
  ``cts.tcl`` puts the tap back beside the slice pin's driver.
- The tree builder places its repeaters 200 um apart (``CTS_BUF_DISTANCE``)
  instead of 100. The column trees went from 8 to 10 levels to 5 to 7, and
  before balancing the top's latest registers came down from 4.33 to 4.13 ns.
- After the tree, each branch is delayed as near its tap as it can be: a net
  whose whole subtree is early gets one chain ahead of its loads, otherwise
  its early registers, gates and macros get chains in 0.05 ns groups, over four
  rounds. A need from 0.05 ns up gets a chain of at least 0.1 ns, so that the
  residue lies on both sides of the target. The chains end in an
  ``sg13g2_buf_8``; with ``sg13g2_buf_4`` five clock pins had a slew over
  0.15 ns (up to 0.261 ns at slow). Left early, the top's mean arrival was
  0.04 ns before the target and the link inputs missed hold by 0.062 ns.
- Should the top's latest registers still arrive more than 0.15 ns after the
  target, the four slice pins are delayed alike. On top-8 this was not needed.
- A copy the tree builder makes itself gets the clock net of its gate; any
  other gate without a clock stops the step.
- ``repair_design`` runs twice before timing repair, because the enable and
  test-enable nets now reach every copy. One pass left 24 of them with slews
  up to 2.3 ns.

The flow's tree step (``make -f flow/flow.mk flow-swp_group-do-cts`` with
``SWP_GATE_REACH=200 CTS_BUF_DISTANCE=200``, 3 threads, 12.5 minutes) printed::

    clock gate copies: 295
    slice pins 2.568 2.566 2.569 2.569, target 3.998 ns for flops, 3.748 ns for macros
    before balancing: need -0.133 to 0.587 ns, mean 0.201 ns over 6451 clock pins
    balancing round 1: 68 delay chains
    balancing round 4: 52 delay chains
    after balancing: need -0.137 to 0.147 ns, mean -0.000 ns over 6451 clock pins
    [INFO RSZ-0032] Inserted 722 hold buffers.

.. list-table::
   :header-rows: 1

   * - Item, slow corner
     - First tree, top-8, before repair
     - Second tree, top-8, after repair
     - Budget
   * - Block pin to slice pins (ns)
     - 2.593 to 2.599
     - 2.567 to 2.569
     - 2.5
   * - Slice pin slew (ns)
     - 0.160 to 0.170
     - 0.104 to 0.107
     -
   * - Top flops on ``clk``, 9,008 (ns)
     - 3.908 to 5.137, mean 4.243, 66 without a clock
     - 3.848 to 4.185, mean 4.002
     - 4.3, within 0.3 of the slices
   * - SRAM clock pins, 24 (ns)
     - 3.270 to 3.722
     - 3.697 to 3.790
     - up to 0.3 early
   * - ``reg_clk`` flops, 87 (ns)
     - 0.447 to 0.464
     - 0.443 to 0.458
     -
   * - Skew, flat (ns)
     - 1.867
     - 0.488
     - 0.7
   * - Largest clock pin slew (ns)
     -
     - 0.113
     -
   * - Setup WNS / TNS (ns)
     -
     - -0.345 / -8.12 (-0.280 / -8.57 at placement)
     -
   * - Worst hold, slow / fast (ns)
     -
     - +0.048 / -0.027
     -

The trunk and H-tree of top-8 are longer than on top-6 (branches of 1,699 um
with four repeaters), so the slice pins are 0.07 ns over the architecture's
2.5 ns. The insertion that binds is still met: the latest sinks are the top's
flops at 4.19 ns and the slices' flops at about 4.08 ns, against 4.3 and the
specification's 5.1.

The flat skew counts the slices' flops at their pin arrival plus 1.28 to
1.58 ns, so 3.85 to 4.15 ns. The slice's Liberty view now gives its own tree
as 1.352 to 1.508 ns, and the target follows it (3.998 ns against 4.002 on
top-6). Every top flop lies within 0.3 ns of the slices' flops.

Clock cells: 29 ``sg13g2_buf_8`` in the trunk and H-tree, 3,205
``sg13g2_buf_8`` and 921 dummy-load inverters from the tree builder, and 364
delay chains (364 ``sg13g2_buf_8``, 39 ``sg13g2_buf_2``). The copies of the
gates are 295 ``sg13g2_slgcp_1``. Hold repair added 722 cells, against 1,378
on top-6.

Only link inputs miss hold: 17 ``rx_a_data`` bits at the slice pins, by up to
0.027 ns at fast. These ports meet their slice pins directly, so repair cannot
buffer them, and their slack moves with the mean clock arrival of the top's
registers, which is now on the target. The worst setup paths (packer 0,
buffer manager) are data paths that top-8 already missed at placement. The
SRAMs are 0.21 to 0.30 ns before the target, within the 0.3 ns they may lead.

Not run: global route with the tree, the typical corner's clock slew, and
sign-off. Every figure rests on placement parasitics and the slice's abstract.

Tree on top-10
--------------

Run top-10 is the top-9 placement with these scripts (``make -f
flow/flow.mk flow-swp_group-do-cts``, 6 threads, 6.5 minutes). Measured the
same way after the step's repair::

    clock gate copies: 169
    slice pins 2.570 2.569 2.560 2.559, target 3.994 ns for flops, 3.744 ns for macros
    after balancing: need -0.153 to 0.177 ns, mean 0.005 ns over 6325 clock pins
    top flops on clk             n  9008 min 3.820 mean 3.999 max 4.157
    flat clk sinks (slice flops at pin + 1.28..1.58): 3.661 to 4.157, skew 0.496
    clock pin slew at slow: max 0.129 ns, over 0.15 ns: 0 of 9472
    hold cells 1092, gate copies 169, delay chain cells 318
    corner slow setup -0.200 hold 0.031 tns -0.36
    corner fast setup 2.520 hold -0.063 tns 0.00

The fast-corner hold miss is again on link inputs that meet their slice pins
directly (``u_slice1/rx_a_data[7]`` and its neighbours).

Routed tree of top-17, and a third tree (clock-A, clock-B)
-----------------------------------------------------------

Sign-off's flat timing of top-17 put the slice pins 2.92 to 3.20 ns after the
block pin, 0.281 ns apart, the latest sink at 5.739 ns and 2.128 ns of
block-wide skew (the project's clock script). Read from top-17's routed
database and ORFS's extraction:

- The tree step's 2.57 ns at the slice pins was measured before its delay
  chains: slice-12's view gives the slice's own tree as 1.166 to 1.321 ns, so
  all four pins were delayed by 0.234 ns, to 2.78 ns.
- The tree step estimated 58 fF per 400-um trunk stage. Routed, the trunk
  nets kept their length (about 347 um for 349) but carried 35 to 106 fF, the
  root 177 fF, on Metal5 among the crossbar's wires. Top-17's tree estimated
  with the layer values of ``flow/swp_group/layer_rc.tcl`` gives 3.00 ns at
  the slice pins, against 2.80 to 3.06 routed (ORFS's extraction).
- The spread is one detour on the west branch: ``clk_branch_west_1`` routed
  622 um for 340, ``clk_branch_west_2`` 446 for 340.
- The late sinks lie under the tree builder's nets that cross bank row M: 17
  nets over 50 um were routed at more than twice their half-perimeter, among
  them ``clknet_6_2_0_clk_top_1_out_regs`` (627 um across, 2,091 um routed,
  463 fF, 0.45 ns, and 0.79 ns more at the next stage). 907 of the 1,179 sinks
  later than 4.8 ns are in the queue region.

The third tree (``clock_trunk.tcl``, ``cts.tcl``) estimates clock wires with
the global route's layer values, repeats the trunk and H-tree with
``sg13g2_buf_16`` every 600 um (8 stages to a slice pin, 14 before), and hangs
the top's sinks above the middle of row M (2,605 of 6,446 clock pins) on four
taps in the channel from a second root, so that no tree below a tap crosses
the row. Clock-A is the trunk change alone, clock-B both; both start from
top-17's placement, 4 threads, and run through the committed global route
stage (``grt.tcl``) with measuring reports added. Slow corner, flat skew with
the slices' flops at their pin plus the slice's Liberty tree:

.. list-table::
   :header-rows: 1

   * - Item
     - top-17, tree step
     - top-17, sign-off
     - clock-B, tree step
     - clock-B, global route after repair
     - Budget
   * - Slice pins (ns)
     - 2.78
     - 2.92 to 3.20
     - 2.049 to 2.058
     - 2.005 to 2.043
     - 2.5
   * - Spread (ns)
     - 0.005
     - 0.281
     - 0.009
     - 0.038
     - 0.15
   * - Latest sink (ns)
     - 4.20
     - 5.739
     - 3.404
     - 3.548
     - 5.1
   * - Flat skew (ns)
     - 0.636
     - 2.128
     - 0.437
     - 0.577
     - 0.7
   * - Setup WNS / TNS (ns)
     -
     - -3.25
     - -0.182
     - -1.30 / -65.9
     -
   * - Hold WNS, slow / fast (ns)
     -
     - -0.51
     - +0.051 / +0.049
     - +0.212 / +0.049
     -

Clock-A read 2.21 to 2.22 ns at the slice pins before repair and was stopped
there. The tree step took 5 min 8 s (clock-B), the global route with repair
about 62 min. Sign-off measures a slice pin at the first load inside the
slice, 0.1 to 0.15 ns later than these figures, and its flat timing put the
slices' flops 0.1 to 0.2 ns after slice-12's view. The trunk still routes
without its non-default rule (``global_route.tcl`` takes the rules off every
net); keeping it on the trunk alone was not tried. Top-19 is clock-B's global
route taken on to the detailed route.

Top-20 is the same tree taken through the committed adjustments, detailed
route and finish (runs/top_timing.rst). The project's clock script on
sign-off's netlist and extraction of top-20 (``make -f scripts/signoff.mk
own-timing-func-slow own-clock``, slice-12's netlist and extraction inside)
reads the routed tree within every limit:

.. list-table:: Top-20 routed clock, slow corner (own script)
   :header-rows: 1

   * - Figure
     - Top-20
     - Limit
   * - Latest sink, block-wide (ns)
     - 3.422
     - 5.1
   * - Skew, block-wide (ns)
     - 0.579
     - 0.7
   * - Slice pins (ns)
     - 1.861 to 1.929
     - 2.5
   * - Skew between slice pins (ns)
     - 0.069
     - 0.15
   * - Latency inside a slice (ns)
     - 1.431 to 1.432
     - 1.8
   * - Skew between top sinks and slices (ns)
     - 0.281
     - 0.3

The latest sink is packer 6's ``odd_byte[4]`` at 3.422 ns, the earliest bank
7's ``A_CLK`` at 2.843 ns. The same session's setup (-0.478 ns, 103
endpoints, 11.662 ns) matches sign-off's.
