# coreopsis-swp

coreopsis-swp is the four-port-pair slice group of a dual-plane avionics Ethernet switch, built in IHP SG13G2 at
133.33 MHz (7.5 ns). Each port pair is an A-plane and a B-plane 1 Gb/s link carrying the same virtual links. A slice
(`swp_slice`, hardened once and placed four times) checks CRC, polices every virtual link against its bandwidth
allocation gap, keeps the first valid copy of each sequence number and schedules egress with time-triggered windows.
The top (`swp_group`) holds the shared frame buffer (eight 256x64 banks behind a crossbar), the descriptor queues, the
free-cell list, the time-synchronisation compression master, the register port and the memory BIST controller.
The specification is [doc/specification.rst](doc/specification.rst); ports and registers are in
[doc/interface.rst](doc/interface.rst).

![swp_group routed (run top-17a): four slices along the south edge, the two bank rows and the two-port SRAMs as outlines, the top's logic cells in the channel and the queue region, and the TopMetal2 supply buses and fingers (VDD red, VSS green)](doc/swp_group_placed.png)

The picture is drawn by `scripts/render_layout.py` (`-rd supply=TopMetal2`) from the final DEF of run top-17a,
without fill and decap cells.

## Targets and results

Figures come from the runs named in the last column; [runs/](runs/) has the records. All runs are on the RTL of
commit 411591a, which is frozen (below). The slice's figures are sign-off's on run slice-11 (`signoff run
signoff/swp_slice.toml --record` on the routed, ECO'd and filled slice, SIGNOFF PASS), the slice's flow and
constraints of this commit; rows naming slice-9 or slice-10 come from the slice before its link ports got their hold
margin (slice-10 is slice-9 finished again with the pin-box snap of the fill step, with slice-9's figures). Slice-12, the slice of this commit's fill bands, is slice-11 filled again and
passes sign-off with the same figures (`signoff run signoff/swp_slice.toml -D build=build/slice12`). The top's are sign-off's on
run top-17a (`signoff run signoff/swp_group.toml -D build=build/top17a --record` on the routed and filled top with
the new power grid and its antenna round, without an ECO stage, slice-12 inside, SIGNOFF OPEN) or on top-17, the same
top before its antenna round, where the row names it; rows naming earlier runs say so. See Status for the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice setup +0.326 ns; top -3.253 ns, 1,642 of 21,047 endpoints, on nets detoured round bank row M (open); top-17 -0.02 ns at global route (router's parasitics) | slice-11, top-17a, top-17 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice +0.083 ns; top -0.188 ns | slice-4, top-9 |
| Hold, every corner | 0 ns, 50 ps uncertainty | slice +0.035 ns at fast, with 0.3 ns more on the link ports; top -0.507 ns at slow, -0.415 ns at fast, 100 to 255 endpoints, scan inputs (open; slice views without driving cells since top-17) | slice-11, top-17a |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (1.5x locked for synthesis) | 19,940 synthesised (sign-off's count), 22,904 in the routed slice-6 | slice-7, slice-6 |
| Cells, top without slices | 14,000 planned, 42,000 locked for synthesis | 41,427 logic cells synthesised (size check passes), 58,179 placed | top-9 |
| Slice utilisation | 53% | 53.8% as sized, 60.7% as placed (own script); 378,830 um2 of cells routed in a 858,560 um2 core (slice-11: 379,416 um2, 60.8% in sign-off's count) | slice-9, slice-11 |
| Channels between slices | 30 um | 29.76 um | top-9 |
| Block outline | about 2:1 | die 3,618.24 x 1,954.26 um (slice die 879.84 x 994.14 um) | top-9, slice-7 |
| Global route overflow | 0 | slice 0; top 12, left to the detailed router, which ends with no marker (top-15b: 162 and 4 markers) | slice-7, top-17, top-15b |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | routed (own script, slow): block pin to slice pins 2.92 to 3.20 ns (budget 2.5), slice pins 0.281 ns apart (0.15), latest sink 5.739 ns, skew 2.128 ns (open); sign-off's clock checks pass (port skew, clock-pin slew); at placement 2.559 to 2.571 ns to the slice pins (top-10) | top-17, top-10 |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | slice 0.244% at peak (sign-off's worst rail); top VDD 0.63%, VSS 0.59% at peak with the new grid (old grid, top-15bn: 7.41% and 4.36%); both levels 0.80% (VDD) and 0.74% (VSS) at 1.25x peak (own script) | slice-11, top-17 |
| Antennas | none | slice 0; top 0 after one round of diodes on the routed top (top-17: 299 nets before it) | slice-11, top-17a |
| Decap | half the free row area | slice 50.2%, top 50.0% (own script) | slice-12, top-17 |
| Spares | within 150 um of any cell | slice 139.9 um farthest; top 120 groups, 131.9 um farthest (own script) | slice-12, top-17 |
| DRC, LVS | clean | slice clean (SIGNOFF PASS); top DRC (the kit's deck, 0 violations) and LVS pass with the new grid, router 0 markers | slice-12, top-17a, top-17 |
| MBIST March C- on every macro | passes on the final netlist | passes on both final netlists, all 18 macros (5,132 cycles at the top) | netsim on slice-7, top-17a |
| Coverage | 90% of lines and branches | slice 99.8% / 99.0%, top 99.4% / 98.6% | `make check` |
| Mutants | 26 of 30, 14 of 20 control | slice passes (28 of 30); top 24 of 30 (open, `tool:` row), 19 of 20 control | `make check` |

## Status

The design is not signed off. The slice is: `signoff run signoff/swp_slice.toml` on run slice-11 ends in SIGNOFF
PASS, its figures are recorded in `runs/signoff.csv`, and slice-12 (slice-11 filled again, clear of the top's new
supply fingers) passes with the same figures. The top's latest sign-off run is that of run top-17a
(`signoff run signoff/swp_group.toml -D build=build/top17a --record`, SIGNOFF OPEN: 27 checks pass, DRC, LVS,
routing, antennas and IR among them; open are setup and hold, slew and capacitance, and the mutants' `tool:` row).
Top-17a is the flow of this commit from synthesis to detailed route against slice-12's views with the new power grid
(run top-17, whose global route and detailed route ran on the scripts of commit 14fbd8e), then one antenna round of
`flow/swp_group/drt_antennas.tcl`, finished without an ECO stage (the finish steps of `flow/flow.mk` run by hand,
since make would rebuild the slice for the changed fill script), with slice-12 inside. Its figures are in
`runs/signoff.csv`. Top-17's own run (SIGNOFF FAIL) differed by its 299 antenna nets and by rows of earlier misses
that it no longer had.
Closed so far:

- the specification, interface and integration documents, the review table, and the Murphi models (`make model`);
- the full RTL of both levels, the reference model and both benches, with coverage above 90% on both levels in CI;
- constraints for every mode; both levels placed within 5% of the period at the slow corner;
- the slice, signed off (runs/slice_routing.rst): clock tree, routing, an ECO stage on the routed block to a 0.06 ns
  hold margin with its own buffer for every slow macro input and its antenna diodes routed as its own edits, fill of
  every layer without spacing markers, pin boxes snapped to the drawing grid, 0.3 ns of hold margin on the link
  ports, and its abstract written one corner at a time and without the SDC's driving cells, rebuilt by
  `make -f flow/flow.mk flow-swp_slice-finish`;
- the top's power grid (runs/top_power.rst): TopMetal2 buses through the five taps of each rail and north-south
  TopMetal2 fingers over every slice supply pin; the routed top-17 drops 0.63% (VDD) and 0.59% (VSS) against 1.0%
  (the old grid 7.41% and 4.36%), and both levels together 0.80% and 0.74% at 1.25 times peak against 2%;
- the top's routing: 12 global route overflows, no marker after the detailed route (1 h 2 min on 7 threads), and no
  antenna violation after one round of 546 diodes (`flow/swp_group/drt_antennas.tcl`); routing and LVS pass;
- top sign-off checks that pass on top-17a: lock, design, bench, size, placement, structure, antennas, grid,
  equivalence, crossings, parasitics, corners, coverage, constraints, exceptions, SDC, clocks, gate simulation,
  macros, power, routing, IR, LVS, RTL, DRC (1 h 26 min), levels and goals;
- the top's fill: `flow/common/fill.py` fills the merged top in about 5 minutes without flattening the slices, and
  snaps the kit's off-grid memory pin box;
- the netlist simulations of both final netlists (scan shift through all 21 chains, no control output unknown after
  reset, MBIST on all 18 macros), on slice-7's and top-17a's;
- the project's own scripts, each seen to fail on a planted case (`make own-checks`, run by `make signoff`); on
  top-17 the level IR sum, channels, spares, decap and port buffers pass.

Open, with the cause (the top's misses are in `signoff/pending`):

- Top setup: -3.253 ns at slow, 1,642 of 21,047 endpoints (top-17a), against -0.02 ns at global route after repair.
  The worst path runs from a packer's `hit_last` to bank 0's address register; on it an `a21o_1` below bank row M
  drives an inverter above the row through 2,031 um of wire for 386 um between them (476.7 fF, over 2 ns). The SRAMs
  of row M block Metal1 to Metal4, so nets that cross the row take its gaps or TopMetal1. The global route already
  took that net the long way; repair there read -0.02 ns largely because the kit's layer values give Metal5 0.086 fF per um,
  where a fit to sign-off's extraction gives 0.20 (`scripts/layer_caps.py`, runs/top_timing.rst), and the router
  puts the least-slack nets on Metal4 and above. The flow's Metal5 value has not been corrected yet.
- Top hold: -0.507 ns at slow, -0.415 ns at fast (100 to 255 endpoints, scan inputs fed from registers nearby); the
  flow repairs hold after the tree but not at global route, where top-17 read -0.29 ns.
- Top slew and capacitance: 35 slew and 76 capacitance misses at slow, the detoured net above and SRAM outputs
  driving long nets unbuffered (bank 5's A_DOUT[29] at 113 fF against 64).
- The top has no working ECO: one round on top-15b changed 13,560 nets, whose route was a whole detailed route, and
  routing them without their neighbours left 108,783 markers after one pass (eco-15). Its rounds are off
  (`group_eco_rounds = 0`), so the misses above must close before detailed routing.
- Top clock, routed (own script on top-17, slow): the slice pins are reached 2.92 to 3.20 ns after the block pin
  (budget 2.5) and 0.281 ns apart (0.15), the latest sink at 5.739 ns (limit 5.1), 2.128 ns block-wide skew (0.7);
  sign-off's own clock checks pass (port skew, clock-pin slew).
- Top port buffers (a `tool:` row): the 152 link ports meet their slice pins with no buffer at the top
  (`flow/swp_group/link_ports.tcl` keeps them straight: no row stands within 800 um of them), and sign-off reads each
  slice as its Liberty cell without looking behind its pins. Each port is buffered inside the slice, whose own check
  of port buffers passes. The own script `make -f scripts/signoff.mk own-ports` stands in: every top port meets a
  buffer at the top (168) or behind the one slice pin it goes to (152), none without (top-17); it fails on a slice
  whose rx_a_valid pin loses its buffer.
- The top's mutant check catches 24 of 30 (a `tool:` row). Survivors 19, 21 and 25 are kinds that the command sets
  aside once its proof has decided, but every proof runs under a 20 s CPU limit at patience 4 and at patience 40,
  while the same proofs take 48 s by hand and decide. No own check stands in, since it would repeat the command's
  proof. The other three survivors change nothing that the ports show (doc/verification.rst).
- Top-16's detailed route stopped twice at its 24th pass with one worker busy and no output (runs/top_timing.rst).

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
| `scripts/`, `tests/cases/` | the floorplan and scan-target check, the own sign-off scripts and netlist simulations with their planted bad inputs, the layout renderer, the layer capacitance fit |
| `doc/` | specification, interface, integration notes, design review, models, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
