# Greenshank-EQ

Greenshank-EQ is the K-best list equalizer with soft output for EGPRS2-B 32QAM uplink bursts in a
128-carrier GSM/EDGE base-station baseband chip. It takes one tree level per symbol from the
channel-estimation and QR neighbor, searches the symbol tree in blocks of eight with `LIST_SIZE` = 6
survivors, and sends five max-log LLRs per symbol to the channel decoder. It also carries the
front end's 128-bit sample bus across the block in exactly two cycles. The block is hardened flat in
IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed layout](runs/routed_layout.png)

The block is **not signed off**. The RTL is frozen, and the flow runs from synthesis through
placement, scan stitching, the clock tree, routing and GDS. The first full pass (run r07) is routed
but not clean: setup misses by 1.35 ns after the clock tree and routing, hold misses at the
level-buffer data pins and on the handshake paths in shift, and the routing has 130 violations.
Every failing item is in `signoff/pending` with its figure.

## Targets and results

Figures come from commit f6a53f6 (runs r06 and r07). Each names the run that made it (records in
`runs/`).

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per burst | at most 400 | 360 | bench `workload` |
| bench runs | all pass | 12 of 12, on RTL and on both netlists | r07 (`bench`, `gatesim`) |
| coverage, lines and branches | 90% each | 100% and 100% | r07 (`coverage`) |
| mutants caught | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 19 of 20 (95%) | r07 (`mutants`) |
| synthesized cells | planned 110,000, at most 165,000 | 117,590 as the command counts them (108,110 logic cells without buffers) | r07 netlist (`size`) |
| setup at slow corner, placed with ideal clocks | within 5% of 8.695 ns (-0.43 ns) | -0.215 ns (TNS -11.9 ns) | r06 |
| setup at slow corner, routed and extracted | 0 | -1.349 ns (1,692 endpoints) | r07 (`slack`) |
| hold, every corner and mode | 0 | -0.476 ns in `func`, -2.316 ns in `shift` | r07 (`slack`) |
| clock skew, `clk`, slow / fast | | 0.483 / 0.213 ns | r07 (clock report) |
| utilization (cells and macros over the core) | 52% at placement | 52.2% placed, 55.0% routed | r06, r07 |
| die, 3:2 | derived at RTL freeze | 2850 x 1900 um (5.415 mm2), fixed | r06 |
| scan chains | eight, by domain | 7 x 1382 or 1383 on `clk`, 1 x 75 on `pclk`; shift simulation passes | r06, CI |
| static IR drop | at most 3% per rail | 0.33% (4.0 mV) at 100.2 mW | r07 (`ir`, `power`) |
| routing | no violation | 130 router violations (mostly Metal4 shorts at the macros) | r07 (`routing`) |
| antennas | none | 15 nets | r07 (`antenna`) |
| LVS | clean | 10 of 11 items; 2 shorts from the routing | r07 (`lvs`) |
| DRC | clean | not judged: the kit deck had not finished when the run was recorded | r07 (`drc`) |

## Closed and open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model with its own tests, and the test vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit at full size, frozen at commit e97ca78. The bench passes on the RTL and on the
  synthesized and final netlists; coverage, mutants, equivalence, RTL match, structure and
  crossings pass.
- Constraints for the `func` and `shift` modes. The placed design misses setup by 0.215 ns at the
  slow corner with ideal clocks, within the 5% aimed at for placement.
- The outline, derived from the placed design at 52% and fixed at 2850 x 1900 um.
- Eight scan chains stitched by location, and a shift simulation through each of them.
- The first full pass to GDS and the sign-off command's checks on it in both modes (run r07).
- Own checks that the sign-off command does not make: proofs (SBY) that every tree register holds in
  the cycle after a stall and that the pass-through delays by exactly two cycles, a four-state
  Icarus run in which no control output is unknown after reset, no shapes on TopMetal2, the IR
  sources at the chip's TopMetal2 crossings, the clock figures (skew, insertion, fanout), and the
  layout's pins against the pin order file.

Open (each is in `signoff/pending`):
- Setup and hold after routing, slews and capacitances at the SRAM pins, port buffers, clock-pin
  slew behind one clock gate (run r07 gives the causes and the changes for the next pass).
- Routing violations and antenna nets.
- LVS shorts (two, from the routing) and DRC, which has not yet run to its end on this GDS.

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
`N passed, M failed` and exits non-zero on any failure. Run one after the other, the steps took
36 minutes on a clean clone on 15 cores. Side by side, the flow lane sets the length, and the whole
run has not been timed in this form yet.

`make signoff` builds everything from the sources to GDS (stages `cts`, `groute`, `route` and
`finish` after `stitch`), then runs the own checks (floorplan and scan targets, pin order, scan shift,
clock figures, TopMetal2, proofs, four-state run), writes the IR sources from the final grid and runs
`signoff run signoff/greenshank_eq.toml` in full. Each stage saves a database in `build/flow/`, and
a stage is redone when the content of its inputs changes. `THREADS` (default 8) is pinned in every
stage so runs repeat exactly.

Checks that are seen to fail on a bad input: `make formal-mutants` (each proof on a mutated copy of
the RTL), `make xcheck-mutant` (a control register without its reset) and `make check-pin-order-swap`
(two pins exchanged in a copy of the pin order file).

`make pin-tables PIN_RUN=rNN PIN_COMMIT=HASH` writes the pin tables of the integration notes from the
final database of that run.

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
