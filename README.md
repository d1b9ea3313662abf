# coreopsis-swp

coreopsis-swp is the four-port-pair slice group of a dual-plane avionics Ethernet switch, built in IHP SG13G2 at
133.33 MHz (7.5 ns). Each port pair is an A-plane and a B-plane 1 Gb/s link carrying the same virtual links. A slice
(`swp_slice`, hardened once and placed four times) checks CRC, polices every virtual link against its bandwidth
allocation gap, keeps the first valid copy of each sequence number and schedules egress with time-triggered windows.
The top (`swp_group`) holds the shared frame buffer (eight 256x64 banks behind a crossbar), the descriptor queues, the
free-cell list, the time-synchronisation compression master, the register port and the memory BIST controller.
The specification is [doc/specification.rst](doc/specification.rst); ports and registers are in
[doc/interface.rst](doc/interface.rst).

![swp_group routed (run top-24): four slices along the south edge, the two bank rows and the two-port SRAMs as outlines, the top's logic cells in the channel and the queue region, and the TopMetal2 supply buses and fingers (VDD red, VSS green)](doc/swp_group_placed.png)

The picture is drawn by `scripts/render_layout.py` (`-rd supply=TopMetal2`) from the final DEF of run top-24 (eco-29 with
ant-32's antenna round), without fill and decap cells.

## Targets and results

Figures come from the runs named in the last column; [runs/](runs/) has the records. The RTL of this commit is that
of 1fd7c72, which changed the register bridge's reset and the time base's phase after the freeze of 411591a
(below). The slice's figures are sign-off's on run slice-13, the slice of this RTL built from synthesis by the flow
of a921cb8 (`signoff run signoff/swp_slice.toml --record`, SIGNOFF PASS); slice-15, the same slice with its second ECO
round on the guides of its first as this commit's flow runs it, ends in SIGNOFF PASS within 0.001 ns of those figures
(setup +0.314 ns, hold +0.047 ns, IR 0.301%, DRC 0) and is the run that `runs/signoff.csv` records; rows naming slice-11 or slice-12 come
from the slice of 411591a (slice-12 is slice-11 filled again, with its figures), and rows naming slice-9 or slice-10
from that slice before its link ports got their hold margin. The top's figures come from the RTL of 411591a: the top
of this commit's RTL has no routed database now (run top-25's detailed route ended, but its databases were lost with
the machine before its ECO rounds ran), so no top figure below is of this commit's RTL. They are
sign-off's on run top-24 (the flow of commit d137cad: top-20's routed database, the third tree and the routing adjustments, slice-12
inside, then three ECO rounds, eco-26, eco-27 and eco-29, the antenna round ant-32 and the finish) from `signoff run
signoff/swp_group.toml -D build=build/top24 -j 8 --record`, SIGNOFF OPEN after 1 h 51 min: 28 checks pass, slack, DRC, LVS and IR among them, no check fails, and electrical and mutants are open on their two `tool:` rows alone; the setup and hold figures marked own are the project's flat timing on top-24's netlist and extraction), or the flow's at global route, as the row
says. Top-23 is the same database with the previous antenna round, which took every decap cell out; rows naming
top-22 (two ECO rounds, no decap either) give that run's figures. See Status for the runs. Rows naming top-20 (no ECO round), top-18 (the previous tree) or top-17 and top-17a
(the previous global route stage) give those runs' figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.24 ns setup uncertainty | 7.5 ns | slice setup +0.313 ns; top met at every endpoint (sign-off's slack check, +0.003 ns; +0.003 ns own, three ECO rounds; flat across both levels +0.003 ns, own script; two rounds -0.126 ns, 24 endpoints; none -0.478 ns, 103 endpoints) | slice-13, top-24, top-22, top-20 |
| Placed WNS at the trial netlist | within 5% (-0.375 ns) | slice +0.083 ns; top -0.188 ns | slice-4, top-9 |
| Hold, every corner | 0 ns, 50 ps uncertainty | slice +0.047 ns at fast, with 0.3 ns more on the link ports; top met at every corner and mode (sign-off's hold and removal pass; flat across both levels +0.026 ns at fast, own script; top-18 -0.456 ns behind the old tree's lengthened leaves) | slice-13, top-24 |
| Throughput, slowest transmit plane, 64-byte line rate, s to s+1 | 89.7 cycles | 89.60 cycles, no frame lost | swp_tb linerate, sign-off bench figure bench_tx_frame_interval_cycles |
| Accept decision after the last FCS byte | 8 cycles | 6, and 7 for a second copy (2,335 decisions, offsets -2 to +2) | swp_slice_tb decision |
| Cells, slice | 17,000 planned (1.5x locked for synthesis) | 20,238 synthesised (sign-off's count; 19,940 on the RTL of 411591a), 22,889 placed in the routed slice-13 (without fill and decap) | slice-13 |
| Cells, top without slices | 14,000 planned, 42,000 locked for synthesis | 41,427 logic cells synthesised (size check passes), 58,179 placed | top-9 |
| Slice utilisation | 53% | 53.9% as sized, 60.5% as placed (own script); 378,270 um2 of cells routed in an 860,456 um2 core (sign-off's count) | slice-13 |
| Channels between slices | 30 um | 29.76 um | top-9 |
| Block outline | about 2:1 | die 3,618.24 x 1,954.26 um with slices of 879.84 x 994.14 um; slice-13's die is 881.76 x 994.14 um, so the top of this RTL will be wider | top-9, slice-7, slice-13 |
| Global route overflow | 0 | slice 0; top 0 with the adjustments of commit 65b658f (top-20, top-25), 13 with the previous ones (top-18), whose detailed route ends with no marker | slice-7, top-20, top-18 |
| Clock insertion and skew, block-wide | 5.1 ns, 0.7 ns | third tree routed (own script on sign-off's netlist and extraction, slow): latest sink 3.420 ns, skew 0.575 ns, slice pins 1.862 to 1.931 ns (budget 2.5), 0.068 ns apart (0.15), top sinks against slices 0.281 ns (0.3); sign-off's clock checks pass (top-20: 3.422 ns, 0.579 ns) | top-24 |
| Static IR drop per rail at 1.25x peak | 2% (top 1.0%, slice 0.6% at peak) | slice 0.301% at peak (sign-off's worst rail); top 0.61% at peak (VSS; VDD 0.60%; top-24; top-23 and top-22 0.63%, without decap; top-20 0.61%; top-18 0.63% / 0.60%; old grid, top-15bn: 7.41% and 4.36%); both levels 0.79% (VDD) and 0.73% (VSS) at 1.25x peak (own script on top-24; top-17 0.80% and 0.74%) | slice-13, top-24 |
| Antennas | none | slice 0; top 0 (top-20 without the ECO rounds: 1 net) | slice-13, top-24 |
| Decap | half the free row area | slice 50.1%, top 50.0% (own script; top-22 and top-23 0.0%: their antenna round took the decap out) | slice-13, top-24 |
| Spares | within 150 um of any cell | slice 133.8 um farthest; top 120 groups, 133.9 um farthest (own script; top-17 131.9 um) | slice-13, top-24 |
| DRC, LVS | clean | slice clean (SIGNOFF PASS); top DRC 0 violations (862 KLayout rules and density) and LVS passes (top-24; DRC took 1 h 51 min, top-23's 3 h 0 min), router 0 markers | slice-13, top-24 |
| MBIST March C- on every macro | passes on the final netlist | passes on both final netlists, all 18 macros (2,567 cycles in the slice, 5,132 at the top) | netsim on slice-13, top-24 |
| Coverage | 90% of lines and branches | slice 99.8% / 99.0%, top 99.4% / 98.6% (this commit's RTL and bench) | `make check` |
| Mutants | 26 of 30, 14 of 20 control | slice passes (28 of 30, 17 of 20 control); top 24 of 30 (open, `tool:` row, unchanged under signoff 1.6d and on this commit's RTL), 19 of 20 control | `make check`, slice-13, mut-18, mut-25 |

## Status

The design is not signed off. The slice is: `signoff run signoff/swp_slice.toml` on run slice-15, the slice of this
commit's RTL and flow (slice-14's stages through its route, built from synthesis in an empty folder by `make
build-swp_slice`, then this flow's ECO rounds, finish and views), ends in SIGNOFF PASS (setup +0.314 ns, hold
+0.047 ns, IR 0.30%, DRC 0), and its figures are recorded in `runs/signoff.csv`; slice-13 and slice-14, whose second
ECO round read the global route's guides, passed with setup +0.313 ns and the same hold, IR and DRC. The top of this commit's RTL
is not: its run (top-25, `make -f flow/flow.mk flow-swp_group-finish` on slice-13) passed its global route (no overflow,
setup -1.07 ns and hold +0.10 ns after its repair), and its detailed route ended after 57 passes with 2 markers (7 h 43 min
on 13 threads); its databases were lost when the machine was replaced, before its antenna step and ECO rounds ran.
Its build again, top-26 (the same stages on slice-14's views, and on slice-15's, whose LEF and netlist are equal, from
its detailed route on), ended its detailed route as top-25 did, pass for pass (2
markers after 58 passes, in 4 h 52 min on 13 threads), and was in its antenna step, before its ECO rounds, when this
commit was made. The
top's first ECO round cuts runs of single-load buffers to their first buffer by moving pins between nets, and each
ECO round reads the guides that the round before it wrote; `make eco-check` holds both on a routed block, and no top
has run these rounds yet. The top's latest sign-off run is that of run top-24, on the RTL of 411591a and slice-12,
the flow of commit d137cad: top-20's routed database (the third clock
tree of a6d356f, the routing adjustments of 65b658f, a detailed route of 4 h 24 min on 13 threads to no marker, the
antenna rounds; slice-12 inside), then three ECO rounds on the routed database (eco-26 on 12 threads, eco-27 on 6,
eco-29 on 8), the antenna round of commit bfe999e (ant-32, which keeps the decap) and the finish, run by hand as
`flow/flow.mk` does them. Its sign-off run (`signoff run signoff/swp_group.toml -D build=build/top24 -j 8 --record`)
ended SIGNOFF OPEN (not signed off) after 1 h 51 min: 28 checks pass, slack (setup +0.003 ns, hold +0.026 ns), DRC
(0 violations), LVS, routing, antenna, IR (0.61%, VSS) and power (256.9 mW) among them, and no check fails;
electrical and mutants are open on their two `tool:` rows alone (port buffers, mutants). Its figures are in
`runs/signoff.csv`. Setup is met at every endpoint, where two ECO rounds left -0.126 ns (24 endpoints, top-22) and
top-20 without the ECO rounds -0.478 ns (103 endpoints); flat timing across both levels (own script, both final
netlists and extractions, every mode and corner) meets setup by 0.003 ns and hold by 0.026 ns. Top-23, the same
database with the previous antenna round, ended the same way (28 checks pass), but that round had taken every decap
cell out, which sign-off does not count and the own script found (decap 0.0% of the free row area; top-22 the same).
Closed so far:

- the specification, interface and integration documents, the review table, and the Murphi models (`make model`);
- the full RTL of both levels, the reference model and both benches, with coverage above 90% on both levels in CI;
- constraints for every mode; both levels placed within 5% of the period at the slow corner;
- the slice, signed off on this commit's RTL (runs/slice_routing.rst, slice-13): clock tree, routing, an ECO stage on the routed block to a 0.06 ns
  hold margin with its own buffer for every slow macro input and its antenna diodes routed as its own edits, fill of
  every layer without spacing markers, pin boxes snapped to the drawing grid, 0.3 ns of hold margin on the link
  ports, and its abstract written one corner at a time and without the SDC's driving cells, rebuilt by
  `make build-swp_slice` (slice-13, from an empty folder on 4 threads in 2 h 40 min; on the RTL of 411591a every
  result of such a rebuild was equal to slice-12's, run repro-31);
- the top's power grid (runs/top_power.rst): TopMetal2 buses through the five taps of each rail and north-south
  TopMetal2 fingers over every slice supply pin; the routed top-17 drops 0.63% (VDD) and 0.59% (VSS) against 1.0%
  (the old grid 7.41% and 4.36%), and both levels together 0.80% and 0.74% at 1.25 times peak against 2%;
- the top's routing: global route on sign-off's layer capacitance (Metal5 0.221 fF per um where the kit gives
  0.086), which reads within 0.2 ns of sign-off before repair (top-18: -3.04 ns against top-17a's -3.25), with
  repair of slew, setup and hold there; top-18's detailed route ends with no marker (1 h 45 min on 9 threads) and no
  antenna violation after its antenna rounds; with the adjustments of commit 65b658f global route has no overflow (top-20, and top-25 on this commit's RTL);
- the top's third clock tree (runs/top_clock.rst): trunk and H-tree of `sg13g2_buf_16` every 600 um estimated on
  the global route's layer values, and taps in the channel so that no tree below a tap crosses bank row M; routed
  (top-20) it meets the clock budget by the own script `make -f scripts/signoff.mk own-clock` on sign-off's netlist
  and extraction: slice pins 1.861 to 1.929 ns, latest sink 3.422 ns, skew 0.579 ns;
- top sign-off checks that pass on top-24 (28, as on top-23): lock, design, bench, size, placement, structure, grid, equivalence, crossings, antenna, parasitics, slack, corners, coverage, constraints, exceptions, SDC, clocks, gate simulation, macros, power, routing, IR (0.61%), DRC (0 violations), LVS, RTL, levels and goals; slew and capacitance within electrical pass as items;
- the top's ECO (`flow/common/eco.tcl`, three rounds in `flow/flow.mk`): each round reads the extraction with
  sign-off's capacitance scaling, sizes for setup without new buffers (the third round by `flow/common/eco_size.tcl`
  on the extracted parasitics, with a buffer after each slow gate that no size helps), buffers capacitance misses at their drivers,
  destroys only the edited nets' wires and lets the router move every other net's wires; the flow's antenna round
  (`flow/swp_group/drt_antennas.tcl`) follows the last round, keeps every wire and, since commit bfe999e, the decap
  (it takes out only the filler cells, and fails if a decap cell is missing at its end) (runs/top_timing.rst). On
  top-20: eco-26 (352 nets routed again, no marker after 17 passes, 1 h 58 min for the round on 12 threads) took
  setup to -0.855 ns, since its route took one edited net from 97 to 368 fF; eco-27 buffered that net, sized again
  and routed 67 nets to no marker in 24 passes (57 min for the round on 6 threads): -0.126 ns, with no slew,
  capacitance or antenna miss; eco-29 sized 23 cells on the extracted parasitics, put a `sg13g2_buf_4` after the two
  `sg13g2_nand3_1` on the packers' paths (0.633 and 0.594 ns into about 40 fF of wire) and routed 295 nets to no
  marker in 8 passes (1 h 12 min on 8 threads): setup met, with no slew, capacitance or antenna miss; ant-32, the
  antenna round on eco-29's database, put in 6 diodes for 5 nets and routed them to no marker in 16 min, with 45,897
  decap cells kept;
- the top's fill: `flow/common/fill.py` fills the merged top in about 5 minutes without flattening the slices, and
  snaps the kit's off-grid memory pin box;
- the netlist simulations of both final netlists (scan shift through all 21 chains, no control output unknown after
  reset, MBIST on all 18 macros), on slice-13's and top-24's (slice-12's and top-23's as well);
- the project's own scripts, each seen to fail on a planted case (`make own-checks`, run by `make signoff`); on
  top-24 flat timing, the clock, the level IR sum, channels, spares, decap and port buffers pass (on top-23 all but
  decap, 0.0%).

Open, with the cause (the top's misses are in `signoff/pending`):

- The top of this commit's RTL is not signed off, so the top is signed off on no RTL: top-24, the latest top sign-off
  (SIGNOFF OPEN on its two `tool:` rows), is of 411591a with slice-12. Its run, top-25 (`make -f flow/flow.mk
  flow-swp_group-finish` on slice-13), ended its detailed route with 2 markers, and its databases were lost with the
  machine before its antenna step and ECO rounds (runs/index.rst, runs/top_timing.rst). Top-26, its build again, is
  routed (2 markers, as top-25) and was in its antenna step at this commit; its ECO rounds, finish and sign-off,
  about 7 hours by the earlier runs' stage times, have not run. Routed again on its global
  route's guides it reads -0.98 ns, and -0.86 ns (TNS -12.3 ns) with the repair's runs of single-load buffers cut
  to their first buffer, which the first ECO round does; top-24's ECO rounds started from -0.48 ns. The misses left
  are the buffer manager's grant cone, where `pool_free` also starts missing paths, and the read data registers of
  banks 0 and 4, which have 3.8 ns or more of slack on the paths they start. On the global route, the ECO's sizing
  takes it to -0.77 ns and a repair with buffering to -0.41 ns, both left in the grant cone, so three ECO rounds of
  sizing will likely not close it. Three of the five `pool_free` registers were placed 600 to 700 um east of the
  gates that compute and read them (runs/top_timing.rst, Top-25).
- The top's hand-off views (its LEF, Liberty views and SDC files) are not built: `make handoff-swp_group` writes
  them from the top's final layout, and there is none of this commit's RTL yet (`signoff/pending`, key
  `handoff-swp_group`). The integration notes give top-24's outline, clock and chain figures, and no mean insertion
  delay, which the top's hand-off SDC will give.
- A phase correction whose magnitude is a slice's SYNC_PERIOD or more leaves that slice's phase out of range, since
  the time base takes off at most one period a cycle. The interface requires the top's and every slice's
  SYNC_PERIOD to be equal and at least 2, which keeps every correction below half a period; the bench's `sync`
  run makes such corrections (a slice period of 10,000 under a top period of 2^23) and does not check the phase
  there.
- The block bench's lossy model (used where frames may be lost, as in `workload`) takes every copy as stored, so a run
  in which cell requests are refused by the CELL_SHARE rule or for want of cells reads those copies as forwarded and
  their frames as drop-rule drops. No run of the bench refuses a cell request (the `workload` run keeps 216 cells or
  more free); a copy of the bench with 512- to 1518-byte or 128-byte frames at CELL_SHARE 200 multicast on every link
  failed on FORWARDED, DUPLICATES, NOT_STORED and DROP_COUNT that way, and passed once its model took each copy's
  outcome from the slice's refusal output, with every refusal checked against the grant rule by a probe.
- The top's routing hotspot: every route of the top ends with passes in which one worker runs for 10 to 60 minutes
  at bank 5 and the channel north of it. After top-26's 11th pass, 404 of the 545 markers lay over banks 5 and 6 and
  the queue manager's SRAM or at their edges, on Metal4 against the SRAMs' supply stripes, on Metal5 and on TopMetal1
  (runs/top_timing.rst, Top-26); no change has been judged.
- Top port buffers (a `tool:` row): the 152 link ports meet their slice pins with no buffer at the top
  (`flow/swp_group/link_ports.tcl` keeps them straight: no row stands within 800 um of them), and sign-off reads each
  slice as its Liberty cell without looking behind its pins. Each port is buffered inside the slice, whose own check
  of port buffers passes. The own script `make -f scripts/signoff.mk own-ports` stands in: every top port meets a
  buffer at the top (168) or behind the one slice pin it goes to (152), none without (top-17); it fails on a slice
  whose rx_a_valid pin loses its buffer. Tried again with signoff 1.6d on top-17a (elec-18), top-20 (elec-25), top-22, top-23 and top-24: the same 152.
- The top's mutant check catches 24 of 30 (a `tool:` row). Survivors 19, 21 and 25 are kinds that the command sets
  aside once its proof has decided, but every proof runs under a 20 s CPU limit at patience 4 and at patience 40,
  while the same proofs take 48 s by hand and decide; signoff 1.6d adds a second proof of each (pdr, 40 s of CPU),
  which is cut off too (runs mut-18 and mut-25 and top-22's, top-23's and top-24's sign-offs, the same 24 of 30). No own check stands in, since it would repeat the command's
  proof. The other three survivors change nothing that the ports show (doc/verification.rst).
- Top-16's detailed route stopped twice at its 24th pass with one worker busy and no output (runs/top_timing.rst).
- `make signoff` has not been run to its end from an empty build folder (about 15 hours, more than a working session
  here). Before the RTL change of 1fd7c72 its stages were rebuilt on the RTL of 411591a and compared with the databases signed off
  (`scripts/compare_builds.py`, runs/slice_routing.rst and runs/top_timing.rst): the slice from synthesis to its GDS
  and views (repro-31) and the top from synthesis to its global route (repro-33) are equal to them; of the top's ECO
  stage from top-20's routed database (repro-30), the first two rounds' databases equal eco-26's and eco-27's, and the third round,
  with eco-29's router markers through its seventh pass, did not finish before the machine was replaced. The top's detailed route and its antenna rounds
  (top-20, 4 h 24 min on 13 threads) were not run again.
- The top's setup margin is 0.003 ns (sign-off and flat timing): any later edit of the top needs the sizing round
  of `flow/common/eco_size.tcl` again.

RTL freeze: the RTL of commit 411591a is frozen. Since then one commit (1fd7c72) changed it, for two faults that
tests `resets`, `sync` and the slice bench's `pcf` show on 411591a (the specification's RTL freeze section): the
register bridge's `clk` half is reset by `rst_n` alone and its held words have no reset, so that `reg_rst_n` alone
no longer changes a register behind the bridge, and a SYNC_PERIOD write that changes the period restarts the phase
at 0, so that it is in range from the cycle after the write. An RTL change from now on needs a reason from a
report, a review or a failing test.

## Building and testing

The landing checks, which CI runs from a clean checkout:

    make check

This runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the slice through global and detailed
placement and holds the placed database to its constraints in every mode (`make flow-ci`), runs sign-off's early checks
on both levels (`make early`), holds the placed slice to the floorplan and scan targets (`make floorplan-check`), and
runs the top ECO's cut of buffer runs on a routed block in the global router's incremental mode (`make eco-check`:
runs of three buffers planted on the platform's gcd, routed, cut to their first buffer by `flow/common/buffer_chains.tcl`
and routed again, and the guides written after the cut loaded again, as a later ECO round loads them; seen to fail
when the tool's `remove_buffers` makes the cut, on which the global router stops, and when the guides written before
the cut are loaded after it).

The whole build and sign-off, from RTL to GDS on both levels, then `signoff run` on each and the project's own
scripts (`make own-checks`):

    make signoff

By the stage times of the runs it takes about 15 hours on this machine: the slice 1 h 17 min to its filled GDS
(repro-31), the top 1 h 40 min to its global route and 4 h 52 min for its detailed route (top-26; top-25's took 7 h 43 min on the previous machine, with probes beside it),
its three ECO rounds about 4 h 30 min (eco-26, eco-27, eco-29), the finish 11 min (ant-32) and the top's sign-off
about 2 to 3 hours. Each stage runs at the thread count of the run signed off, which `flow/flow.mk` pins
(`slice_threads`, `group_threads`, `group_grt_threads`, `group_route_threads`, `group_eco_threads`), since a stage
repeats exactly only at its own count; `python3 scripts/compare_builds.py A/results B/results FILE...` compares two
builds' results.

`make handoff` then writes each level's hand-off views from its final layout into `build/handoff/<level>/`: GDS,
netlist, LEF, Liberty of the slow, typical and fast corners (one session a corner, as the slice's), sign-off's SPEF of
each corner and an SDC for each mode that loads on its own with its port budgets as numbers (integration notes,
Hand-off views). It checks them and is seen to fail on a missing and an empty view, an SDC that sources another
file, and a slack that differs. On slice-13 `make handoff-swp_slice` passes (about 5 minutes); the top's views
are not built (Open).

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
| `scripts/`, `tests/cases/` | the floorplan and scan-target check, the own sign-off scripts and netlist simulations with their planted bad inputs, the layout renderer, the layer capacitance fit, the check of the ECO's cut of buffer runs and its probe's planting script |
| `doc/` | specification, interface, integration notes, design review, models, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
