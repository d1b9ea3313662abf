# coreopsis-swp

coreopsis-swp is the four-port-pair slice group of a dual-plane avionics Ethernet switch, built in IHP SG13G2 at
133.33 MHz (7.5 ns). Each port pair is an A-plane and a B-plane 1 Gb/s link carrying the same virtual links. A slice
(`swp_slice`, hardened once and placed four times) checks CRC, polices every virtual link against its bandwidth
allocation gap, keeps the first valid copy of each sequence number and schedules egress with time-triggered windows.
The top (`swp_group`) holds the shared frame buffer (eight 256x64 banks behind a crossbar), the descriptor queues, the
free-cell list, the time-synchronisation compression master, the register port and the memory BIST controller.
The specification is [doc/specification.rst](doc/specification.rst); ports and registers are in
[doc/interface.rst](doc/interface.rst).

![swp_group after its clock tree (run top-10): four slices along the south edge, the two bank rows, the two-port SRAMs, and the top's cells in the channel and the queue region](doc/swp_group_placed.png)

The picture is drawn by `scripts/render_layout.py` from the database of run top-10 after its clock tree.

## Targets and results

Figures come from the runs named in the last column; [runs/](runs/) has the records. All runs are on the RTL of
commit 411591a, which is frozen (below). The slice's figures are sign-off's on run slice-9 (`signoff run
signoff/swp_slice.toml --record` on the routed, ECO'd and filled slice, SIGNOFF PASS; the slice's flow is that of
this commit). The top's are sign-off's on run top-10 (`signoff run signoff/swp_group.toml` on the routed top with the
slices' filled GDS and without fill of its own, SIGNOFF FAIL), unless the row says otherwise. The top's flow has
changed since top-10: see Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice setup +0.334 ns; top -3.050 ns, 2,168 of 21,046 endpoints (open) | slice-9, top-10 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice +0.083 ns; top -0.188 ns | slice-4, top-9 |
| Hold, every corner | 0 ns, 50 ps uncertainty | slice +0.051 ns; top -1.337 ns at slow, -0.983 ns at fast (open) | slice-9, top-10 |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (1.5x locked for synthesis) | 19,940 synthesised (sign-off's count), 22,904 in the routed slice-6 | slice-7, slice-6 |
| Cells, top without slices | 14,000 planned, 42,000 locked for synthesis | 41,427 logic cells synthesised (size check passes), 58,179 placed | top-9 |
| Slice utilisation | 53% | 53.8% as sized, 60.7% as placed (own script); 378,830 um2 of cells routed in a 858,560 um2 core | slice-9 |
| Channels between slices | 30 um | 29.76 um | top-9 |
| Block outline | about 2:1 | die 3,618.24 x 1,954.26 um (slice die 879.84 x 994.14 um) | top-9, slice-7 |
| Global route overflow | 0 | slice 0; top 179 after its tree, cleared by the detailed router (0 markers; 50,290 overflows in top-8) | slice-7, top-10 |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | block pin to slice pins 2.559 to 2.571 ns; top flops 3.820 to 4.157 ns; flat skew 0.496 ns (placement parasitics); sign-off's port skew 0.593 ns against 0.5 on one register (open) | top-10 |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | slice VDD 0.269%, VSS 0.187% at peak, fed at the top's TopMetal2 crossings; top could not run (58 trunk buffer supply pins on no net, fixed in the scripts, not rebuilt) | slice-9, top-10 |
| Antennas | none | slice 0; top 0 after three rounds of repair (267, 5, 0) | slice-9, top-10 |
| Decap | half the free row area | slice 50.2% (own script; it read 0.0% before, as it skipped the kit's decap class); top 50.0% placed before detailed routing | slice-9, top-10 |
| Spares | within 150 um of any cell | slice 134.9 um farthest; top has no spare groups in top-10 (the flow now places 120, 125.9 um farthest on top-10's placement) | slice-9, top-10 |
| DRC, LVS | clean | slice clean (SIGNOFF PASS); top LVS 13 of 14 items pass, the slice's own item waited for its PASS; top DRC see Status | slice-9, top-10 |
| MBIST March C- on every macro | passes on the final netlist | passes on both final netlists, all 18 macros (5,132 cycles at the top) | netsim on slice-7, top-10 |
| Coverage | 90% of lines and branches | slice 99.8% / 99.0%, top 99.4% / 98.6% | `make check` |
| Mutants | 26 of 30, 14 of 20 control | slice passes (28 of 30); top 24 of 30 (open), 19 of 20 control | `make check` |

## Status

The design is not signed off. The slice is: `signoff run signoff/swp_slice.toml` on run slice-9 ends in SIGNOFF
PASS, and its figures are recorded in `runs/signoff.csv`. The top's last full sign-off run is still that of run
top-10 (SIGNOFF FAIL); its flow has since gained timing repair at global route, an ECO stage on the routed top, spare
groups and a split of the reg_clk root, and run top-13 takes it through them (see Open). Closed so far:

- the specification, interface and integration documents, the review table, and the Murphi models (`make model`);
- the full RTL of both levels, the reference model and both benches, with coverage above 90% on both levels in CI;
- constraints for every mode; both levels placed within 5% of the period at the slow corner;
- the slice, signed off (runs/slice_routing.rst): clock tree, routing, an ECO stage on the routed block to a 0.06 ns
  hold margin with its own buffer for every slow macro input, fill of every layer without spacing markers, and its
  abstract written one corner at a time, rebuilt by `make -f flow/flow.mk flow-swp_slice-finish`;
- the top's congestion (DR-9): placed without the placer's timing and routability modes, the top routes globally with
  179 overflows after its tree (50,290 before) and the detailed router ends with no marker (runs/top_placement.rst,
  runs/top_routing.rst);
- the top's clock tree within its budgets at placement: gate copies by reach, taps a stage ahead of the slice pins,
  balancing near the taps (runs/top_clock.rst);
- top sign-off items that pass on top-10: design, bench, size, placement, structure, antenna, routing, parasitics,
  corners, equivalence, RTL comparison, coverage, exceptions, constraints, SDC, power, gate simulation, macros, and 13
  of 14 LVS items; crossings pass with the configuration of this commit (`--only crossings`);
- the top's fill: `flow/common/fill.py` fills the merged top in about 5 minutes and 1.7 GB (it had not finished one
  layer in 13 minutes before), without flattening the slices;
- the top's four-state simulation: chains end on a flop with reset, and no control output is unknown after reset on
  the top-10 tree netlist; the slice's scan, four-state and MBIST simulations pass on its final netlist;
- the project's own scripts, each seen to fail on a planted case (`make own-checks`, run by `make signoff`); the decap
  check now counts the kit's decap cells, which it used to skip.

Open, with the cause (the top's misses are in `signoff/pending`):

- Top timing (runs/top_timing.rst). Routed, top-10 missed setup by 3.05 ns and hold by 1.34 ns: the kit's wires cost
  about 2 ohm per um, the router detoured long nets and clock nets round the congested middle of the strip, and a
  bank's read (5.47 ns in the macro) was captured by a register far from it, clocked 0.85 ns before the macro. Repair
  at global route brought setup from -5.12 to -1.38 ns on top-13's tree, and the incremental route after it gave back
  1.6 ns (-3.02 ns); hold repair there stalls on the macros' BIST inputs at about -1.45 ns. A lower placement density (top-11) and registers moved beside their SRAMs (top-12)
  made it worse and were not kept.
- Top clock once routed: block-wide insertion 6.361 ns against 5.1 and skew 2.342 ns against 0.7 (top-10), from the
  same detours; port skew 0.593 ns against 0.5 on one register.
- Top-13 (the committed flow) was still in detailed routing at landing (193 markers in the router's 12th pass), and
  the ECO stage tried on top-10's routed top had reached setup -0.93 ns on the flow's extraction before its reroute
  of 59,362 nets, which had not ended (runs/top_timing.rst). No top sign-off has run on the committed flow.
- Top grid and IR: fixed in the scripts (the trunk buffers' supplies are joined before dont_touch), not yet signed off
  on a rebuilt top.
- Top DRC, on top-10 with the refilled slice and the top's new fill (`--only drc`, the deck's extra rules off, 79
  minutes): density and front-end rules pass; M2Fil.c and M3Fil.c, one marker each, where the top routes within the
  slice's west 4.8 um, which its abstract leaves unobstructed and its fill covers; 6,144 metal1_pin_Offgrid markers,
  all inside the slices, which the slice's own run does not check. The fill-to-fill rules of the extra deck were left
  out there; a KLayout space check of the project's finds none on the slice or the top.
- Top LVS: the slice is now signed off, but top-10's GDS carries slice-7's layout, and the top has not been merged again.
- The top's mutant check catches 24 of 30; the six survivors change nothing that the ports show, and the new reset
  tests (doc/verification.rst) do not change that.
- Own scripts on the top-10 results (runs/top_routing.rst): flat timing fails as sign-off does; the level IR sum cannot
  read the top's drop; top-10 has no spare groups. The netlist simulations of both final netlists pass (scan shift,
  unknown outputs, MBIST on all 18 macros).

RTL freeze: the RTL of commit 411591a is frozen (the RTL has not changed since). An RTL change from now on needs a
reason from a report, a review or a failing test.

## Building and testing

The landing checks, which CI runs from a clean checkout:

    make check

This runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the slice through global and detailed
placement and holds the placed database to its constraints in every mode (`make flow-ci`), runs sign-off's early checks
on both levels (`make early`), and holds the placed slice to the floorplan and scan targets (`make floorplan-check`).

The whole build and sign-off, from RTL to GDS on both levels, then `signoff run` on each and the project's own
scripts (`make own-checks`); it takes several hours:

    make signoff

`make handoff` then gathers each level's GDS, netlist, SPEF, SDC and, for the slice, its LEF and Liberty views into
`build/handoff/`.

Other targets: `make model` runs the two Murphi models (about three minutes), `make docs` checks that the documents
render, and `make -f flow/flow.mk flow-swp_slice-place` (or `-cts`, `-views`, `flow-swp_group-place`) runs a level of
the flow into `build/`.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, the IHP SG13G2 PDK with its SRAM
macros, Verilator, Icarus Verilog, KLayout, and rumur for `make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common/` (SRAM, clock-gate and synchroniser wrappers, MBIST engine), `slice/`, `top/` |
| `tb/` | the block bench `swp_tb` with its reference model, the slice bench `swp_slice_tb`, and the netlist simulation benches |
| `model/` | Murphi models of the redundancy protocol and of the pipelines |
| `constraints/` | SDC for each level and mode (`func`, `mbist`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan and repair hooks |
| `designs/`, `signoff/` | sign-off designs and configurations; `signoff/*.limits.toml` are the locked limits |
| `scripts/`, `tests/cases/` | the floorplan and scan-target check, the own sign-off scripts and netlist simulations with their planted bad inputs, the layout renderer |
| `doc/` | specification, interface, integration notes, design review, models, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
