# coreopsis-swp

coreopsis-swp is the four-port-pair slice group of a dual-plane avionics Ethernet switch, built in IHP SG13G2 at
133.33 MHz (7.5 ns). Each port pair is an A-plane and a B-plane 1 Gb/s link carrying the same virtual links. A slice
(`swp_slice`, hardened once and placed four times) checks CRC, polices every virtual link against its bandwidth
allocation gap, keeps the first valid copy of each sequence number and schedules egress with time-triggered windows.
The top (`swp_group`) holds the shared frame buffer (eight 256x64 banks behind a crossbar), the descriptor queues, the
free-cell list, the time-synchronisation compression master, the register port and the memory BIST controller.
The specification is [doc/specification.rst](doc/specification.rst); ports and registers are in
[doc/interface.rst](doc/interface.rst).

![swp_group after detailed placement (run top-4): four slices along the south edge, the two bank rows, the two-port SRAMs and the top's cells in the strip above](doc/swp_group_placed.png)

The picture is drawn by `scripts/render_layout.py` from the placed database of run top-4.

## Targets and results

Figures come from the runs named in the last column; [runs/](runs/) has the records. Bench figures are from the commit
that this README lands with. The slice's placement figures are from the RTL of commit 5213520, the top's from the
RTL of commit 395fc11 (run top-6) and of earlier commits for runs top-1 to top-5. Nothing has been routed yet, so every timing figure is from placement with estimated wires,
and the SRAMs are timed by the kit's Liberty views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice WNS +0.083 ns after placement, +0.080 ns after its clock tree; top WNS -0.595 ns, TNS -2.88 ns after placement | slice-4, top-6 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice met; top missed | as above |
| Hold, fast corner | 0 ns, 50 ps uncertainty | slice +0.051 ns after its tree (165 hold cells); top not run | slice-4 |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (34,000 locked, 1.5x synthesised) | 18,571 synthesised, 21,238 placed | slice-4 |
| Cells, top without slices | 14,000 planned (28,000 locked, 1.5x synthesised) | 44,025 synthesised (run top-4), 58,283 placed | top-4, top-6 |
| Slice utilisation | 53% | 53.2% as sized with scan flops, 55.5% placed | slice-4 |
| Channels between slices | 30 um | 29.76 um | top-4 |
| Block outline | about 3,510 x 1,780 um | die 3,618.24 x 1,791.72 um | top-4 |
| Global route overflow | 0 | slice 0; top 39,421 (Metal3 87% used) | slice-4, top-4 |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | slice tree 1.44 to 1.59 ns; block tree not built | slice-4 |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | not run | |
| Antennas, fill, decap, spares, DRC, LVS | none, half the free rows, 150 um | not run (nothing routed) | |
| MBIST March C- on every macro | passes on the final netlist | passes on RTL (18 macros, 5,133 cycles); final netlist not built | swp_tb mbist |
| Mutants | 26 of 30, 14 of 20 control | slice passes; top 22 of 30 (open), 19 of 20 control | `make check` |

## Status

The design is not signed off: no level has reached GDS, and `signoff run` has been run only for the checks that
`make check` runs (lock, design, bench, mutants, and the early checks of constraints). Closed so far:

- the specification, interface and integration documents, and the review table with the second review's six cases,
  each fixed in the design before its RTL was written;
- the Murphi models of the redundancy protocol and of the pipelines (`make model`), whose findings are in the
  specification;
- the full RTL of both levels, the reference model and both benches; every run passes on the RTL;
- constraints for every mode, the flow with its hooks, both levels placed, the slice's clock tree.

Open, with the cause:

- The top misses 7.5 ns at placement by 0.595 ns (target -0.375 ns), in a read engine and the packers, and its global route
  overflows because it holds three times its planned cells in a strip sized for the plan.
- The top's mutant check catches 22 of 30; the eight survivors change nothing that the ports show
  (`signoff/pending`, `doc/verification.rst`).
- Not yet built: the top's clock tree, routing, GDS, the hand-off views, IR drop, spares, decap and fill, the scan
  shift and four-state simulations, flat timing, MBIST on the final netlist, and `make signoff`.
- Coverage is not yet in CI; it starts at RTL freeze, which has not been declared.

## Building and testing

The landing checks, which CI runs from a clean checkout:

    make check

This runs `signoff run --only lock,design,bench,mutants` on both levels, takes the slice through global and detailed
placement and holds the placed database to its constraints in every mode (`make flow-ci`), runs sign-off's early checks
on both levels (`make early`), and holds the placed slice to the floorplan and scan targets (`make floorplan-check`).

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
| `tb/` | the block bench `swp_tb` with its reference model, and the slice bench `swp_slice_tb` |
| `model/` | Murphi models of the redundancy protocol and of the pipelines |
| `constraints/` | SDC for each level and mode (`func`, `mbist`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan and repair hooks |
| `designs/`, `signoff/` | sign-off designs and configurations; `signoff/*.limits.toml` are the locked limits |
| `scripts/`, `tests/cases/` | the floorplan and scan-target check and its bad input, the layout renderer |
| `doc/` | specification, interface, integration notes, design review, models, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
