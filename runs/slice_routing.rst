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
