Runs
====

Every run of the flow that decided something, in order. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.24 ns of setup uncertainty, scan
flops in, wires estimated from placement, except slice-6, whose figures are
sign-off's on the routed and extracted slice. Cells are placed instances
without fill; area is their cell area. The DRC count is the router's and, for
slice-6, the kit's deck as sign-off runs it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 10 10 12 12 10

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - Cells / area (um2)
     - Record
   * - slice-1
     - swp_slice
     - placement
     - -0.248
     - -24.61
     - not run
     - not run
     - 17,806 synthesised
     - slice_placement.rst
   * - slice-2
     - swp_slice
     - placement
     - -0.188
     - -0.31
     - not run
     - not run
     - 20,544 / 332,329
     - slice_placement.rst
   * - slice-4
     - swp_slice
     - clock tree
     - +0.083 (+0.080 after the tree)
     - 0.00
     - +0.051
     - 0
     - 21,238 / 334,169
     - slice_placement.rst
   * - slice-5
     - swp_slice
     - clock tree, spares in
     - +0.073
     - 0.00
     - +0.051
     - not run
     - 22,649 placed
     - slice_routing.rst
   * - slice-6
     - swp_slice
     - GDS, sign-off (extracted)
     - +0.318
     - 0.00
     - -0.089
     - 0
     - 22,904 / 377,891; router 0, deck NW.b 3,060, pSD.b 27, density
     - slice_routing.rst
   * - top-1
     - swp_group
     - placement
     - -7.65
     - -4,583
     - not run
     - not run
     - 43,555 synthesised
     - top_placement.rst
   * - top-2
     - swp_group
     - global route
     - -4.263
     - -458.5
     - not run
     - 49,374
     - 55,717 / 1,006,789
     - top_placement.rst
   * - top-3
     - swp_group
     - placement
     - -1.156
     - -107.7
     - not run
     - not run
     - 56,404 / 1,017,917
     - top_placement.rst
   * - top-4
     - swp_group
     - global route
     - -1.037
     - -159.71
     - not run
     - 39,421
     - 56,490 / 1,019,205
     - top_placement.rst
   * - top-5
     - swp_group
     - placement
     - -0.903
     - -9.73
     - not run
     - not run
     - 57,677 / 1,022,977
     - top_placement.rst
   * - top-6
     - swp_group
     - placement
     - -0.595
     - -2.88
     - not run
     - not run
     - 58,283 / 1,029,540
     - top_placement.rst
   * - top-6-cts
     - swp_group
     - clock tree
     - -0.83
     - -2.17
     - +0.011
     - 242,686 (placement of top-6)
     - top-6 with 2,724 clock and 1,378 hold cells
     - top_clock.rst
   * - top-7
     - swp_group
     - placement
     - -1.830
     - -264.75
     - not run
     - not run
     - 59,316 / 1,046,281
     - top_placement.rst
   * - top-8
     - swp_group
     - placement
     - -0.280
     - -8.57
     - not run
     - 50,290
     - 61,051 / 1,059,359
     - top_placement.rst
   * - top-9
     - swp_group
     - global route of the placement
     - -0.188
     - -0.5
     - not run
     - 110
     - 58,179 / 1,047,569
     - top_placement.rst
   * - slice-7
     - swp_slice
     - GDS after ECO and fill, sign-off (extracted)
     - +0.336
     - 0.00
     - -0.013 (fast, one SRAM input)
     - 0
     - router 0; deck 68 fill-spacing markers
     - slice_routing.rst
   * - top-10
     - swp_group
     - GDS (without the top's fill), sign-off
     - -3.050 (sign-off; -0.200 after the tree)
     - -1,680 (sign-off)
     - -1.337 slow, -0.983 fast
     - 179
     - router 0, antennas 0; DRC not finished
     - top_clock.rst, top_routing.rst
   * - top-11
     - swp_group
     - global route (stopped at its repair)
     - -1.542 (placement), -12.30 (global route, before repair)
     - -456.5 (placement)
     - not run
     - 90
     - density 0.50; 9.25 m of global route wire
     - top_timing.rst
   * - top-11a
     - swp_group
     - global route of top-10's tree, with repair (stopped in hold repair)
     - -1.452 (global route)
     - -63.0
     - -0.973 when stopped
     - 179
     - 136 failing endpoints
     - top_timing.rst
   * - top-12
     - swp_group
     - global route (stopped at its repair)
     - -0.188 (placement)
     - -0.4
     - not run
     - 14,814
     - 555 SRAM registers moved; 10.55 m of global route wire
     - top_timing.rst
   * - slice-8
     - swp_slice
     - GDS after ECO and fill, sign-off
     - +0.341
     - 0.00
     - +0.051
     - 0
     - deck clean; one slew 0.598 ns
     - slice_routing.rst
   * - slice-9
     - swp_slice
     - GDS after ECO and fill, sign-off: SIGNOFF PASS
     - +0.334
     - 0.00
     - +0.051
     - 0
     - deck clean
     - slice_routing.rst
   * - top-13
     - swp_group
     - detailed route (stopped in its 15th pass, 144 markers)
     - -0.178 (after the tree), -5.12 (global route, before repair), -3.02 (after repair)
     - -216.9 (after repair)
     - -1.43 (global route)
     - 129
     - the flow of commit 4c650ac; 8.72 m of global route wire
     - top_timing.rst
   * - top-13a to top-13f
     - swp_group
     - global route of top-13's tree, router settings only
     - -1.56 to -4.34 (global route, before repair)
     - -171.4 to -738.4
     - -0.14 to -2.06
     - 108 to 168 (top-13c 15,236)
     - top-13b's settings taken into the flow; top-13f is the flow of commit 4ce5053
     - top_timing.rst
   * - slice-10
     - swp_slice
     - slice-9's routed slice, finish again with pin boxes snapped to the grid; sign-off: SIGNOFF PASS
     - +0.334
     - 0.00
     - +0.051
     - 0
     - deck clean
     - slice_routing.rst
   * - top-14
     - swp_group
     - detailed route and antenna rounds; stopped in its second antenna round at the end of a session, and lost
     - -0.17 (global route, after repair)
     - -0.85 (global route)
     - -0.21 (global route)
     - 108
     - top-13's tree, the global route stage of commit b762c75; detailed route 64 passes, 6 markers, 2 h 37 min
     - top_timing.rst
   * - slice-11
     - swp_slice
     - rebuilt from synthesis with a -0.3 ns minimum delay on the link ports; GDS, views, sign-off: SIGNOFF PASS
     - +0.326
     - 0.00
     - +0.035
     - 0
     - 23,027 placed; deck clean
     - slice_routing.rst
   * - top-15
     - swp_group
     - global route with antenna repair (stopped)
     - -1.56 (global route, before repair)
     - not run
     - -0.34 (global route, before repair)
     - 162
     - top-13's tree; 295 antenna violations, 143 diodes, then the incremental route ran over 50 minutes and was stopped
     - top_timing.rst
   * - top-15b
     - swp_group
     - detailed route (the router's antenna rounds off), ECO running at this record
     - -1.44 (global route, after repair); -1.893 (extracted, before the ECO)
     - -10.21 (global route)
     - -0.60 (global route); -0.733 (extracted)
     - 162
     - top-13's tree, the global route stage of commit a857e9b; 4 markers and 275 antenna nets after 3 h 0 min
     - top_timing.rst
   * - top-15bn
     - swp_group
     - top-15b finished without its ECO; sign-off: SIGNOFF FAIL
     - -2.662
     - -1,065 (1,691 endpoints)
     - -0.734 (slow), -0.640 (fast)
     - 162
     - slice-10 inside; IR drop VDD 7.41%, VSS 4.36%
     - top_timing.rst
   * - top-16
     - swp_group
     - rebuilt from synthesis against slice-11; global route; detailed route stopped twice at its 24th pass
     - -1.14 (global route, before repair), -0.04 (after)
     - -0.06 (global route)
     - -0.21 (global route)
     - 133
     - 8.42 m of global route wire; 87 markers at pass 18, 211 at pass 23, then one worker alone for over 20 minutes
     - top_timing.rst
   * - eco-15
     - swp_group
     - one ECO round on top-15b's routed top, its changed nets routed again without their neighbours first (stopped)
     - -1.893 (extracted, before), -0.883 (after setup repair)
     - not run
     - -0.733 (extracted, before)
     - 162
     - 13,560 changed nets; the router's first pass ended with 108,783 markers, against 59,190 in a whole route
     - top_timing.rst
   * - slice-12
     - swp_slice
     - slice-11 filled again, TopMetal2 fill clear of the top's new fingers; views without driving cells; sign-off: SIGNOFF PASS
     - +0.326
     - 0.00
     - +0.035
     - 0
     - figures as slice-11; deck clean
     - top_power.rst
   * - top-17
     - swp_group
     - rebuilt from synthesis against slice-12's views with the new power grid; detailed route, finish without ECO, sign-off
     - -0.02 (global route, after repair); -3.223 (sign-off)
     - -0.03 (global route); -1,264 (sign-off, 1,624 endpoints)
     - -0.29 (global route); -0.506 slow, -0.416 fast (sign-off)
     - 12
     - detailed route 0 markers in 1 h 2 min (7 threads), 299 antenna nets; IR 0.63% / 0.59%; LVS passes
     - top_timing.rst
   * - top-17a
     - swp_group
     - top-17 with one antenna round after its detailed route (546 diodes), finish without ECO, sign-off
     - -3.253 (sign-off)
     - 1,642 endpoints (sign-off)
     - -0.507 slow, -0.415 fast (sign-off)
     - 12
     - SIGNOFF OPEN: 27 checks pass (DRC, LVS, routing, antennas, IR 0.63%); open setup, hold, slew, capacitance, mutants; netlist simulations pass
     - top_timing.rst
   * - mut-18, elec-18
     - swp_group
     - signoff 1.6d on top-17a, ``--only mutants`` and ``--only electrical``
     - 
     - 
     - 
     - 
     - mutants 24 of 30 as before (the new second proofs cut off too); port buffers 152 as before
     - top_timing.rst
   * - top-18
     - swp_group
     - top-17's tree through global route on sign-off's layer values with slew, setup and hold repair (7f15bc6); detailed route, antenna rounds, finish without ECO, sign-off
     - -1.05 (global route, after repair); -1.177 (sign-off)
     - -239 (global route); -185.7 (sign-off, 603 endpoints)
     - -0.05 (global route); -0.456 slow, -0.412 fast (sign-off)
     - 13
     - detailed route 0 markers in 1 h 45 min (9 threads); SIGNOFF FAIL: 27 checks pass (DRC, LVS, routing, antennas, IR 0.63%); failed slack (removal, not on the pending list then); open setup, hold, slew, capacitance, mutants
     - top_timing.rst
   * - clock-A, clock-B
     - swp_group
     - top-17's placement, third clock tree (A: trunk only; B: trunk and channel taps), global route of 7f15bc6
     - -1.30 (B, global route, after repair)
     - -65.9 (B)
     - +0.212 slow, +0.049 fast (B)
     - 14 (B)
     - B at global route: slice pins 2.005 to 2.043 ns, latest sink 3.548 ns, skew 0.577 ns
     - top_clock.rst
   * - wall-E1, wall-E2
     - swp_group
     - top-17's tree, global route with Metal4 and Metal5 at 0.05 (E1) and Metal3 at 0.15 as well (E2)
     - -1.01 (E1), -0.57 (E2)
     - -33.2 (E1), -21.3 (E2)
     - -0.01 (E1), +0.10 (E2)
     - 0
     - routing the result afresh moved setup by 0.5 to 1 ns either way
     - top_timing.rst
   * - top-19
     - swp_group
     - clock-B's global route taken to detailed route (6 threads); stopped in favour of top-20
     - 
     - 
     - 
     - 14
     - stopped after 1 h 30 min with 31 markers left
     - top_timing.rst
   * - top-20
     - swp_group
     - clock-B's tree (a6d356f) through global route with wall-E2's adjustments (65b658f), 5 threads; detailed route, antenna round, finish without ECO
     - -1.63 before repair, -0.41 after (global route); -0.478 (sign-off)
     - -18.2 (global route); -11.66 (sign-off, 103 endpoints)
     - +0.10 (global route); met at every corner (sign-off)
     - 0
     - detailed route 0 markers in 4 h 24 min (restarted on 13 threads); 400 antenna diodes in three rounds, one net left over; own timing of the routed database -0.50 ns setup, TNS -9.84 ns, +0.01 ns hold; routed tree within the clock budget (own script: latest sink 3.422 ns, skew 0.579 ns); SIGNOFF FAIL: 26 checks pass (DRC 0, LVS, IR 0.61%, power 256.8 mW); failed slack, electrical, antenna (setup, 2 capacitance pins, 1 antenna net, stale pending rows); open mutants
     - top_timing.rst
   * - eco-21
     - swp_group
     - ECO round on top-18's routed database (this commit's eco.tcl: sign-off's capacitance scaling, the Liberty's slew limits, sizing only for setup, neighbours of edited cells only)
     - -1.177 before, -0.807 after the sizing (flow's timing on the extraction)
     - 
     - -0.456 before; 357 delay buffers
     - 
     - 1,830 cells edited, 7,310 nets routed again with 13,677 neighbours (45,724 with neighbours along whole nets); the router's first pass took 26 min on 12 threads to 112,735 markers, 37,399 after the second; stopped
     - top_timing.rst
   * - eco-22
     - swp_group
     - the same ECO round on top-20's routed database (6 threads)
     - -0.478 before, -0.065 after the sizing (flow's timing on the extraction), 118 endpoints then 10
     - 
     - +0.026 before; 9 delay buffers
     - 
     - 736 cells edited, 568 nets routed again with 7,830 neighbours; the first route left 50,789 markers after its first pass and 685 after its ninth and last; routing the 511 marked nets and 1,488 neighbours again left 21,715 after its first pass; stopped
     - top_timing.rst
   * - mut-25, elec-25
     - swp_group
     - signoff 1.6d on top-20, ``--only mutants`` and ``--only electrical``
     - 
     - 
     - 
     - 
     - mutants 24 of 30 with the same survivors; port buffers 152 as before
     - top_timing.rst
   * - eco-23
     - swp_group
     - eco-22's round with every other net's wires and guides kept (SWP_ECO_NEIGHBOURS=keep), 12 threads
     - -0.478 before, -0.065 after the sizing (flow's timing on the extraction)
     - 
     - +0.026 before; 9 delay buffers
     - 
     - 736 cells edited, 568 nets routed again; markers 11,624 after the first pass (6 min), 2,956, 2,489, 1,753, 1,255, 1,048, 961, 866, 638 and 604 after the tenth; stopped for eco-24
     - top_timing.rst
   * - eco-24
     - swp_group
     - eco-23 with the top's margins (hold 0.01 ns, no slew or capacitance margin, macro inputs above 0.6 ns), 8 threads; finished
     - -0.478 before, -0.065 after the sizing; -1.49 routed (own timing, 406 endpoints, TNS -300.6)
     - 
     - +0.026 before; +0.01 routed
     - 
     - 711 cells edited, 394 nets routed again; 6,774 markers after the first pass, none after the 13th (1 h 10 min); two antenna rounds (21 and 3 diodes) routed clean; routed, 55 slew and 8 capacitance misses: repair_design's 33 fanout buffers, placed on wire-load estimates, drive long nets
     - top_timing.rst
   * - eco-25
     - swp_group
     - eco-24 without repair_design (driver buffers only), the committed round, 12 threads
     - -0.478 before, +0.002 after the sizing (flow's timing on the extraction)
     - 
     - +0.026 before; no delay buffer
     - 
     - 531 cells edited, 352 nets routed again; markers 6,622 after the first pass, then 1,601, 1,189, 631, 456, 300, 265, 201, 50, 47, 30, 18, 17, 14, 14, 14 and none after the 17th (1 h 50 min; the 17th pass alone about 40 min on one worker); the first antenna round put in 8 diodes for 7 nets and routed 82 nets again: 775, 148, 116, 68 and 63 markers after five passes, its fourth and fifth about 30 min each on one worker; the sixth pass (22 markers) was the last before the session that ran it ended, so the round was not finished
     - top_timing.rst
   * - eco-26
     - swp_group
     - eco-25 again on 12 threads, its route saved before the antennas (SWP_ECO_ANTENNA_ROUNDS=0); antennas by the flow's rounds (drt_antennas.tcl); finished to GDS
     - -0.478 before, +0.002 after the sizing; -0.86 routed (own timing, 40 endpoints, TNS -3.92)
     - 
     - +0.026 before; +0.01 routed
     - 
     - the same edits and markers as eco-25, none after the 17th pass (the round 1 h 58 min in all); one antenna round (8 diodes for 7 nets) routed to no marker in 10 min and left no antenna net; own timing of the routed database: 4 slew and 1 capacitance misses, all on ``_06549_``, which the route took from 97 to 368 fF
     - top_timing.rst
   * - ant-26
     - swp_group
     - the flow's antenna round (drt_antennas.tcl with the ECO's inputs) on top-20's routed and filled database, 3 threads
     - 
     - 
     - 
     - 
     - 1 diode for the one antenna net; the router left no marker after 7 min and no antenna net; probe only, not finished
     - top_timing.rst
   * - top-21
     - swp_group
     - eco-26 signed off (``signoff run signoff/swp_group.toml -D build=build/top20eco4 -j 8``, without ``--record``)
     - -0.855 (sign-off)
     - -3.914 (sign-off, 40 endpoints)
     - met at every corner (sign-off)
     - 
     - SIGNOFF FAIL without ``--record``: setup -0.855 ns (40 endpoints), 1 capacitance pin and 4 slew pins on ``_06549_``, the antenna pending row stale (no antenna net); routing, LVS, IR, power and the other checks run passed; stopped during its DRC for top-22
     - top_timing.rst
   * - eco-27
     - swp_group
     - second ECO round on eco-26's database before its antennas, 6 threads; antenna round and finish
     - -0.859 before, -0.472 after the driver buffer, +0.002 after the sizing; -0.13 routed (own timing, 24 endpoints, TNS -1.68)
     - 
     - +0.026 before; +0.01 routed
     - 
     - 31 cells edited (16 resized, 9 pin swaps, 1 driver and 1 macro-input buffer), 67 nets routed again; markers 1,261 after the first pass, none after the 24th (52 min); 6 diodes for 5 nets routed clean in 17 min, no antenna net; no slew or capacitance miss
     - top_timing.rst
   * - top-22
     - swp_group
     - eco-27 signed off, this commit's flow (``signoff run signoff/swp_group.toml -D build=build/top20eco5 -j 8 --record``)
     - -0.126 (sign-off)
     - -1.684 (sign-off, 24 endpoints)
     - met at every corner (sign-off)
     - 
     - SIGNOFF OPEN: 27 checks pass (DRC 0, LVS, routing, antenna, IR 0.63%, power 256.8 mW); slack, electrical and mutants open on their pending rows alone (setup, port buffers, mutants); no check fails; 2 h 29 min
     - top_timing.rst
   * - eco-28
     - swp_group
     - third ECO round on eco-27's database before its antennas, sizing to +0.1 ns (SWP_ECO_SETUP_MARGIN=0.1), 6 threads
     - -0.126 before, +0.100 after the sizing
     - 
     - +0.026 before
     - 
     - 103 cells edited (78 resized, 25 pin swaps), 208 nets routed again; 3,205 markers after the first pass, none after the 21st; 7 diodes for 6 nets routed clean in 15 min; own timing -0.17 ns, 20 endpoints, TNS -2.21: the worst path unedited and read at least 0.27 ns better by the round's timer; not taken, finish stopped
     - top_timing.rst
   * - eco-29
     - swp_group
     - third ECO round on eco-27's database before its antennas, sizing on the extracted parasitics (``flow/common/eco_size.tcl``, margin +0.02 ns) and a buffer after each slow gate that no size helps, 8 threads; antenna round and finish; the flow of commit 6458039
     - -0.126 before, -0.120 after the sizing (the packers' paths set aside); +0.003 routed (own timing, no endpoint below zero)
     - 0.000 routed (own timing)
     - +0.026 before; +0.01 routed
     - 
     - 23 cells resized, 2 ``sg13g2_buf_4`` after ``_42100_`` and ``_48246_`` (``sg13g2_nand3_1``), 27 cells edited, 295 nets routed again; markers 2,155 after the first pass, then 337, 216, 78, 33, 32, 32 and none after the 8th (1 h 12 min, the later passes on one worker); 6 diodes for 5 nets routed clean in 9 min, no antenna net; no slew or capacitance miss
     - top_timing.rst
   * - top-23
     - swp_group
     - eco-29 signed off, the flow of commit 6458039 (``signoff run signoff/swp_group.toml -D build=build/top20eco7 -j 12 --record``)
     - +0.003 (sign-off's slack check); +0.003 flat (own)
     - 0 (own, every endpoint met)
     - +0.026 (sign-off); +0.026 at fast flat (own)
     - 
     - SIGNOFF OPEN after 3 h 0 min (the DRC deck extra4 about 2 h 40 min): 28 checks pass, slack (setup +0.003426 ns, hold +0.025626 ns), DRC 0 violations, LVS, routing, antenna, IR 0.63%, power 256.83 mW among them; no check fails; electrical and mutants open on their two ``tool:`` rows alone (port buffers 152, mutants 24 of 30); figures recorded in ``runs/signoff.csv``; own scripts on its netlist and extraction with slice-12's: flat timing +0.003 ns setup, +0.026 ns hold, every mode and corner; clock latest sink 3.420 ns, skew 0.575 ns; IR, channels, spares, port buffers and the netlist simulations pass, decap 0.0% of the free row area (its antenna round had taken every decap cell out)
     - top_timing.rst
   * - ant-32
     - swp_group
     - the antenna round of this commit (fillers out, decap kept) on eco-29's routed database before its antennas, 6 threads; finish and fill
     - 
     - 
     - 
     - 
     - 5 nets, 6 diodes; markers 139 after the first pass, then 3 and 2, none after the 4th (16 min); 45,897 decap cells kept; finish and fill 11 min
     - top_timing.rst
   * - top-24
     - swp_group
     - ant-32 signed off, this commit's flow (``signoff run signoff/swp_group.toml -D build=build/top24 -j 8 --record``)
     - +0.003 (sign-off's slack check); +0.003 flat (own)
     - 0 (own, every endpoint met)
     - +0.026 (sign-off); +0.026 at fast flat (own)
     - 
     - SIGNOFF OPEN after 1 h 51 min: 28 checks pass, slack (setup +0.003489 ns, hold +0.025626 ns), DRC 0 violations, LVS, routing, antenna, IR 0.61% (VSS; VDD 0.60%), power 256.86 mW among them; no check fails; electrical and mutants open on their two ``tool:`` rows alone; figures recorded in ``runs/signoff.csv``; own scripts: flat timing equal to top-23's, decap 50.0%, spares 133.9 um, both levels' IR 0.79% / 0.73% at 1.25x peak, netlist simulations pass
     - top_timing.rst
   * - repro-31
     - swp_slice
     - the slice rebuilt by this commit's flow from synthesis in an empty folder, 4 threads, then its views
     - 
     - 
     - 
     - 
     - 1 h 17 min to the filled GDS; every database, the netlist, GDS, LEF and the three Liberty views equal to slice-12's (``scripts/compare_builds.py``)
     - slice_routing.rst
   * - repro-33
     - swp_group
     - the top rebuilt by this commit's flow from synthesis through its tree (4 threads) and global route (5 threads), slice-12's views
     - 
     - 
     - 
     - 
     - 32 min to the tree, 28 min for the global route; netlist, floorplan and placement equal to top-17's, the tree's database to clock-B's, the guides to top-20's (``scripts/compare_builds.py``)
     - top_timing.rst
   * - repro-30
     - swp_group
     - the top's ECO stage by ``make`` (three rounds on 12, 6 and 8 threads, the antenna round, the finish) on top-20's routed database
     - 
     - 
     - 
     - 
     - first round equal to eco-26 (2 h 25 min), second to eco-27 (1 h 25 min); third round with eco-29's edits and router markers through its seventh pass, not finished (the machine was replaced)
     - top_timing.rst
   * - slice-13
     - swp_slice
     - the RTL of 1fd7c72 from synthesis in an empty folder by ``make build-swp_slice``, 4 threads, then sign-off (``signoff run signoff/swp_slice.toml -j 6 --record``)
     - +0.313 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 20,238 synthesised / 378,270; SIGNOFF PASS, 28 checks; die 881.76 x 994.14 um; 2 h 40 min to the views
     - slice_routing.rst
   * - top-25
     - swp_group
     - the RTL of 1fd7c72 with slice-13, from synthesis in an empty folder by ``make -f flow/flow.mk flow-swp_group-finish``
     - -1.07 at global route after repair (-1.72 before)
     - -20.14
     - +0.10
     - 0
     - detailed route cut off twice by the machine's session (last in its 14th pass, 129 markers), restarted at 09:30 UTC on 13 threads with the same pass counts, ended at 17:13 UTC after 57 passes with 2 markers (6,400,113 um of wire, 7 h 43 min); probes at global route: -0.98 ns routed again, -0.86 ns with its buffer runs cut to their first buffer (the first ECO round's edit), -0.77 ns after sizing, -0.41 ns after a repair with buffering; its databases were lost with the machine before its antenna step, so no ECO round, finish or sign-off ran
     - top_timing.rst
   * - slice-14
     - swp_slice
     - the RTL of 1fd7c72 from synthesis in an empty folder by ``make build-swp_slice`` (the flow of ef5aeec), 4 threads, on a new machine, then sign-off (``signoff run signoff/swp_slice.toml -j 6``)
     - +0.313 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 1 h 9 min to the views; SIGNOFF PASS, 29 checks; every figure of sign-off's report that ``runs/signoff.csv`` holds for slice-13 equal, and setup, hold, cells (22,889 placed), utilisation, IR 0.30% and DRC 0 as slice-13's; a first build of the same stages stopped at the end of its ECO round, whose script had been edited under it, and is not counted
     - slice_routing.rst
   * - probe31
     - swp_slice
     - the slice's global route from the first build of slice-14's stages, with eight runs of three ``sg13g2_buf_1`` planted (``scripts/eco_chain_plant.tcl``), the flow's detailed route, then the slice's ECO rounds with ``SWP_ECO_CHAIN_ROUNDS=1``, ``SWP_ECO_CHAIN_LENGTH=3``, 4 threads
     - 
     - 
     - 
     - 
     - the flow of a921cb8 (cut by ``remove_buffers``) stops in round 1 at the end of its incremental global route (GRT-0264); that of ef5aeec (cut by pin moves) routes round 1 and stops at round 2's ``read_guides`` (GRT-0234, a net the cut destroyed); that of 0c4452b runs both rounds to the end (48 and 28 min), the design routed
     - top_timing.rst
   * - top-26
     - swp_group
     - the RTL of 1fd7c72 with slice-14's views, from synthesis in an empty folder by the flow of ef5aeec (``make -f flow/flow.mk flow-swp_group-finish``; its stages through the detailed route are this commit's), 4 threads to the tree, 5 for the global route, 13 for the detailed route
     - -1.07 at global route after repair, as top-25
     - -20.14
     - +0.10
     - 0
     - synthesis to global route in 49 min, 57,359 markers after the first pass as top-25; the detailed route was cut off by the machine's session in its 10th pass; started again from the global route's database and guides at 20:45 UTC on 2026-12-29 on 13 threads, with slice-15's views in place of slice-14's (LEF and netlist equal), and its passes repeat top-25's counts (57,359, 3,406, 2,533, 1,966 after the 1st and 5th to 7th; 545 after the 11th, 103 after the 15th); ended at 01:37 UTC on 2026-12-30 as top-25's did, 2 markers after 58 passes and 6,400,113 um of wire, in 4 h 52 min; the antenna step (218 antenna nets, 404 diodes) and then the ECO rounds, finish and fill by ``make -f flow/flow.mk`` were running when this record was written
     - top_timing.rst
   * - slice-15
     - swp_slice
     - slice-14's databases through its detailed route, then the ECO rounds, finish and views by the flow of 0c4452b (each round on the previous round's guides), 4 threads; sign-off (``signoff run signoff/swp_slice.toml -D build=build/slice15 -j 6 --record``)
     - +0.314 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - SIGNOFF PASS, 29 checks; first ECO round's database equal to slice-14's, second round 236 nets with neighbours routed again (slice-14 235); LEF equal to slice-14's, database, GDS and Liberty views differ; figures recorded in ``runs/signoff.csv``
     - slice_routing.rst
