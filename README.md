# Greenshank-EQ

Greenshank-EQ is the K-best list equalizer with soft output for EGPRS2-B 32QAM uplink bursts in a
128-carrier GSM/EDGE base-station baseband chip. It takes one tree level per symbol from the
channel-estimation and QR neighbor, searches the symbol tree in blocks of eight with `LIST_SIZE` = 6
survivors, and sends five max-log LLRs per symbol to the channel decoder. It also carries the
front end's 128-bit sample bus across the block in exactly two cycles. The block is hardened flat in
IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed layout of run r07](runs/routed_layout.png)

The block is **not signed off**, and release 1.0 has not been cut. The RTL is frozen at e97ca78,
and the flow runs from synthesis through placement, scan stitching with port buffers, the clock
tree, global routing with repair, detailed routing, antenna repair, a timing ECO on the extracted
routes and GDS, then the hand-off views. The last complete pass to GDS with every sign-off check is
run r07. Run r08 rebuilt the clock tree and the global route on this flow (figures below); its
detailed route was at 94 violations and falling when the session ended, so no layout of this flow
has been signed off yet (`runs/r08_closure_pass.rst`). Every
failing item of the last sign-off run is in `signoff/pending` with its figure.

## Targets and results

Figures come from commit f6a53f6 (runs r06 and r07) unless the run column names r08, whose figures
come from commit c91a76f. Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per burst | at most 400 | 360 | bench `workload` |
| bench runs | all pass | 16 of 16 on the RTL | `bench` at commit cefecbd |
| coverage, lines and branches | 90% each | 100% and 100% | `coverage` at commit cefecbd |
| mutants caught | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 19 of 20 (95%) | `mutants` at commit cefecbd |
| synthesized cells | planned 110,000, at most 165,000 | 117,590 as the command counts them (108,110 logic cells without buffers) | `size` on the synthesized netlist |
| setup at slow corner, placed with ideal clocks | within 5% of 8.695 ns (-0.43 ns) | -0.215 ns (TNS -11.9 ns) | r06, repeated in r08 |
| setup at slow corner, after the clock tree | | -0.418 ns (TNS -133.4 ns) | r08 |
| setup at slow corner, global routes after repair | | -0.677 ns (TNS -309.5 ns) | r08 |
| setup at slow corner, routed and extracted | 0 | -1.349 ns (1,692 endpoints) | r07 (`slack`) |
| hold, every corner and mode | 0 | -0.476 ns in `func`, -2.316 ns in `shift` | r07 (`slack`) |
| clock skew, `clk`, slow / fast | about 0.15 ns aimed at | 0.431 / 0.329 ns after the tree (r07: 0.643 / 0.520 there, 0.483 / 0.213 routed) | r08 (clock report) |
| global-route overflow | none | 0 gcells | r08 |
| detailed-route violations | none | 94 at iteration 10, falling, not finished | r08 |
| utilization (cells and macros over the core) | 52% at placement | 52.2% placed, 55.0% routed | r06, r07 |
| die, 3:2 | at most 2850 x 1900 um | 2850 x 1900 um (5.415 mm2) | r07 (`goals`) |
| scan chains | eight, by domain | 7 x 1382 or 1383 on `clk`, 1 x 75 on `pclk`; shift simulation passes | CI |
| static IR drop | at most 3% per rail | 0.33% (4.0 mV) at 100.2 mW | r07 (`ir`, `power`) |
| routing | no violation | 130 router violations (mostly Metal4 shorts at the macros) | r07 (`routing`) |
| antennas | none | 15 nets | r07 (`antenna`) |
| LVS | clean | 10 of 11 items; 2 shorts from the routing | r07 (`lvs`) |
| DRC | clean | not judged: the kit deck has not yet run to its end on a layout of this block | r07 (`drc`) |

## Closed and open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model with its own tests, and the test vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit at full size, frozen at commit e97ca78. The bench passes on the RTL and on the
  synthesized and final netlists of r07; coverage, mutants, equivalence, RTL match, structure and
  crossings pass.
- The interface's meeting requests and the reset cases each have a directed scenario or a check in
  the bench.
- Constraints for the `func` and `shift` modes, with the `pclk` chain's scan ports on `pclk` and the
  handshake D pins out of hold timing in `shift` (written reason in the SDC).
- Synthesis settings chosen from a measured comparison (`runs/synthesis_settings.rst`).
- The outline, 2850 x 1900 um, and the pin order, written once and read by the floorplan.
- Eight scan chains stitched by location, port buffers on every data, reset and scan port, and a
  shift simulation through each chain.
- Hand-off views (`make handoff`): GDS, LEF abstract, netlist, SPEF, Liberty models at the slow and
  fast corners and the chip's SDC of each mode.
- Own checks that the sign-off command does not make: proofs (SBY) that every tree register holds in
  the cycle after a stall and that the pass-through delays by exactly two cycles, a four-state
  Icarus run in which no control output is unknown after reset, no shapes on TopMetal2, the IR
  sources at the chip's TopMetal2 crossings, the clock figures, the layout's pins against the pin
  order file, and the Liberty models against the block's own port timing.

Open (each failing sign-off item is in `signoff/pending`):
- Setup and hold after routing. The clock tree's skew (0.43 ns at the slow corner) is above the
  0.15 ns aimed at, because some clock gates serve registers spread over more than 1 mm.
- A detailed route with no violation, antenna nets, LVS and DRC on a layout of this flow.
- Release 1.0: it needs one `make signoff` from a clean checkout, which has not been run.

## Using the repository

The test command, which CI runs:

    bash .ci/run

It runs `make model` (model tests and the vectors held to the model), `make ci-function` (the
sign-off command's lock, design, bench, coverage and mutants checks), `make stitch` (ORFS synthesis,
then the Tcl stages floorplan, scan, power grid, placement and scan stitching), `make ci-early` (the
sign-off command's early run on the stitched database), `make check-floorplan`, `make check-pin-order`
on the stitched database, `make scan-sim`, `make formal` (the short proofs) and `make xcheck`. The
flow and the checks on its database form one lane, and the model and function checks and the proofs
and four-state run go in two lanes beside it. Each step writes its log to `build/ci/`. The run ends
with a summary of every step and the last lines of each failed step's log, prints
`N passed, M failed` and exits non-zero on any failure. A run on a clean clone of commit b24e30e took
22.5 minutes on 15 cores, with the flow lane the longest.

`make signoff` builds everything from the sources to GDS (stages `cts`, `groute`, `route`,
`antenna`, `eco` and `finish` after `stitch`), then runs the own checks (floorplan and scan targets,
pin order, scan shift, clock figures, TopMetal2, proofs, four-state run, and the Liberty models
against the block, which builds the hand-off views), writes the IR sources from the final grid and runs
`signoff run signoff/greenshank_eq.toml` in full. Each stage saves a database in `build/flow/`, and
a stage is redone when the content of its inputs changes. `THREADS` (default 8) is pinned in every
stage so runs repeat exactly.

Checks that are seen to fail on a bad input: `make formal-mutants` (each proof on a mutated copy of
the RTL), `make xcheck-mutant` (a control register without its reset) and `make check-pin-order-swap`
(two pins exchanged in a copy of the pin order file).

`make pin-tables PIN_RUN=rNN PIN_COMMIT=HASH` writes the pin tables of the integration notes from the
final database of that run.

`make handoff` writes the hand-off views to `build/handoff/` from the final database, and
`make check-liberty` compares each Liberty model with the block's own port timing at its corner.
`make unit-picture` draws the placement with each unit in a colour of its own.

## Tools

- `signoff` (1.6d), the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator 5 for the bench (the sign-off command builds it) and the scan shift simulation, Icarus
  Verilog 13 for the four-state run, SBY with Yices and ABC for the proofs, KLayout for the GDS and
  the TopMetal2 check, Python 3.11 for the model.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, including its SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `greenshank_eq` |
| `tb/` | the self-checking top-level bench, proofs (`tb/formal`), four-state run (`tb/xcheck`), scan shift bench (`tb/scan`) |
| `model/` | the reference model, its tests and the vector writer |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the `func` and `shift` modes, pin order |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | own checks: floorplan and scan targets, pin order, scan shift, clock figures, IR sources, TopMetal2; pin tables |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
