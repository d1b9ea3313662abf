# coreopsis-swp

coreopsis-swp is the four-port-pair slice group of a dual-plane avionics Ethernet switch, built in IHP SG13G2 at
133.33 MHz (7.5 ns). Each port pair is an A-plane and a B-plane 1 Gb/s link carrying the same virtual links. A slice
(`swp_slice`, hardened once and placed four times) checks CRC, polices every virtual link against its bandwidth
allocation gap, keeps the first valid copy of each sequence number and schedules egress with time-triggered windows.
The top (`swp_group`) holds the shared frame buffer (eight 256x64 banks behind a crossbar), the descriptor queues, the
free-cell list, the time-synchronisation compression master, the register port and the memory BIST controller.
The specification is [doc/specification.rst](doc/specification.rst); ports and registers are in
[doc/interface.rst](doc/interface.rst).

![swp_group after detailed placement (run top-8): four slices along the south edge, the two bank rows, the two-port SRAMs and the top's cells in the strip above](doc/swp_group_placed.png)

The picture is drawn by `scripts/render_layout.py` from the placed database of run top-8.

## Targets and results

Figures come from the runs named in the last column; [runs/](runs/) has the records. The slice's figures (run slice-6)
and the top's placement (run top-8) are from the RTL of commit 411591a; the slice's flow scripts are those of commit
8adf083. Bench figures are from the commit that this README lands with. The top has not been routed, so its timing is
from placement with estimated wires, against the slice's routed abstract.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice setup +0.318 ns at sign-off (extracted); top WNS -0.280 ns, TNS -8.57 ns after placement | slice-6, top-8 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice +0.083 ns; top -0.280 ns | slice-4, top-8 |
| Hold, every corner | 0 ns, 50 ps uncertainty | slice -0.089 ns on four SRAM inputs (open, no ECO yet); top +0.011 ns after its tree on the top-6 placement | slice-6, top-6-cts |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (1.5x locked for synthesis) | 18,571 synthesised, 22,904 in the routed slice | slice-6 |
| Cells, top without slices | 14,000 planned, 42,000 locked for synthesis | 41,427 logic cells synthesised (sign-off size check passes), 61,051 placed | top-8 |
| Slice utilisation | 53% | 52.8% as sized, 60.6% routed (scan, tree, repair, spares, diodes) | slice-6 |
| Channels between slices | 30 um | 29.76 um | top-8 |
| Block outline | about 2:1 | die 3,618.24 x 1,954.26 um (slice die 879.84 x 994.14 um) | top-8, slice-6 |
| Global route overflow | 0 | slice 0; top 50,290 (Metal3 88% used), open | slice-6, top-8 |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | slice 1.28 to 1.58 ns inside; block pin to slice pins 2.470 to 2.486 ns; top flops 3.77 to 5.20 ns (open) | slice-6, top-6-cts |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | slice VDD 0.667% at peak (open); top not run | slice-6 |
| Antennas | none | slice 0 | slice-6 |
| Decap | half the free row area | slice 50.0% | slice-6 |
| Spares | within 150 um of any cell | slice 125.3 um farthest | slice-6 |
| DRC, LVS | clean | slice LVS clean; DRC open (no filler in the row gaps of that database, no density fill) | slice-6 |
| MBIST March C- on every macro | passes on the final netlist | passes on the placed netlists of both levels (18 macros); final top netlist not built | netsim on slice-5 and top-6 |
| Coverage | 90% of lines and branches | slice 99.53% / 98.74%, top 99.24% / 98.40% | `make check` |
| Mutants | 26 of 30, 14 of 20 control | slice passes; top 22 of 30 (open), 19 of 20 control | `make check` |

## Status

The design is not signed off. The slice has reached GDS and been through every check of `signoff run`, which ends in
SIGNOFF FAIL on the misses listed in `signoff/pending`; the top is placed and its clock tree has been built once, but it
has not been routed. Closed so far:

- the specification, interface and integration documents, the review table, and the Murphi models (`make model`);
- the full RTL of both levels, the reference model and both benches, with coverage above 90% on both levels in CI;
- constraints for every mode; both levels placed within 5% of the period at the slow corner;
- the slice through clock tree, routing, antenna repair, spares and decap to GDS, with its abstract written from the
  routed block one corner at a time;
- the project's own scripts, each seen to fail on a planted case: netlist simulations (scan shift, unknown outputs,
  MBIST), flat timing, block-wide clock insertion and skew, IR of both levels, utilisation and channels, spares and
  decap (`make own-checks`, run by `make signoff`).

Open, with the cause:

- Top routing: global route of the top overflows (DR-9), so detailed routing, GDS and the top's sign-off have not run.
- Top clock tree: the top's gated flops arrive up to 1.1 ns after the target (3.77 to 5.20 ns against 4.3 ns), so the
  0.3 ns skew between the top and the slices is missed; their clock gates need earlier taps (runs/top_clock.rst).
- Slice sign-off misses (`signoff/pending`): hold -0.089 ns and one slew of 0.600 ns at SRAM inputs, for an ECO stage on
  the routed database that is not yet written; IR drop 0.667% against its 0.6% share; DRC from row gaps without filler
  cells in the signed database and from density fill, which has not run; the record row.
- The routed slice database was patched after routing (75 spare tie nets renamed to the name that `spares.tcl` now
  gives); a rebuild from the committed scripts has not been run.
- The top's four-state simulation fails: `scan_out[18]` and `scan_out[19]` are unknown for a few cycles after reset,
  because their chains end on flops without a reset (doc/verification.rst).
- The top's mutant check catches 22 of 30; the eight survivors change nothing that the ports show.
- RTL freeze has not been declared.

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
