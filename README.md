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
commit 411591a, which is frozen (below). The slice's figures are sign-off's on run slice-11 (`signoff run
signoff/swp_slice.toml --record` on the routed, ECO'd and filled slice, SIGNOFF PASS), the slice's flow and
constraints of this commit; rows naming slice-9 or slice-10 come from the slice before its link ports got their hold
margin (slice-10 is slice-9 finished again with the pin-box snap of the fill step, with slice-9's figures), and the
routed tops so far carry slice-10. The top's are sign-off's on
run top-10 (`signoff run signoff/swp_group.toml` on the routed top with the slices' filled GDS and without fill of its
own, SIGNOFF FAIL), unless the row says otherwise. The top's flow has changed since top-10, and run top-14 (the flow
of commit b762c75) is the latest top run: see Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice setup +0.326 ns; top -3.050 ns, 2,168 of 21,046 endpoints (open); top-14 -0.17 ns at global route (router's parasitics, TNS -0.85 ns), not yet signed off | slice-11, top-10, top-14 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice +0.083 ns; top -0.188 ns | slice-4, top-9 |
| Hold, every corner | 0 ns, 50 ps uncertainty | slice +0.035 ns at fast, with 0.3 ns more on the link ports; top -1.337 ns at slow, -0.983 ns at fast (open); top-14 -0.21 ns at global route | slice-11, top-10, top-14 |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (1.5x locked for synthesis) | 19,940 synthesised (sign-off's count), 22,904 in the routed slice-6 | slice-7, slice-6 |
| Cells, top without slices | 14,000 planned, 42,000 locked for synthesis | 41,427 logic cells synthesised (size check passes), 58,179 placed | top-9 |
| Slice utilisation | 53% | 53.8% as sized, 60.7% as placed (own script); 378,830 um2 of cells routed in a 858,560 um2 core (slice-11: 379,416 um2, 60.8% in sign-off's count) | slice-9, slice-11 |
| Channels between slices | 30 um | 29.76 um | top-9 |
| Block outline | about 2:1 | die 3,618.24 x 1,954.26 um (slice die 879.84 x 994.14 um) | top-9, slice-7 |
| Global route overflow | 0 | slice 0; top 179 after its tree, cleared by the detailed router (0 markers; 50,290 overflows in top-8); top-14 108 | slice-7, top-10, top-14 |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | block pin to slice pins 2.559 to 2.571 ns; top flops 3.820 to 4.157 ns; flat skew 0.496 ns (placement parasitics); sign-off's port skew 0.593 ns against 0.5 on one register (open) | top-10 |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | slice 0.244% at peak (sign-off's worst rail; slice-9: VDD 0.269%, VSS 0.187%), fed at the top's TopMetal2 crossings; top could not run (58 trunk buffer supply pins on no net, fixed in the scripts, not rebuilt) | slice-11, slice-9, top-10 |
| Antennas | none | slice 0; top 0 after three rounds of repair (267, 5, 0) | slice-9, top-10 |
| Decap | half the free row area | slice 50.2% (own script; it read 0.0% before, as it skipped the kit's decap class); top 50.0% placed before detailed routing | slice-9, top-10 |
| Spares | within 150 um of any cell | slice 134.9 um farthest; top has no spare groups in top-10 (the flow now places 120, 125.9 um farthest on top-10's placement) | slice-9, top-10 |
| DRC, LVS | clean | slice clean (SIGNOFF PASS); top LVS 13 of 14 items pass, the slice's own item waited for its PASS; top DRC see Status | slice-11, top-10 |
| MBIST March C- on every macro | passes on the final netlist | passes on both final netlists, all 18 macros (5,132 cycles at the top) | netsim on slice-7, top-10 |
| Coverage | 90% of lines and branches | slice 99.8% / 99.0%, top 99.4% / 98.6% | `make check` |
| Mutants | 26 of 30, 14 of 20 control | slice passes (28 of 30); top 24 of 30 (open), 19 of 20 control | `make check` |

## Status

The design is not signed off. The slice is: `signoff run signoff/swp_slice.toml` on run slice-11 ends in SIGNOFF
PASS, and its figures are recorded in `runs/signoff.csv`. The top's last full sign-off run is still that of run
top-10 (SIGNOFF FAIL). Run top-14 takes the committed top flow from top-13's tree through global and detailed
routing; its ECO, finish and sign-off had not run when these figures were written (see Open). Closed so far:

- the specification, interface and integration documents, the review table, and the Murphi models (`make model`);
- the full RTL of both levels, the reference model and both benches, with coverage above 90% on both levels in CI;
- constraints for every mode; both levels placed within 5% of the period at the slow corner;
- the slice, signed off (runs/slice_routing.rst): clock tree, routing, an ECO stage on the routed block to a 0.06 ns
  hold margin with its own buffer for every slow macro input, fill of every layer without spacing markers, pin boxes
  snapped to the drawing grid, and its abstract written one corner at a time, rebuilt by
  `make -f flow/flow.mk flow-swp_slice-finish`;
- the top's routed timing at global route (runs/top_timing.rst): the router puts the least-slack 30% of nets on the
  low-resistance layers and keeps less of Metal4 and TopMetal1 back, which took top-13's tree from -5.12 ns setup and
  -2.19 ns hold to -1.76 and -0.14 ns before repair, and, with setup repair, to -0.17 and -0.21 ns (top-14; top-13
  had -3.02 and -1.43 ns after its repair);
- the top's congestion (DR-9): placed without the placer's timing and routability modes, the top routes globally with
  108 overflows after its tree, and the detailed router ends with a handful of markers (runs/top_placement.rst,
  runs/top_routing.rst, runs/top_timing.rst);
- the top's clock tree within its budgets at placement: gate copies by reach, taps a stage ahead of the slice pins,
  balancing near the taps (runs/top_clock.rst);
- top sign-off items that pass on top-10: design, bench, size, placement, structure, antenna, routing, parasitics,
  corners, equivalence, RTL comparison, coverage, exceptions, constraints, SDC, power, gate simulation, macros, and 13
  of 14 LVS items; crossings pass with the configuration of this commit (`--only crossings`);
- the top's fill: `flow/common/fill.py` fills the merged top in about 5 minutes and 1.7 GB, without flattening the
  slices; the kit's off-grid memory pin box (6,144 metal1_pin_Offgrid markers in the top's check) is snapped at
  fill, and the top's check of top-10 merged again reads no such marker;
- the top's four-state simulation: chains end on a flop with reset, and no control output is unknown after reset on
  the top-10 tree netlist; the slice's scan, four-state and MBIST simulations pass on its final netlist;
- the project's own scripts, each seen to fail on a planted case (`make own-checks`, run by `make signoff`).

Open, with the cause (the top's misses are in `signoff/pending`):

- Top sign-off on the committed flow. Top-14's detailed route took 2 h 37 min on 8 threads and ended its 64 passes
  with 6 markers; the flow's first antenna round (264 violations) took another 1 h 29 min to 8 markers, and its
  second (11 violations) was routing when these figures were written, so its ECO on the extracted top, finish and
  sign-off have not run. The figures of the top's sign-off are still
  top-10's: setup -3.05 ns, hold -1.34 ns, slew, capacitance and fanout misses, port skew 0.593 ns against 0.5.
- Top hold at the link ports: their nets join the port straight to the slice pin and take no cell; at global route
  top-14 read -0.146 ns from `rx_a_data` into `u_slice1`. The margin has to come from inside the slice.
- Top clock once routed: block-wide insertion 6.361 ns against 5.1 and skew 2.342 ns against 0.7 (top-10); top-14
  still detours 64 clock nets at global route (95 in top-13), mostly of the SRAMs' tree; port skew 0.593 ns against
  0.5 on one register (top-10).
- Top grid, IR and LVS: fixed in the scripts (trunk buffer supplies joined; the finish merges the signed-off slice),
  not yet signed off on a rebuilt top.
- Top DRC: on top-10 merged again with the snapped slice (`--only drc`, extra rules off): one M2Fil.c and one M3Fil.c
  marker where top-10 routed within the slice's west 4.8 um. The top's global route stage now obstructs the strips
  that the slice's abstract leaves open (`flow/swp_group/slice_edges.tcl`, commit 4ce5053); top-14 was routed before
  that change, so its routing can still use them. On top-13's tree the router then reads 162 overflows and -1.56 ns
  setup, -0.34 ns hold before repair (top-13f, against 108 and -1.76, -0.14 without).
- The top's mutant check catches 24 of 30; the six survivors change nothing that the ports show.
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
