Top timing once routed
======================

Run top-10 met the period within 0.2 ns after its tree on placement
estimates, and missed it by 3.05 ns once routed (``runs/top_routing.rst``).
These runs look for the cause and repair it. Timing is at the slow corner.

Cause
-----

The flow's layer resistances for this kit (its ``setRC.tcl``) are about 2 ohm
per um on Metal2 to Metal5, against 0.17 fF per um, so an unbuffered
millimetre costs about a nanosecond. The worst paths of top-10 at global
route, read in ``build/top10`` with the router's parasitics:

- ``u_fabric.init_count[8]`` to a clock-gate copy in the queue manager: a
  two-pin net of 472 um half-perimeter carried 0.641 pF, about 3.7 mm of wire,
  and took 3.0 ns. The router had detoured it round the congested middle of
  the strip.
- A bank's read, ``u_fabric.g_bank[0].u_bank.u_ram.u_macro`` A_DOUT[35] to
  ``read_data[35]``: the macro takes 5.47 ns from its clock, its register lay
  far off (a 0.554 pF net, 1.62 ns), and the macro's clock came 0.85 ns after
  the register's, from another column's tree through a 0.41 pF leaf net.
- Clock nets of the tree under the column taps spanned up to 730 um (six
  loads of ``clkbuf_6_12__f_clk_top_1_out_regs``), and one leaf buffer saw
  1.78 ns of wire delay from its 0.83 pF input net.

The router's congestion map of top-10 is hottest round the queue manager's
SRAMs in the middle of the strip, and the strip's two ends are nearly empty
at a placement density of 0.60.

Top-11: a lower placement density
---------------------------------

Top-11 placed the same netlist at a density of 0.50, with the top's spare
groups (below) and the reg_clk root split. The cells spread over the whole
strip, and the global router ended with 90 overflows against 179, but with
9.25 m of wire against 8.74 m. Timing got worse at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-10 (0.60)
     - top-11 (0.50)
   * - After placement repair
     - -0.188 ns (top-9), 16 endpoints
     - -1.542 ns, 938 endpoints
   * - Global route, before any repair
     - -5.50 ns
     - -12.30 ns

The run was stopped at its global route repair, and the density went back to
0.60.

Top-11a: timing repair at global route
--------------------------------------

Top-11a took top-10's tree through the new global route stage
(``flow/swp_group/grt.tcl``), which now repairs timing on the router's
parasitics. ``repair_design`` brought the worst slack from -5.50 to -3.05 ns
(883 endpoints); ``repair_timing`` then took it to -1.452 ns by its 300th
iteration and held there, on the bank read above, to its 3,600th (about 45
minutes), while the failing endpoints fell to 136 and TNS from -601 to
-63 ns::

    0*   | ... | -3.050 | -179.6 | -601.2 | 883 | u_fabric.u_queue_manager.g_queue\[6\]...u_gate_copy_157/GATE
    final| ... | -1.452 |  -43.7 |  -63.0 | 136 | u_fabric.g_bank\[0\].u_bank.read_data\[35\]$_DFF_P_/D

Hold repair started from -1.295 ns on 2,334 endpoints, and had reached
-0.973 ns (``u_fabric.u_queue_manager.chain_tail[0]`` scan input) after 720
iterations when the run was stopped. The stage now stops the setup repair
after 1,000 iterations, and the ECO on the routed top repairs again.

Top-12: registers beside their SRAMs
------------------------------------

Top-12 placed at 0.60 again and, after global placement, moved each register
whose D an SRAM output drives beside that pin, outside the macro's halo (555
registers). Placement repair met -0.188 ns, as in top-9, but the tree's
legalised half-perimeter wire was 6.42 m against 5.83 m in top-9, and the
global router ended with 14,814 overflows (10.55 m of wire) against 179. The
scan chains had already been stitched by place, before the move, so every
moved register kept its chain neighbours among the crossbar's cells. The run
was stopped at its global route repair, and the move is not in the flow.

Top-13: the committed flow
--------------------------

Top-13 is the flow of this commit from synthesis: density 0.60, 120 spare
groups in the strip, the reg_clk root split into two groups of eight, the
trunk buffers joined to the supplies, and the global route stage with timing
repair. On 10 threads (``FLOW_CORES = 10``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Placement repair
     - -0.188 (16 endpoints)
     - not run
     - placement estimates
   * - After the tree and its repair
     - -0.178 (3 endpoints)
     - -0.028 (``u_slice1/rx_a_data[7]``)
     - placement estimates
   * - Global route, before repair
     - -5.12
     - -2.19
     - 129 overflows, 8.72 m of wire
   * - End of ``repair_timing``
     - -1.379 (230 endpoints, TNS -86.8)
     - -1.447 (macro BIST inputs)
     - 1,000 setup iterations; 50 hold buffers for 2,086 endpoints
   * - After the incremental route
     - -3.02 (TNS -216.9)
     - -1.43
     - the stage's final estimate

``repair_timing`` took 3,762 s, most of it in hold repair, which the
iteration limit does not bound; it stalled on the macros' BIST inputs. The
incremental route that follows the repair detoured the repaired nets again,
and gave back 1.6 ns of the 3.7 ns gained. Repair at global route cannot
close the top while the strip's middle stays congested; the ECO on the
extracted routed top is the next repair.

Top-13's detailed route started at 03:33 on 10 threads from 42,000 markers or
so after its first pass, and was at 193 markers in its 12th iteration at 04:40;
it had not ended when this record was written, so the top's ECO and finish have
not run on it.

ECO on top-10's routed top
--------------------------

``build/top10eco`` runs the ECO stage (``flow/common/eco.tcl``, as committed)
on top-10's routed database, on 4 threads, to try it at the top's size. Two
faults stopped its first attempts and are fixed in the stage: the legaliser
found no room for 350 cells among the locked cells and decap (DPL-0036), and
a delay cell on a slice input of a port's net failed (RSZ-3017). Its first
round read, on the flow's extraction::

    eco before: setup -2.330 ns, hold -1.174 ns, slew violations 1735, capacitance violations 46
    eco after setup repair: setup -0.926 ns, hold -1.174 ns, slew violations 287, capacitance violations 34
    eco: 44895 of 47398 decap cells back in place
    eco: 18251 nets and their neighbours, 59362 in all, routed again

Hold repair there inserted 157 buffers for 1,491 endpoints. Rerouting 59,362
nets is nearly the whole top: the detailed router began from 105,259 markers
and was in its second pass at 04:40, so the round's routed result is not known.

Global route: layers by resistance, and room on the upper layers
----------------------------------------------------------------

Top-13's detoured nets were mostly on Metal2 and Metal3 (2.5 and 1.5 ohm per
um in the flow's layer table, against 0.63 on Metal4, 0.68 on Metal5 and
about 0.01 on TopMetal1), and TopMetal1 carried 5% of its tracks. Each run
below is the router alone on top-13's tree (``4_cts.odb``), timed on its
parasitics before any repair (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Run
     - Router settings (beside top-13's)
     - Overflow
     - Wire (m)
     - Setup (ns)
     - Hold (ns)
     - TNS (ns)
   * - top-13
     - as committed then
     - 129
     - 8.72
     - -5.12
     - -2.19
     - not read
   * - top-13a
     - ``-resistance_aware -critical_nets_percentage 30``
     - 158
     - 8.78
     - -2.47
     - -0.72
     - -738.4
   * - top-13b
     - as top-13a, and Metal4 at 0.15, TopMetal1 at 0.0
     - 108
     - 8.41
     - -1.76
     - -0.14
     - -337.2
   * - top-13c
     - ``-use_cugr``
     - 15,236 (wire)
     - 8.96
     - -4.21
     - -2.06
     - -210.0
   * - top-13d
     - clock nets on Metal4 to TopMetal1 only
     - 168
     - 8.77
     - -4.34
     - -1.34
     - -676.4
   * - top-13e
     - as top-13b, and clock nets as top-13d
     - 130
     - 8.43
     - -1.66
     - -0.14
     - -171.4
   * - top-13f
     - as top-13b, and the slices' open edge strips obstructed (commit 4ce5053)
     - 162
     - 8.19
     - -1.56
     - -0.34
     - -276.3

With the least-slack 30% of nets on the low-resistance layers and the upper
layers' room freed (top-13b), TopMetal1 carried 16% of its tracks and the
hold misses at the SRAMs' BIST inputs nearly went: they came from the SRAMs'
clock nets. Those nets are still detoured in every run: in top-13, 95 of the
3,446 clock nets were routed longer than 1.5 times their half-perimeter plus
100 um (a 790-um net of the SRAM tree as 4.63 mm), and 97 in top-13d, so
moving the clock to the upper layers shortened no detour; the lower
resistance is what helped. Top-13e gained some TNS over top-13b for 22 more
overflows. The second router (top-13c) ignores the layer capacities and
overflowed everywhere. Top-13b's settings are in the flow. Top-13f is the
global route of the flow as it now stands: the 48 obstructions over the
slices' edge strips (``flow/swp_group/slice_edges.tcl``) cost 54 overflows
and 0.2 ns of hold against top-13b and gained 0.2 ns of setup (with 0.22 m
less wire); no top has been routed further with them.

Top-14: the flow with those settings
------------------------------------

Top-14 takes top-13's tree (the same synthesis, placement and tree) through
the global route stage of commit b762c75, on 8 threads. The router's result
equals top-13b's (108 overflows, 8.41 m); ``repair_design`` then found 198
slew and 13 capacitance misses and put in 151 buffers, and the setup repair
took 141 s::

    worst slack max -0.17
    worst slack min -0.21
    tns max -0.85

against -3.02 ns, -1.43 ns and -216.9 ns in top-13. The hold misses left
(about -0.2 ns at the fast corner) are a packer-to-engine path, the register
bridge's captured address, and the link ports' inputs to the slices
(``rx_a_data`` to ``u_slice1``, -0.146 ns), whose nets join the port straight to
the slice pin across the core margin and take no cell (they are
dont_touch, ``flow/swp_group/link_ports.tcl``); that one can only be mended
inside the slice. The slice's SDC gives its link inputs a minimum delay of
0.0 ns from the slice's own mean clock arrival, so its hold repair leaves the
link inputs no margin; a negative minimum there would keep one. The router's guides put 501 mm of wire on the clock nets
against 534 mm in top-13, and 64 of them run longer than 1.5 times their
half-perimeter plus 100 um (95 in top-13).

The detailed router started from 41,636 markers, was at 236 after 10 passes
and 109 after 20, and ended its 64 passes with 6 markers after 2 h 37 min
(9,582 s). The flow's antenna check then found 264 violations; the router's
passes after the diodes began from 12,857 markers, held one worker thread in
their 26th pass for about 40 minutes, and ended after 1 h 29 min with 8
markers. A second antenna check found 11 violations, and its reroute was at 10
markers when this record was written, so top-14's ECO, finish and sign-off
have not run.

Top-15, top-15b and top-16
--------------------------

Top-15 and top-15b take top-13's tree (as top-14 did) through the global
route stage as committed, with the obstructions over the slices' edge strips;
their router result is top-13f's (162 overflows, 8.19 m, -1.56 ns setup and
-0.34 ns hold before repair). Top-15 also repaired antennas at global route,
with the flow's 30% margin: 295 nets broke the rule, one round put in 143
diodes, and the router's incremental pass after them had run for over 50
minutes, in its maze routing, when it was stopped. Top-15b is the stage
without that repair (commit a857e9b's). Its setup repair ended at -1.10 ns on
one endpoint (``u_fabric.g_bank[4].u_bank.address[4]``, TNS -3.0 ns), and the
incremental route after it left::

    worst slack max -1.44
    worst slack min -0.60
    tns max -10.21

The worst path runs from a port register of the crossbar through a NAND and
a chain of five fanout buffers (``sg13g2_buf_1`` and ``_2``, slews of 0.3 to
0.8 ns) to bank 4's address register; on placement estimates it has +1.34 ns,
so about 2.4 ns come from the router's wire. Top-14, from the same tree
without the strips, read -0.17 ns there.

Top-16 is the top rebuilt from synthesis against slice-11's views (the slice
with hold margin on its link ports), through the tree and the committed
global route stage, on 3 threads. The tree put the slice pins at 2.562 to
2.565 ns, with a target of 3.989 ns for flops and 3.739 ns for macros. Global
route: 133 overflows, 8.42 m, -1.14 ns setup and -0.20 ns hold before
repair; after ``repair_design`` (187 slew and 11 capacitance misses, 148
buffers) and setup repair (81 s)::

    worst slack max -0.04
    worst slack min -0.21
    tns max -0.06

The router's overflows lie in the middle of the channel between the bank rows
(x 1,000 to 1,800 um, y 1,500 to 1,800 um), where the crossbar meets all
eight banks; in top-15b's detailed route the markers after 10 passes (433)
were nearly all there and over bank 5's pin edge (x 1,200 to 1,600 um, y
1,400 to 1,600 um, shorts on Metal4 and Metal5), as in top-14. The
descriptor and free-list SRAMs stand 20 um under banks 5 and 6, so between
y 1,256 and 1,532 um the strip's middle has no room for vertical wires below
Metal5 except the 94-um gap between them.

Top-15b's detailed route ran with the router's antenna rounds off (the flow
of commit 5c3f089 leaves antennas to the ECO), on 8 threads: 47,597 markers
after pass 0, 433 after 10, 86 after 20, 25 after 36, and 4 at its end, after
3 h 0 min (391% of one core on average: the late passes work on few
regions). The 4 are Metal5 shorts with the VDD strap over bank 5's pin edge
(y 1,525.8 to 1,528.0 um), as in top-14; one is ``u_fabric.bank_address[63]``
from an OR gate in the channel at (1,398, 1,557) um to bank 7's address
register, which the placer put between banks 5 and 6 at (1,773, 1,448) um,
1,000 um from its bank. The antenna check found 275 nets over the rule.

Top-15bn: sign-off without the ECO
----------------------------------

Top-15bn is top-15b's routed top taken through the finish with no ECO round
(the steps of ``flow/flow.mk``'s ``6_final.gds`` run by hand, as make would
otherwise have rebuilt slice-10's ECO under the ECO script of commit
5c3f089), with slice-10 inside. ``signoff run signoff/swp_group.toml -j 7
--out build/signoff_top15bn``:

.. list-table::
   :header-rows: 1

   * - Item
     - Top-15bn
     - Top-10
   * - Setup, slow (ns)
     - -2.662, 1,691 endpoints, TNS -1,065
     - -3.050, 2,168 endpoints
   * - Hold, slow / typical / fast (ns)
     - -0.734 / -0.702 / -0.640
     - -1.337 / -1.145 / -0.983
   * - Removal, fast (ns)
     - -0.074, 6 endpoints
     - -0.028, 1 endpoint
   * - Slew / capacitance misses, slow
     - 42 (3.21 ns against 2.507) / 67 (SRAM outputs up to 105 fF against 64)
     - 53 / 69
   * - Fanout, port skew, trunk supply pins
     - pass
     - fail
   * - Port buffers
     - 152 link ports with no buffer at the top
     - not recorded
   * - Antenna
     - 275 nets
     - 0
   * - IR drop, VDD / VSS (%)
     - 7.41 / 4.36, against 1
     - not run
   * - Router shorts / LVS shorts
     - 4 / 2
     -
   * - DRC (the kit's deck)
     - passes, 0 violations (1 h 43 min)
     -
   * - Clock, slow: mean arrival / skew figure / port skew (ns)
     - 4.149 / 2.059 / 0.305
     - 6.361 insertion / 2.342 skew / 0.593
   * - Power (mW)
     - 263.6
     -
   * - Verdict
     - SIGNOFF FAIL: 21 passed; failed grid, routing, antenna, lvs, clocks, electrical, record; open mutants, ir, slack
     -

The worst setup path runs from a crossbar stream register
(``u_fabric.stream_first[3]``) to a packer's clock-gate copy; the worst hold
from an engine's read data to the register bridge's captured address, whose
scan input takes it (``SCD``). The drop is worst in the middle of the slices
at the south edge, 1,950 um from the five TopMetal2 taps on the north edge.
Grid and clocks fail only on pending rows that nothing fails under any more
(the trunk buffers' supply pins, port skew), and record because the run was
not recorded; those rows are removed.

Slice views without driving cells
---------------------------------

``write_timing_model`` counts a port's driving cell into every arc from that
port. The slice's SDC gives every input, ``clk`` included, a ``sg13g2_buf_4``
driver, so the views carried the buffer's delay in every clock arc:

.. list-table:: Slice-11's views, new against old (first table entry)
   :header-rows: 1

   * - Corner
     - Clock-to-output and clock tree path (ns)
     - Hold constraints (ns)
     - Setup constraints (ns)
   * - slow
     - -0.183
     - -0.162 to +0.005
     - -0.005 to +0.162
   * - typ
     - -0.105
     - -0.093 to +0.005
     - -0.005 to +0.093
   * - fast
     - -0.060
     - -0.054 to +0.002
     - -0.002 to +0.054

So a slice output reached the top 0.06 ns sooner at fast than the old views
said, which hid hold misses at the top, and the slice's inputs were given up to
0.16 ns too little setup. ``flow/swp_slice/views.tcl`` writes each corner's view
from the final SDC with its driving cells left out (157 lines). Top-17 is the
first top placed against such views; its global route reads -0.29 ns of hold
after repair, against -0.21 ns on top-16 with the old views.

ECO with the changed nets first (eco-15)
----------------------------------------

Top-15b's ECO round routed its 13,560 changed nets again with every net that
shares a routing cell and layer with them, 56,731 in all, which is nearly the
whole top. Eco-15 repeated the round on the same database with the changed nets
routed alone first, the others keeping their wires as fixed obstacles. The
repairs matched top-15b's (setup -1.893 to -0.883 ns, 982 hold buffers). The
router's first pass ended with 108,783 markers, against 59,190 in the first
pass of a whole detailed route, so the changed nets cannot be routed round
wires that stay. The run was stopped and the option was not kept. The top's
ECO has to change far fewer nets, which means closing timing before detailed
routing: the global route repair of top-16 and top-17 reads within 0.04 ns of
setup.

Top-16's detailed route
-----------------------

Top-16's detailed route came down to 87 markers at its 18th pass, rose to 211
by the 23rd, and in the 24th stopped at 40% with one thread busy and no
output for over 20 minutes, on 7 threads in one session and on 8 in the next.
Both runs were stopped; top-16 has no routed database. Top-17, with the new
grid and 12 global route overflows, took its place.

Top-17 and top-17a: the new grid routed
---------------------------------------

Top-17 was rebuilt from synthesis against slice-12's views with the new power
grid (commit 14fbd8e's flow). Its global route had 12 overflows, and its
detailed route ended with no marker after 1 h 2 min on 7 threads
(50,306 markers after the first pass, 7 by the ninth). It left 299 antenna
nets. Top-17a is top-17 with one antenna round of
``flow/swp_group/drt_antennas.tcl``: 546 diodes, then the router again, which
ended with no marker and no antenna violation. Both were finished without the
ECO stage.

.. list-table:: Sign-off (``signoff run signoff/swp_group.toml -D build=FOLDER --record``)
   :header-rows: 1

   * - Item
     - top-15bn (old grid)
     - top-17
   * - Setup, slow (ns)
     - -2.662 (1,691 endpoints)
     - -3.223 (1,624 endpoints)
   * - Hold, slow / typ / fast (ns)
     - -0.734 / -0.702 / -0.640
     - -0.506 / -0.455 / -0.416 (93 / 159 / 254 endpoints)
   * - Removal
     - -0.074 ns
     - passes
   * - Slew / capacitance misses at slow
     - 42 / 67
     - 34 / 72
   * - Router markers, LVS
     - 4 shorts; 2 LVS shorts
     - none; LVS passes
   * - Antenna nets
     - 275
     - 299 (top-17a: none by the router's check)
   * - IR drop, VDD / VSS
     - 7.41% / 4.36%
     - 0.63% / 0.59%
   * - DRC (the kit's deck)
     - passes
     - passes (1 h 31 min)
   * - Power (mW)
     - 263.6
     - 263.6
   * - Clock, slow: mean arrival / skew figure / port skew (ns)
     - 4.149 / 2.059 / 0.305
     - 4.231 / 1.670 / 0.343
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL: 23 passed; failed routing, IR, LVS and slack, routing, IR and LVS only on rows of
       top-15bn's misses that nothing fails under any more, and slack on setup, hold and such a row
       (removal); open mutants, antenna, electrical

The worst setup path runs from a packer's ``hit_last`` to bank 0's address
register. On it an ``a21o_1`` under bank row M drives an inverter above the
row through 2,031 um of wire for 386 um between the two cells (474.6 fF,
2.16 ns, then 1.92 ns in the inverter's eight loads). The SRAMs of row M
block Metal1 to Metal4, so a net that crosses the row has to use its gaps or
TopMetal1. The global route already took that net the long way (232 guide
boxes in 5_1_grt.odb: east and south to y = 1,037 um, then north again past
the row), so the routes match. The estimate differs. ``scripts/layer_caps.py`` fits
each layer's capacitance per um to sign-off's typical extraction of top-17
(30,453 routed nets of 20 um and more, median error about 10%):

.. list-table:: Capacitance per um, fF
   :header-rows: 1

   * - Layer
     - Fit
     - Median of nets mostly on the layer
     - The flow (kit's ``setRC.tcl``, TopMetal1 from the LEF)
   * - Metal2
     - 0.070
     - 0.152 (1,210 nets)
     - 0.169
   * - Metal3
     - 0.188
     - 0.201 (5,799)
     - 0.183
   * - Metal4
     - 0.175
     - 0.188 (319)
     - 0.166
   * - Metal5
     - 0.198
     - 0.221 (2,720)
     - 0.086
   * - TopMetal1
     - 0.098
     - 0.149 (49)
     - about 0.11

Metal5 carries 2.3 to 2.6 times the flow's value, and the global router puts
the least-slack nets on Metal4 and above. With the flow's values the worst
net comes to about 260 fF, against 424 fF extracted at typical and 477 fF at
slow, where sign-off scales capacitance by 1.12. The flow's Metal5 value must
be corrected before repair at global route can be trusted; not done yet. A
first try (top-17rc: top-17's tree, global route with Metal5 at 0.198 and
TopMetal1 at 0.12 fF per um) read -1.82 ns before repair where top-17 read
-1.38 ns; it was stopped there to leave memory to top-17a's sign-off. The hold misses are scan inputs fed from
registers nearby; the flow repairs hold after the tree but not at global route.

Top-17a's sign-off ended SIGNOFF OPEN: 27 checks pass, among them DRC
(1 h 26 min), LVS, routing, antennas and IR (0.63%); open are slack and
electrical (setup -3.253 ns, hold -0.507 ns, 35 slew and 76 capacitance misses
at slow) and the mutants' ``tool:`` row. Its first run was killed for memory
beside top-17's DRC: two top sign-off runs do not fit in 47 GB.

The project's scripts on top-17 (``make -f scripts/signoff.mk`` with the
top-17 and slice-12 runs): flat timing reads what sign-off reads (-3.223 ns
setup, -0.506 ns hold at slow); the level IR sum is 0.80% on VDD and 0.74% on
VSS at 1.25 times peak, against 2%; channels, spares (120 groups, farthest
131.9 um), decap (50.0% of the free row area) and port buffers pass. The clock
script fails: the routed tree brings the slice pins 2.92 to 3.20 ns after the
block pin (budget 2.5), 0.281 ns apart (0.15), and the latest sink at 5.739 ns
(5.1), with 2.128 ns block-wide skew (0.7). The netlist simulations of
top-17a's final netlist pass: 21 scan chains shift, no control output is
unknown after reset, and MBIST passes on all 18 macros.

Top-18: sign-off's layer values at global route
-----------------------------------------------

``flow/swp_group/layer_rc.tcl`` gives the top's global route each layer's
capacitance per corner: the medians of the table above (Metal2 keeps the kit's
0.169 fF per um), times 1.12 at slow and 0.88 at fast, as sign-off's
extraction scales them, with the kit's resistances. ``grt.tcl`` now repairs
design rules with a 20% margin, setup with 0.2 ns and hold with 0.1 ns, each
followed by an incremental route. Top-18 is top-17's tree (``4_cts.odb``)
through that stage (8 threads, 59 min) and the committed detailed route,
antenna and finish steps (commit 7f15bc6):

.. list-table:: Top-18, slow corner
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Global route, before repair
     - -3.04
     - -0.27
     - top-17 read -1.38 here with the kit's values; sign-off of top-17a -3.25
   * - After design-rule repair and setup repair
     - -0.76
     - -0.40
     - 1,669 slew and 195 capacitance misses against the SDC's 1.0 ns repaired
       (1,402 buffers); setup repair stalled at -0.47 on a packer's
       ``odd_pending``
   * - After hold repair (final)
     - -1.05, TNS -239
     - -0.05
     - 13 overflows at the first route
   * - The result routed afresh (analysis)
     - -1.30, TNS -217
     - -0.14
     - 785 clk endpoints fail: engine slot words 176, packers' pending bytes
       122, bank read data 64

The detailed route took 1 h 45 min on 9 threads to no marker (its last passes
ran on one or two workers), and the antenna rounds left no violation.

Sign-off of top-18 (``signoff run signoff/swp_group.toml -D build=build/top18
--record``, 8 jobs, 1 h 45 min) ended SIGNOFF FAIL: 27 checks pass, among them
DRC (1 h 36 min, 0 violations), LVS, routing, antennas, grid and IR (0.63% on
VDD, 0.60% on VSS); slack failed on a removal miss that was not on the pending
list (a row now), and setup, hold, slew, capacitance and the mutants' ``tool:``
row are open:

- setup -1.177 ns at slow, 603 of 21,047 endpoints, TNS -185.7 ns (top-17a:
  -3.253 ns, 1,642 endpoints); the worst from ``u_fabric.stream_first[3]`` to
  packer 0's ``odd_pending[6]``;
- hold -0.456 ns at slow, -0.455 at typical, -0.412 at fast (22 to 151
  endpoints): slice outputs such as ``u_slice1/cfg_rdata[0]`` into
  ``u_config.read_data_in``, captured through top-17's tree, whose leaf net
  ``clkbuf_6_2_0_clk_top_1_out_regs`` carries 520 fF (0.60 ns, then 0.75 ns
  in the next leaf): the capture clock arrives at 5.89 ns against the slice
  pin's 2.81 ns;
- removal -0.098 ns at fast, 4 endpoints: the bridge clock's reset
  synchroniser into ``u_bridge.captured_address``, behind the same leaves;
- slew: one pin, ``wire7088/A`` at 2.558 ns against 2.507 (top-17a: 35);
- capacitance: one pin at each corner, the descriptor SRAM's ``A_DOUT[31]``
  at 139.4 fF at slow against 64 (top-17a: 76 pins at slow).

The project's own timing of the routed top-18 database (OpenRCX with the
platform's rules, capacitance scaled by 1.12 at slow and 0.88 at fast as
sign-off scales it, the flow's SDC; ``build/top18/ana2``, not committed) read
-1.18 ns setup, -0.46 ns hold and TNS -185.8 ns, as sign-off does, so a routed
database can be judged in about ten minutes before its sign-off.

The nets that cross bank row M (wall-E1, wall-E2: analysis of top-18's
guides, and global routes of top-17's tree at 3 threads): row M spans 87% of
the strip, its five gaps 94 um wide; the descriptor and free-list SRAMs sit
right below banks 5 and 6, so that between x = 1,059 and 1,762 um Metal1 to
Metal4 are blocked over 276 um of height. 507 nets cross the row (69 of them
clock nets; 277 of the signal nets are repair's buffers). Over the banks
themselves the layers are mostly free (TopMetal1 24 to 44% used, Metal5 1 to
16%); the layers that bind are Metal5 (93 to 94%) and Metal3 (85 to 89%) in the
channel and the queue region between x = 1,000 and 1,800 um, where the
router's overflows all lie, horizontal. A typical detour (net19221, 445 um
across) went down to y = 1,008 um, west to the first gap, up to the die's top
edge and back: 2,683 um. Crossing nets carried 105 mm of guide beyond their
bounding boxes. Lower adjustments on the layers that bind:

.. list-table:: Global route of top-17's tree, slow corner
   :header-rows: 1

   * - Run
     - Adjustments Metal3 / Metal4 / Metal5
     - First route overflow
     - Before repair, setup
     - Final setup / hold / TNS (ns)
   * - top-18
     - 0.25 / 0.15 / 0.15
     - 13
     - -3.04
     - -1.05 / -0.05 / -239
   * - wall-E1
     - 0.25 / 0.05 / 0.05
     - 0
     - -1.90
     - -1.01 / -0.01 / -33.2
   * - wall-E2
     - 0.15 / 0.05 / 0.05
     - 0
     - -1.59
     - -0.57 / +0.10 / -21.3

Routing the same result afresh moved the worst slack by 0.5 to 1 ns either
way (wall-E1 -0.54, wall-E2 -1.65), depending on whether a few crossing nets
turn back; TNS is the steadier figure. Some crossing nets still detour (in
wall-E2's fresh route an ``a21o_1`` drives 392 fF through 1,714 um for 541),
mostly repair's buffers just under the descriptor SRAM with loads above bank
5; why the router turns them back there is not found. The committed
adjustments are wall-E2's.

Top-20 is the third clock tree (clock-B, runs/top_clock.rst) through global
route with wall-E2's adjustments (5 threads): no overflow at the first route,
-1.63 ns before repair, and -0.41 ns setup, +0.10 ns hold and TNS -18.2 ns
after it. Its detailed route converged far more slowly than top-18's: 72,303
markers after the first pass as before, but 5,030 after the fourth (top-18:
1,744), and its last passes ran on one worker; restarted on 13 threads, it
took 4 h 24 min to no marker. The three antenna rounds put in 393, 5 and 2
diodes (235 nets, then 4, then 1) and left one net over. The project's own timing of the routed database (as for top-18 above,
``build/top20/ana``) read:

.. list-table:: Top-20 routed, own timing (OpenRCX, sign-off's scaling)
   :header-rows: 1

   * - Figure
     - Top-18
     - Top-20
   * - Setup WNS / TNS (ns)
     - -1.18 / -185.8
     - -0.50 / -9.84
   * - Hold WNS (ns)
     - -0.46
     - +0.01

The setup misses are now the banks' own input registers (``address``,
``enable``, ``write_data`` and ``read_data`` of ``u_fabric.g_bank[*]``,
-0.50 ns at bank 3's ``address[7]``) and two queue clock gates, the 20
worst of the core clock; the packers' pending bytes, top-18's worst, are not
among them. Hold is met by 0.01 ns, where top-18's misses lay behind the old
tree's lengthened leaves.

Sign-off of top-20 (``signoff run signoff/swp_group.toml -D build=build/top20
--record``, 8 jobs, 1 h 50 min) ended SIGNOFF FAIL with 26 checks passing,
among them DRC (0 violations, 1 h 41 min), LVS, routing, IR (0.61%) and power
(256.8 mW). Slack, electrical and antenna failed, on the misses below and on
the pending rows for hold, removal and slew, which nothing failed under any
more (removed since); mutants stayed open. It read setup -0.478 ns at slow in func and mbist, 103 of 21,047 endpoints, 11.66 ns
in all, the worst from packer 3's ``hit_last`` to bank 3's ``address[7]``;
hold and removal met at every corner and mode; slew met; capacitance over at
two cells' outputs (``_44363_/X`` 345.7 fF, ``_69241_/X`` 330 fF, against
300); one antenna net over (net17372 on Metal4, ratio 374.45 against 200).

The ECO on the routed top (``flow/common/eco.tcl``) had been off since
top-15b, where one round edited so much that routing it again was a whole
detailed route. It now reads the extraction with sign-off's capacitance
scaling per corner, holds nets to the Liberty's slew limits in place of the
flow SDC's 1.0 ns, repairs setup by sizing and pin swaps only, buffers a net
that repair leaves over a limit at its driver, and routes again only the
edited nets and the nets with Metal1 or Metal2 guides in the routing cells of
an edited cell or a router marker:

.. list-table:: ECO rounds on routed tops
   :header-rows: 1

   * - Run
     - Input
     - Setup before / after sizing (ns)
     - Endpoints
     - Edits
     - Nets routed again
   * - eco-21
     - top-18
     - -1.177 / -0.807
     - 606
     - 559 resized, 141 pin swaps, 357 hold buffers, 48 slew and macro-input
       buffers
     - 7,310 edited and 13,677 neighbours (45,724 with every net along the
       edited nets' guides)
   * - eco-22
     - top-20
     - -0.478 / -0.065
     - 118, then 10
     - 98 resized, 37 pin swaps, 9 hold buffers, 34 slew, fanout and
       capacitance buffers, 9 macro-input buffers
     - 568 edited and 7,830 neighbours
   * - eco-23
     - top-20
     - -0.478 / -0.065
     - 118, then 10
     - as eco-22
     - 568 edited; every other net keeps its wires and guides
   * - eco-24
     - top-20
     - -0.478 / -0.065
     - 118, then 10
     - 98 resized, 37 pin swaps, 33 fanout buffers (repair_design), 2
       driver buffers, 1 macro-input buffer
     - 394 edited; every other net keeps its wires and guides
   * - eco-25
     - top-20
     - -0.478 / +0.002
     - 118, then 0
     - 95 resized, 29 pin swaps, 2 driver buffers, 1 macro-input buffer
     - 352 edited; every other net keeps its wires and guides
   * - eco-26
     - top-20
     - -0.478 / +0.002
     - 118, then 0
     - as eco-25; routed -0.855 ns
     - 352 edited, as eco-25
   * - eco-27
     - eco-26
     - -0.859 / +0.002
     - 43, then 0
     - 1 driver buffer (-0.472 ns after it), 16 resized, 9 pin swaps, 1
       macro-input buffer; routed -0.126 ns
     - 67 edited
   * - eco-28
     - eco-27
     - -0.126 / +0.100 (target +0.1)
     - 24, then 0
     - 78 resized, 25 pin swaps
     - 208 edited

Eco-21's detailed route ran like a whole one (first pass 26 min on 12
threads, 112,735 markers, 37,399 after the second) and was stopped. The
capacitance misses of top-20 (2 pins) were repaired by repair_design itself,
so the driver buffers did not act there.
Eco-22's route (6 threads) left 50,789 markers after its first pass, then
8,167, 6,393, 2,553, 1,698, 1,282, 1,045, 862 and 685, where its passes end
(``SWP_ECO_ROUTE_ITERATIONS``, 8). Routing the 511 marked nets and their
1,488 neighbours again the same way left 21,715 markers after its first pass,
and the run was stopped. 656 of the 685 markers lay within x 1,000-1,800 um
and y 1,400-1,800 um: bank 5 and the channel north of it, up to bank 1.

The router takes a routed net's wires as its starting route and can move
them while it clears markers, as long as the net keeps its guides. On the
platform's gcd, routed by the stock flow and routed again untouched
(``scripts/eco_route_probe.tcl``), it read 24 markers for three passes and
none after the fourth, with 9,168 um of wire against the flow's 9,167; with
the wires of 43 nets destroyed first it ended with no marker as well. So the
round now destroys only the edited nets' wires and leaves every other net
its wires and guides (``SWP_ECO_NEIGHBOURS=keep``). Eco-23, eco-22's edits
with that route on 12 threads, left 11,624 markers after its first pass
(6 min, where eco-22's took 28 min on 6 threads), then 2,956, 2,489, 1,753,
1,255, 1,048, 961, 866, 638 and 604 after the tenth, the late passes waiting
on one worker for 10 to 15 minutes each; it was stopped to give eco-24 the
threads.

Eco-24 took the top's own margins: hold 0.01 ns (the round read +0.026 ns at
fast where sign-off read +0.026), no slew or capacitance margin, since the
round reads sign-off's scaled extraction, and macro inputs above 0.6 ns only
(one, the queue SRAM's BIST enable at 0.72 ns). It edited 711 cells and
routed 394 nets again on 8 threads: 6,774 markers after the first pass,
1,375, 1,083, 485, 336, 234, 143, 139, 82, 28, 1, 1 and none after the 13th
(1 h 10 min). Its first antenna round put in 21 diodes for 11 nets and routed
181 nets again to no marker in 7 minutes; the second, 3 diodes for 2 nets,
routed 25 in 4; then no antenna net was left. The finished database read
worse, though (own timing on the flow's extraction scaled as sign-off scales
it, ``build/top20eco2/ana``): setup -1.49 ns, TNS -300.6 ns, 406 endpoints,
hold +0.01 ns, 55 slew and 8 capacitance misses. The worst path runs through
``fanout20402``, a ``sg13g2_buf_2`` that the round's repair_design put in:
it drives 462 fF at a 1.44 ns slew. repair_design found 23 fanout misses,
which sign-off does not see, since the flow's timer counts antenna diodes as
fanout, and it placed its 33 buffers on wire-load estimates, as the round
has no parasitics for the nets that it makes (EST-0027). The sizing's own
reading, -0.065 ns, was blind to the same nets. The round now leaves
repair_design out on the top (``SWP_ECO_REPAIR_DESIGN = 0``), and the
driver buffers take the two capacitance misses.

Eco-25 is the committed round: eco-24 without repair_design, on 12
threads. Its sizing read +0.002 ns (95 cells, 29 pin swaps), with the same
blindness to the three new nets; it edited 531 cells and routed 352 nets
again: 6,622 markers after the first pass, then 1,601, 1,189, 631, 456, 300,
265, 201, 50, 47, 30, 18, 17, 14, 14, 14 and none after the 17th (1 h
50 min, the 17th pass about 40 minutes on one worker). Its first antenna
round put in 8 diodes for 7 nets and routed 82 nets again: 775, 148, 116,
68 and 63 markers after five passes, the fourth and fifth about 30 minutes
each on one worker; the session that ran it ended during the sixth pass (22
markers), so eco-25 was not finished. Every route of the top, the full one (top-20,
4 h 24 min) and each ECO's, ends in passes where one worker runs for 10 to
60 minutes, and the markers of eco-22 lay at bank 5 and north of it.

The round's own antenna rounds route again every net that a diode joins or
whose cell it moves, with every wire removed: at the hotspot that costs the
long passes above. The top's ECO now ends after its route
(``SWP_ECO_ANTENNA_ROUNDS = 0``) and saves its database, and the flow's own
antenna rounds (``flow/swp_group/drt_antennas.tcl``, the same script as after
the full route) follow on it, with the filler cells taken out for the diodes
and put back after. Those keep every wire: ``repair_antennas`` puts in the
diodes, and the router starts from the routed database. On top-20's routed
and filled database (ant-26, 3 threads) one such round put in a diode for the
one antenna net that top-20's sign-off found, left no marker after 7 minutes
and no antenna net.

Eco-26 is eco-25 again, on the same 12 threads, with its route saved before
the antennas. Its sizing and route repeated eco-25's figures pass for pass
(6,622 markers after the first pass, none after the 17th; 1 h 58 min for the
round). One antenna round followed: 8 diodes for 7 nets, no marker after
10 minutes, no antenna net. The finished database timed at -0.86 ns
(own timing, 40 endpoints, TNS -3.92 ns), and sign-off (top-21, below) read
the same. The worst path runs through ``_43953_`` (``sg13g2_a21o_1``), whose
net ``_06549_`` the route took from 97 fF to 368 fF: 421 fF at the pin with
sign-off's scaling, a 2.66 ns slew and 1.9 ns of delay, and 1.75 ns more in
the inverter behind it. The net's wire was routed again since one of its
cells was edited, and the router took it round the crowded channel. It is
the round's one capacitance miss and its four slew misses. Of the 65,517
nets in both extractions, 20 grew by more than 20 fF, and six by more than
90 fF. The sizing cannot see this before the route: it reads the old
wires.

Top-21 is eco-26's sign-off (``signoff run signoff/swp_group.toml -D
build=build/top20eco4 -j 8 --out build/signoff_eco26``, without
``--record``, with top-20's pending rows): setup -0.855 ns, 40 of 21,047
endpoints, 3.914 ns in all; hold met; no antenna net (the antenna row failed
as stale); capacitance 1 pin (``_43953_/X``, 421 fF at slow, 377.3 at typ,
333.7 at fast, against 300); slew 4 pins (``_43955_/A`` 2.819 ns against
2.507 and the other loads of ``_06549_``). Routing, LVS, IR, power, gate simulation
and the other checks that had run by then passed; mutants stayed open. The
run was stopped during its DRC, once eco-27 was ready, to give its threads to
eco-27's sign-off.

Eco-27 is a second round on eco-26's routed database before its antennas
(``build/top20eco5``, 6 threads): it read -0.859 ns, buffered ``_43953_``
with the driver buffer (-0.472 ns), and its sizing read +0.002 ns (16 cells
resized, 9 pin swaps); it edited 31 cells and routed 67 nets again.
Its route left 1,261 markers after the first pass, then 234, 193, 127, 81,
65, 65, 7, 2 and one for fourteen passes, and none after the 24th (52 min;
57 min for the round). The antenna round put in 6 diodes for 5 nets and
routed to no marker in 17 minutes, with no antenna net left. Own timing of
the finished database: setup -0.13 ns, 24 endpoints, TNS -1.68 ns, hold
+0.01 ns, no slew or capacitance miss. No net grew by more than 30 fF in
the route (``bank_5.bist_enable``, the macro-input buffer's net, by 29.6),
so the 0.13 ns between the sizing's reading and the routed one is not
explained by detours; the sizing's pin swaps, whose old parasitics no
longer fit the swapped pins, are one cause not yet checked. The worst path
runs from packer 1's ``cell_waiting`` through the crossbar to packer 0's
``odd_pending[6]``, 30 cells; two of them, ``_42100_`` and ``_48246_``
(``sg13g2_nand3_1``, the family's only size), take 0.76 and 0.6 ns each to
drive about 40 fF of wire (eco-29 below).

Top-22 is eco-27's sign-off, the flow of this commit
(``group_eco_rounds = 2``): ``signoff run signoff/swp_group.toml -D
build=build/top20eco5 -j 8 --record``. Setup -0.126 ns at slow in func and mbist, 24 of 21,047
endpoints, 1.684 ns in all, the worst from packer 1's ``cell_waiting`` to
packer 0's ``odd_pending[6]``; hold and removal met; no slew, capacitance or
antenna miss; IR 0.63% (VSS) and 0.60% (VDD); LVS passes. The run ended SIGNOFF OPEN (not signed off) after
2 h 29 min: 27 checks pass, DRC among them (0 violations; its longest deck
took about 2 h beside eco-28's route, against 50 min on top-20), and slack,
electrical and mutants are open on their pending rows alone (setup, port
buffers, mutants); no check fails.

Eco-28 is a third round on eco-27's database before its antennas
(``build/top20eco6``, 6 threads), with the sizing's target at +0.1 ns
(``SWP_ECO_SETUP_MARGIN=0.1``, read by ``eco.tcl`` and not set in the
config): it read -0.126 ns before and +0.100 ns after its sizing (78 cells
resized, 25 pin swaps), edited 103 cells and routed 208 nets again (3,205 markers after the first pass).
Its route left 3,205 markers after the first pass and none after the 21st;
the antenna round put in 7 diodes for 6 nets and routed clean in 15
minutes. Own timing of that database: setup -0.17 ns, 20 endpoints, TNS
-2.21 ns, no slew or capacitance miss: worse than eco-27, though the sizing
had read +0.100 ns. The worst path is eco-27's (packer 1's ``cell_waiting``
to packer 0's ``odd_pending[6]``), with the same cells at the same sizes
and within 0.03 ns of the same delays, the two ``sg13g2_nand3_1`` stages
(0.76 and 0.6 ns) among them; so the round's timer read that path at least 0.27 ns
better than the routed database without any edit on it. Eco-28's log
warns of missing routes to 68 pins on 22 nets while the sizing runs
(EST-0026), so the round's timer estimates some nets again from incomplete
global routes once their cells change; eco-26's and eco-27's logs have no
such warning, so this does not account for eco-27's gap, whose cause is not
found yet. Eco-28 is not taken: the flow stays
at two rounds, and its finish was stopped.

Top-19 took clock-B's global route (14 overflows, the previous adjustments) to
the detailed route on 6 threads; it was stopped after 1 h 30 min with 31
markers left, once top-20 (the same tree with the committed adjustments)
promised more, to give top-20 the threads.

The two ``tool:`` rows were tried again on top-20 with signoff 1.6d
(``signoff run signoff/swp_group.toml -D build=build/top20 --only mutants``,
run mut-25, and ``--only electrical``, run elec-25): mutants caught 24 of 30
with the same six survivors (19, 21 and 25 still cut off in their proofs),
and port buffers counted the same 152 link ports.

Eco-29 is a third round on eco-27's database before its antennas
(``build/top20eco7``, 8 threads), the flow of this commit
(``group_eco_rounds = 3``, ``SWP_ECO_SIZE_ROUNDS = 3``). Its setup repair
is ``flow/common/eco_size.tcl`` in place of ``repair_timing``: sizing with
``replace_cell``, which keeps each net's extracted parasitics (on eco-27's
database a ``sg13g2_buf_4`` made a ``sg13g2_buf_8`` kept its 0.090 pF of
wire, and the slack read after it moved by the cell's own change alone),
each move judged on the worst endpoint below +0.02 ns and kept only if the
worst slack, the total negative slack, hold (floor 0.01 ns) and the slew and
capacitance counts do not worsen. Before any edit the round read -0.126 ns,
as top-22's sign-off did. On eco-27's finished database the same sizing
(probe, ``build/top20eco5/ana2``) found no size that helps the packers'
paths past -0.120 ns: ``_42100_`` and ``_48246_`` are ``sg13g2_nand3_1``,
which has no larger size, and no larger size of any other cell on those
paths gained them 1 ps. So the round then puts a ``sg13g2_buf_4`` beside the
output of each gate that no size helps and that takes over 0.45 ns on a
path still below the margin: those two, taking 0.633 and 0.594 ns. Those
buffers' nets have no extracted parasitics until the route, so the round
reads no slack after them.

The round resized 23 cells (wire buffers behind SRAM outputs to
``sg13g2_buf_16``, and gates on the queue manager's, buffer manager's and
packer 6's paths) and set aside 17 endpoints, the packers' paths among
them; it edited 27 cells and routed 295 nets again (not broken down into
the edited cells' nets and those that the incremental global route left
without wires; eco-27 routed 67 for 31 cells). Markers 2,155 after the
first pass, then 337, 216, 78, 33, 32, 32 and none after the 8th (1 h 12
min; the later passes on one worker, in the hotspot). The antenna round put
in 6 diodes for 5 nets and routed clean in 9 minutes, with no antenna net
left. Own timing of the finished database (``build/top20eco7/ana``, the
extraction scaled as sign-off scales it): setup +0.003 ns, no endpoint below
zero, hold +0.01 ns, no slew or capacitance miss. The worst path is now
packer 3's ``cell_end`` to packer 6's ``cell_count[2]``; packer 0's pending
bytes have moved off the top of the list.

The round's reading before its edits equalled sign-off's, where eco-27's
``repair_timing`` had read the packers' paths met with no cell on them
changed; ``repair_timing`` estimates the nets that it edits again, and that
is the likeliest cause of the earlier gap, though it was not traced net by
net.

Top-23 is eco-29's sign-off, the flow of this commit: ``signoff run
signoff/swp_group.toml -D build=build/top20eco7 -j 12 --record``, with the
setup row taken out of ``signoff/pending``, started at 04:23 UTC. It ended
SIGNOFF OPEN (not signed off) after 3 h 0 min, most of it in one DRC deck
(extra4, about 2 h 40 min; on top-22 the same deck took 2 h 14 min): 28 checks
pass, among them slack (setup +0.003426 ns, hold +0.025626 ns, every mode and
corner), DRC (0 violations; 862 KLayout rules and density), LVS, routing, antenna, IR
(0.63% VSS, 0.60% VDD) and power (256.83 mW); no check fails; electrical and
mutants are open on their ``tool:`` rows alone (152 link ports, 24 of 30
mutants, the same survivors). Its figures are recorded in ``runs/signoff.csv``.
A first attempt from the same database
stopped its power, IR, DRC, LVS and levels checks with an error, since the
run folder lacked the link to the slice's sign-off report
(``build/top20eco7/signoff/swp_slice``); its slack check had passed too.

The project's own scripts on top-23's netlist and extraction with slice-12's
inside (``make -f scripts/signoff.mk own-timing own-clock``, ``build/own_top23``):
flat timing meets setup by 0.003 ns (func and mbist at slow) and hold by 0.026 ns
(fast) in every mode and corner, with no endpoint below zero; the clock meets
its budget: latest sink 3.420 ns (5.1), skew 0.575 ns (0.7), slice pins 1.862
to 1.931 ns (2.5), 0.068 ns apart (0.15), top sinks against the slices 0.281 ns
(0.3).
