Slice routing
=============

The slice was taken from a fresh synthesis to GDS in ``build/slice_pd`` on
6 threads, with ``make -f flow/flow.mk flow-swp_slice-finish
FLOW_BUILD=build/slice_pd FLOW_CORES=6`` and then ``flow-swp_slice-views``.
Timing figures are at the slow corner in the ``func`` mode with the final
report's extracted parasitics, unless a line says otherwise.

Spare groups
------------

The first placement with spare groups left their gates unconnected to the
supplies::

    [WARNING ODB-0383] spare_3_1_low_0 is marked do not touch and will be skipped in global connections.

``global_connect`` skips dont_touch instances, and the hook had set the flag
before it connected them. The hook now connects first and sets the flag
afterwards. The 25 groups (two NAND2, two NOR2, two inverters, a MUX2 and a
scan flop, with two low ties and one high tie) stand on a 174.0 x 197.3 um grid.
The farthest cell of the routed slice is 125.3 um from a group.

The first routed netlist could not be read by sign-off, because each tie net
had its tie cell's name::

    ERROR: Cannot add cell `\spare_0_0_high' because a signal with the same name was already created

The hook now names those nets ``spare_ROW_COLUMN_tie_NAME``. The nets of the
routed database were renamed the same way, with no change to its wires.

Decap
-----

``insert_decap`` was tried on the placed database with a target of half the
free row area. It put 2,827 cells in place, and 1,848 of them overlapped
others::

    [WARNING DPL-0005] Overlap check failed (1848).
    [ERROR DPL-0033] detailed placement checks failed.

The decap hook therefore fills the rows with the kit's decap cells before
detailed routing and removes cells evenly until the share is met. Filled with
decap cells alone, the rows left gaps that no combination fits::

    [ERROR DPL-0002] Could not fill gap of 19 sites (9.12x3.78 um) at (62.88, 136.08) um

Filler cells now close those gaps and are removed again at once. The routed
slice holds 154,522 um2 of decap in 309,036 um2 of free row area (50.0%).

Routing
-------

Global routing used capacities of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. It had no overflow, with 26.4% of the resources used. Repair
at global route inserted 220 buffers and left four endpoints on 32-bit event
counters at -0.040 ns (estimated). Antenna repair with a margin of 30 placed
26 diodes, and three more were needed after detailed routing. The detailed
router ended with no violation after its optimisation passes (1,046,942 um of
wire, 157,947 vias).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC (router)
     - Cells / area (um2)
   * - clock tree
     - +0.073
     - 0.00
     - +0.051 (both corners, estimated)
     -
     -
     - 22,649 placed
   * - global route
     - -0.040 (estimated)
     - -0.1
     - +0.050
     - 0
     -
     -
   * - final (sign-off)
     - +0.318
     - 0.00
     - -0.089 (slow, SRAM inputs)
     - 0
     - 0
     - 22,904 / 377,891

The final area leaves out decap and fill. With the macros (142,669 um2) the
core of 870.24 x 986.58 um is 60.6% used; the die is 879.84 x 994.14 um.
Clock latency inside the slice runs from 1.28 to 1.58 ns, so 0.30 ns of skew
against the 0.25 ns that the architecture gives the slice. The earliest sinks
are the spare flops, which hang on the tree at its edges. Sign-off counts only
the registers on port paths, and reads 0.161 ns.

Sign-off
--------

``signoff run signoff/swp_slice.toml -j 6 --out build/slice_pd/signoff`` on
this database (17 minutes) failed on structure, ir, drc, slack, electrical and
record, and passed the bench on the final netlist, gate simulation,
equivalence, LVS, routing, antennas, crossings, clocks and coverage::

    fail hold/func/slow_1p08V_125C: -0.088525 ns (at least 0), u_decision.write_redundancy_q[7]$_DFFE_PN0P_/Q to u_state_ram.u_macro/A_DIN[7]; 4 of 5913 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_ram.u_macro/A_DIN[46] 0.6002 ns (at most 0.5952)
    fail drop/VDD: 0.66733 % (at most 0.6), 8.01 mV at clkload166 (854.837, 362.427)
    fail rule/NW.b: 3060 of '5.1.NW.b : Min. NWell space or notch (same net)'

Setup slack is +0.318 ns at slow in the ``func`` and ``mbist`` modes. Hold
misses by 0.089 ns at slow and 0.057 ns at fast, all on SRAM inputs. The mean
clock latency is 1.507 ns and sign-off's skew 0.161 ns. The unread inputs
(``deq_len_tt`` and ``scan_mode``, which the slice's logic has no use for) are
now listed with their reason, and the structure check passes.

What failed or went unchecked
-----------------------------

The final database has no filler cells, because the fill step's settings were
changed while the run was under way, and the row gaps give the NW.b and pSD.b
markers. No metal, Activ or GatPoly density fill has run, so every global
density rule fails. The hold misses and the one slew miss wait for an ECO stage
on the routed database, which has not been written. The VDD drop misses the
slice's 0.6% share at the southeast corner of the core.

Rebuild, timing ECO and fill (slice-7)
--------------------------------------

The database of slice-6 had been patched by hand after routing, so the slice
was built again from a fresh synthesis in ``build/sliceA`` on 4 threads, with
``make -f flow/flow.mk flow-swp_slice-finish FLOW_BUILD=build/sliceA
FLOW_CORES=4`` (27 minutes, of which detailed routing took 18). The chains now
end on a segment whose last flop has a reset. The routed block holds 49,045
filler cells and 12,699 decap cells, and the tie nets of the spare groups are
named ``spare_ROW_COLUMN_tie_NAME``. The flow's final report, on its own
extraction, read::

    worst slack max 0.46
    hold violation count 8
    0.94    2.50   library hold time
                  -0.11   slack (VIOLATED)    (u_state_ram.u_macro/A_DIN[7])

The finish of the slice is now a timing ECO on the routed block
(``flow/common/eco.tcl``), then the stock final report and GDS from its
database, then density fill of that GDS (``flow/common/fill.py``). The make
target ``flow-swp_slice-finish`` runs all three. A round of the ECO extracts
its input in a session of its own and runs only if a hold endpoint misses at
that extraction. It then removes the filler cells, runs ``repair_design`` with
a 10% slew margin and ``repair_timing -hold`` up to 0.03 ns, legalises with
every unchanged cell locked, and routes again only the changed nets and the
nets that share a routing cell with them. Three faults of the router shaped
this:

* Extraction rewrites the wires' encoding, after which the router stops on
  paths that begin on an extended point::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(114, 122.43) end=(109.92, 123.06), layer Metal2 on net net445

  Extraction therefore runs in a session of its own (``eco_extract.tcl``),
  and the editing session never extracts.
* Every net that has guides is routed again on top of its old wires. With the
  guides of the routed database left on every net, the first pass ended with
  119,568 markers. Only the nets to be routed keep their guides during a pass.
* The router cannot move wires of nets without guides. With only the 26
  changed nets routed again, it left ten Metal2 shorts beside the state SRAM.
  With the nets that share a routing cell and layer with them (500 nets in
  all), the first round ended clean. A second round over the three endpoints
  below the margin, and passes over the nets of its markers, left one short
  and then 17 open nets, so a round now runs only on an actual miss.

The router's own check keeps 34 markers throughout, all where clock nets with
their double-spacing rule pass Metal1 rails and one Metal2 wire. Sign-off
holds them to the LEF's spacing, and its routing check passed before and after
the ECO. Its detailed routing is limited to four iterations, because each
stubborn-tile pass over those markers took seven minutes.

The first round inserted two hold buffers and repaired one net for slew. The
second found nothing to repair:

.. list-table::
   :header-rows: 1

   * - Flow's extraction, slow and fast
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold endpoints below 0
   * - routed block
     - +0.455
     - -0.112
     - 15 (below 0.03 ns)
   * - after the ECO
     - +0.470
     - +0.012
     - 0

The fill places squares, then strips along the routing direction, then the
smallest squares, in 200 um tiles with KLayout's ``fill_region``, with the
spacings of the kit's fill rules. Activ and GatPoly fill keep clear of every
instance, and Metal1 to Metal4 fill of the SRAMs. TopMetal2 fill keeps 3 um from
the bands where the top's TopMetal2 straps will cross the slice (10 um wide,
centred at 10 + 40k um above the slice's south edge, from the top's grid). The
script takes the input GDS, the top cell, the output GDS, the layers, the cells
to keep clear and the bands, so that the top can run it on its own GDS. It took
7 minutes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before fill (%)
     - After fill (%)
     - Rule (%)
   * - Activ
     - 35.9
     - 37.2
     - 35 to 55
   * - GatPoly
     - 21.1
     - 21.2
     - at least 15
   * - Metal1
     - 34.4
     - 42.1
     - 35 to 60
   * - Metal2
     - 14.1
     - 36.0
     - 35 to 60
   * - Metal3
     - 15.8
     - 39.8
     - 35 to 60
   * - Metal4
     - 13.7
     - 47.6
     - 35 to 60
   * - Metal5
     - 5.7
     - 43.9
     - 35 to 60
   * - TopMetal1
     - 14.8
     - 54.2
     - 25 to 70
   * - TopMetal2
     - 0.0
     - 28.3
     - 25 to 70

Metal2 with 0.6 um between fill shapes reached only 34.2%, and 0.42 um (the
rule's minimum) with 1 x 5 um strips gave 36.0%.

The top's TopMetal2 straps (10 um wide, 80 um apart for each rail) cross every
TopMetal1 strap of the slice and are joined to it by TopVia2 arrays: 72 VDD
and 91 VSS crossings over each slice in the top's grid. Sign-off's supply
sources are now those crossings, at y = 50 + 80k um for VDD and 10 + 80k um
for VSS, in place of the north ends of the straps. The slice's TopMetal1 pins
are unchanged, and the views written from the ECO's database have the same
LEF as slice-6.

``signoff run signoff/swp_slice.toml -D build=build/sliceA -j 4 --out
build/sliceA/signoff`` on this result (the new ``build`` entry of ``[vars]``
names the flow's build folder) failed on drc and ir and left slack,
electrical and record open. Routing, LVS, antennas, the grid, equivalence,
crossings and the benches passed::

    fail hold/func/fast_1p32V_m40C: -0.013463 ns (at least 0), u_lookup.ram_address[7]$_DFFE_PN0P_/Q to u_param_ram.u_macro/A_ADDR[7]; 1 of 5913 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_ram.u_macro/A_DIN[46] 0.5983 ns (at most 0.5952)
    fail rule/M3Fil.b: 37 of 'Min. Metal3:filler space = 0.42'

The ir and drc failures were pending rows with nothing left under them (drop
and density, NW.b and pSD.b), and those rows are gone.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - slice-6
     - slice-7
   * - Setup slack, slow (ns)
     - +0.318
     - +0.336
   * - Hold slack, slow / typ / fast (ns)
     - -0.089 / -0.048 / -0.057
     - +0.049 / +0.036 / -0.013
   * - Slew over the limit
     - 1 pin, 0.600 ns
     - 1 pin, 0.598 ns
   * - VDD drop (%)
     - 0.667 (north ends)
     - 0.269 (3.2 mV, crossings)
   * - Kit's deck
     - NW.b 3,060, pSD.b 27, density
     - fill spacing 68, density clean
   * - Power (mW)
     -
     - 39.7

What failed or went unchecked
-----------------------------

The fast-corner hold miss of 0.013 ns and the slew of 0.598 ns were not seen by
the flow's extraction, which read +0.012 ns of hold after the first round, so
the second round had nothing to repair. The fill leaves 68 spacing markers
between fill shapes, because ``fill_region`` fits each polygon of the free
region on its own raster. Removing the fill shapes that meet another one
closer than the spacing, after each layer, was tried and had not finished
after 33 minutes, so it was taken out again. No run was recorded with
``--record``.

Slice-8 and slice-9: ECO margins and fill spacing
-------------------------------------------------

Both start from slice-7's routed database (``5_route.odb``) and rerun only the
ECO stage, the final report, the GDS, fill and the three views.

Slice-8 repaired hold to 0.06 ns in the first round whatever the flow's
extraction read, and repair_design used a 20% slew margin. Round one added 45
hold buffers and rerouted 1,424 nets; round two read +0.049 ns and repaired
three endpoints. The fill now keeps apart fill squares of neighbouring free
polygons (``flow/common/fill.py``). ``signoff run`` on slice-8: hold and drc
passed (no fill-spacing marker left), the one slew stayed::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_ram.u_macro/A_DIN[46] 0.5979 ns (at most 0.5952)

The flow's extraction read 0.539 ns at that pin and 0.404 ns at its driver's
output (a ``sg13g2_buf_1`` on 63 fF); repair_design judges the driver, and
sign-off's slow corner carries 12% more capacitance than the nominal rules.
The ECO now gives each macro input that it reads above 0.45 ns a buffer of
its own. In slice-9 that took five data inputs of the state SRAM (0.458 to
0.541 ns).

``signoff run signoff/swp_slice.toml -j 6 --record`` on slice-9::

    SIGNOFF PASS swp_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - slice-9
   * - Setup slack, slow (ns)
     - +0.334
   * - Hold slack, worst corner (ns)
     - +0.051
   * - Slew, capacitance, fanout
     - within limits
   * - IR drop, VDD / VSS (%)
     - 0.269 / 0.187
   * - Kit's deck
     - clean
   * - Power (mW)
     - 39.7
   * - Cells synthesised
     - 19,940

Its figures are in ``runs/signoff.csv``. The project's own scripts on the
final database read 53.8% utilisation as sized and 60.7% as placed, a spare
group within 134.9 um of every cell, and decap in 50.2% of the free row area.

Slice-10: pin boxes on the grid
-------------------------------

The top's check of the merged top read 6,144 metal1_pin_Offgrid markers, all
inside the slices: the kit's single-port memories draw the VDD! pin box of
RM_IHPSG13_1P_BLDRV at x = 0.001 um, off the 5 nm grid, and that cell stands
384 times in each slice (four corners each). The slice's own check leaves the
kit's memories out as black boxes, so it never saw them. ``fill.py`` now
rounds every pin box off the grid inwards onto it; in the slice's GDS it
snapped two boxes (the cell in each of the two single-port memories) and
changed nothing else. Slice-10 is slice-9's routed database taken through the
finish again with that fill step (the ECO's inputs are unchanged for the
slice, so its ECO was not rerun). ``signoff run signoff/swp_slice.toml -j 4
--record`` on it::

    SIGNOFF PASS swp_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with the same figures as slice-9 (setup +0.334 ns, hold +0.051 ns, 39.7 mW).
The top's deck run on top-10's top, merged and filled again with this fill
step (``--only drc``, the deck's extra rules off, 58 minutes), read no metal1_pin_Offgrid
marker, and still one M2Fil.c and one M3Fil.c marker in slice u_slice2's west
strip (top-10's routing); the top now obstructs those strips before its
global route (``flow/swp_group/slice_edges.tcl``: two strips, west 4.8 um and
east 0.04 um, on Metal1 to TopMetal1 of each slice).

Slice-11: hold margin on the link ports
---------------------------------------

The link ports meet the block's ports by wire alone, so the top cannot repair
their hold, and at top-14's global route ``rx_a_data`` into ``u_slice1`` missed
by 0.146 ns at the fast corner. The slice's SDC now gives its link inputs and
outputs a minimum delay of -0.3 ns from its own mean clock arrival (the skew
allowed between slice and top sinks), so the slice's own hold repair keeps
that margin. Slice-11 is the slice rebuilt with it from synthesis
(``make -f flow/flow.mk flow-swp_slice-finish``, then ``flow-swp_slice-views``,
4 threads).

Its first ECO round stopped with 24 nets open: after the ECO's reroute, 22
nets broke the antenna rule, and the router's passes after the diodes could
not route the nets that the diodes joined, as every other net had given up its
guides for the ECO's reroute. The ECO now routes those nets again the way it
routes its own edits (the nets whose pins the diodes changed, with their
neighbours, then the nets in the router's markers). With that, round 1
repaired 58 hold endpoints and three slow macro inputs and ended without
antenna violations after two diode rounds (22 nets, 33 diodes; 5 nets, 7 diodes); round 2
repaired one endpoint, and the router's last count was 30 spacing markers,
all at clock nets with a non-default rule. ``signoff run
signoff/swp_slice.toml -D build=build/slice11 -j 4``::

    SIGNOFF PASS swp_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slice-11
     - Slice-10
   * - Setup slack, slow (ns)
     - +0.326
     - +0.334
   * - Hold slack, worst corner (ns)
     - +0.035 (fast)
     - +0.051
   * - Clock latency / skew, slow (ns)
     - 1.504 / 0.160
     -
   * - Port skew (ns)
     - 0.126
     -
   * - IR drop (%)
     - 0.244
     - 0.269
   * - Power (mW)
     - 39.75
     - 39.7
   * - Placed cells / utilisation (%)
     - 23,027 / 60.8
     - 60.7

The same command with ``--record`` (``--out build/signoff_slice11r``) wrote
these figures into ``runs/signoff.csv`` (28 passed). The routed tops so far
carry slice-10.

Slice rebuilt from an empty build folder (repro-31)
---------------------------------------------------

Repro-31 is the slice built again by the flow of commit 8c146ce, in an empty
folder, on 4 threads as slice-11 was (``make -f flow/flow.mk
FLOW_BUILD=build/repro31 FLOW_CORES=4 flow-swp_slice-finish``, then
``flow-swp_slice-views``): 1 h 17 min from synthesis to the filled GDS, beside
other runs, and 30 s for the three views. Its results were compared with
slice-12's (slice-11 filled again, the slice inside every top since top-17)
by ``scripts/compare_builds.py``::

    python3 scripts/compare_builds.py build/repro31/swp_slice/results build/slice12/swp_slice/results \
      1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_1_eco_0.spef 6_1_eco_1.spef \
      6_1_eco.odb 6_final.odb 6_final.v 6_final.def 6_final.sdc 6_final.gds \
      swp_slice.lef swp_slice_slow.lib swp_slice_typ.lib swp_slice_fast.lib

All 17 files are equal: the databases of every stage, the netlist, DEF, SDC,
LEF and the three Liberty views byte for byte, the GDS record by record apart
from the dates in its library and structure headers (3,926,165 records), and
the ECO's extractions apart from their ``*DATE`` line. The global route's
database (``5_1_grt.odb``) differs in its bytes (128 bytes of its size), while
its guides (``route.guide``), the DEF written from each database and the
detailed route that reads it are equal; what those bytes hold was not traced. The
script reports slice-11's GDS (filled before the top's fingers moved the fill
bands) as different at record 66,879, and a missing file as different.

The Makefile's ``build-swp_slice`` now runs the slice at 4 threads
(``slice_threads`` in ``flow/flow.mk``); at another count the detailed route
and the ECO give another layout.

Slice-13: the RTL of 1fd7c72
----------------------------

Slice-13 is the slice built by the committed flow from synthesis in an empty
folder on 4 threads (``make build-swp_slice``), on the RTL of commit 1fd7c72,
whose time base restarts the synchronised phase on a SYNC_PERIOD change. The
change adds a comparator and a multiplexer to the wrap's period register, and
synthesis gave 20,238 cells against slice-12's 19,940. The placed area sets
the die from SWP_UTILIZATION, which came out one column wider: 881.76 x
994.14 um against 879.84 x 994.14 um.

The run took 2 h 40 min to its views, against repro-31's 1 h 17 min on the
old RTL. The detailed route ended at 21:47 after 41 min. The first ECO round
repaired 33 hold endpoints and three slew and capacitance misses and took 1 h
28 min: its reroutes kept ending its four router passes with 54 to 177
markers, and three antenna rounds (9, 8 and 1 violations) each routed up to
399 nets again. The second round repaired one endpoint and ended with 29
markers, spacing at the clock nets with a non-default rule and their
neighbours, as slice-11's did.

``signoff run signoff/swp_slice.toml -j 6 --record`` (33 min)::

    SIGNOFF PASS swp_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice-11
     - Slice-13
   * - Setup slack, slow (ns)
     - +0.326
     - +0.313
   * - Hold slack, worst corner (ns)
     - +0.035
     - +0.047
   * - IR drop, worst rail (%)
     - 0.244
     - 0.301
   * - DRC violations
     - 0
     - 0
   * - Power (mW)
     - 39.75
     - 39.80
   * - Cells synthesised
     - 19,940
     - 20,238
   * - Cell area (um2)
     - 379,416
     - 378,270

The figures are in ``runs/signoff.csv``. The project's own scripts on its
final database: utilisation 53.9% as sized and 60.5% as placed, a spare group
within 133.8 um of every cell, decap in 50.1% of the free row area, and the
netlist simulations (scan through 4 chains in 804 cycles, no control output
unknown after reset, MBIST on both macros in 2,567 cycles) pass, each planted
fault failing.

Slice-14: slice-13 built again on a new machine
-----------------------------------------------

Slice-14 is the same RTL built by the committed flow from synthesis in an
empty folder on 4 threads (``make build-swp_slice``, the flow of ef5aeec,
whose slice stages are those of slice-13), on the machine that replaced
slice-13's. It took 1 h 9 min to its views (15:58 to 17:07 UTC). Its first
ECO round began at setup +0.443 ns and hold -0.116 ns, and its second at
+0.431 and +0.054 ns with one hold endpoint below the 0.06 ns margin.

``signoff run signoff/swp_slice.toml -j 6`` (without ``--record``)::

    SIGNOFF PASS swp_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup +0.313 ns, hold +0.047 ns, IR 0.301%, DRC 0, power 39.80 mW, 20,238
cells synthesised and 378,270 um2 of cells, as slice-13; each of the figures
that ``runs/signoff.csv`` holds for the slice is equal. The results of the two
builds were not compared file by file: slice-13's were lost with the machine.

A first build of the same stages, started at 14:34 UTC, stopped at the end
of its first ECO round with ``invalid command name "nnas.log"`` at line 619
of ``flow/common/eco.tcl``: the script had been edited while the round ran,
and the tool reads its script as it goes. It is not counted.

Slice-15: the ECO's second round on the first round's guides
------------------------------------------------------------

With commit 0c4452b each ECO round reads the guides that the previous round
wrote, so the slice's second round no longer reads the global route's guides
for the nets that the first round edited. Slice-15 is slice-14's databases
through its detailed route, then the ECO rounds, finish and views by the
flow of 0c4452b (``make -f flow/flow.mk`` on a copy, ``-o`` on
``5_route.odb``, 4 threads; 18:24 to 19:14 UTC). Its first round's database
is equal to slice-14's (``scripts/compare_builds.py``). Its second round
repaired the same endpoint and routed 236 nets with their neighbours again,
where slice-14's routed 235 (460 markers after the first pass against 453,
29 after the last in both, spacing at the clock nets with a non-default
rule). Its LEF is equal to slice-14's; its database, GDS and the three
Liberty views differ.

``signoff run signoff/swp_slice.toml -D build=build/slice15 -j 6`` (about 20
min), then again with ``--record``::

    SIGNOFF PASS swp_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice-14
     - Slice-15
   * - Setup slack, slow (ns)
     - +0.313223
     - +0.313942
   * - Hold slack, worst corner (ns)
     - +0.04663
     - +0.04662
   * - IR drop, worst rail (%)
     - 0.301
     - 0.301
   * - DRC violations
     - 0
     - 0
   * - Power (mW)
     - 39.7966
     - 39.7970
   * - Wire (um)
     - 1,057,090
     - 1,057,100
   * - Vias
     - 158,887
     - 158,863
