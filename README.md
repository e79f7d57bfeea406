# Greenshank-EQ

Greenshank-EQ is the K-best list equalizer with soft output for EGPRS2-B 32QAM uplink bursts in a
128-carrier GSM/EDGE base-station baseband chip. It takes one tree level per symbol from the
channel-estimation and QR neighbor, searches the symbol tree in blocks of eight with `LIST_SIZE` = 6
survivors, and sends five max-log LLRs per symbol to the channel decoder. It also carries the
front end's 128-bit sample bus across the block in exactly two cycles. The block is hardened flat in
IHP SG13G2 at 115 MHz with eight SRAM macros.

![Placed layout](runs/placed_layout.png)

The block is **not signed off**. The RTL, bench and model are complete, and the flow runs through
placement. Clock tree, routing, GDS and the full sign-off run have not been done yet.

## Targets and results

Figures come from commit ea0738e. Each names the run that made it (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per burst | at most 400 | 360 | bench `workload` |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| coverage, lines and branches | 90% each | passes (3 of 3 items) | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 25 of 30 (83%), control passes | `signoff --only mutants` |
| synthesized logic cells | at most 96,000 | 111,520 | `signoff --only size` |
| core clock, setup at slow corner (placed, ideal clocks) | WNS 0 | -1.419 ns (TNS -936.7 ns) | r04 |
| utilization | 52% | 54.4% | r04 |
| die, 3:2 | fixed at RTL freeze | 2850 x 1900 um (not frozen) | r04 |
| hold, slow and fast | met | not run (no clock tree) | |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model with its own tests, and the test vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit at full size, and the self-checking bench with twelve runs. `signoff run --only
  lock,design,bench,coverage` passes.
- Constraints for the `func` and `shift` modes, and the flow through detailed placement on a
  floorplan built by query from the data flow. The early sign-off run (constraints, exceptions and
  constrained endpoints on the placed database) and the floorplan check pass.

Open (each is in `signoff/pending` where the sign-off command measures it):
- Cell count: 111,520 logic cells against the specification's ceiling of 96,000.
- Mutants: 25 of 30 caught, one short of the bar.
- Placed setup timing: -1.419 ns after setup repair, against the -0.43 ns aimed at for placement.
  The lanes' E2 and E3 stages need RTL work (see run r04).
- Scan chains are not stitched yet (every flop is a scan flop), so the scan shift simulation has not
  run.
- Clock tree, routing, GDS, the full sign-off run in both modes, IR drop, the RTL freeze and the
  frozen outline, and the hand-off views.

## Using the repository

The test command, which CI runs:

    bash .ci/run

It runs `make model` (model tests and the vectors held to the model), `make ci-function` (the
sign-off command's lock, design, bench, coverage and mutants checks), `make place` (ORFS synthesis,
then the Tcl stages floorplan, scan, power grid and placement), `make ci-early` (the sign-off
command's early run on the placed database) and `make check-floorplan`. It prints `N passed, M
failed` and exits non-zero on any failure. A run on a clean clone took 25 minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make scan`, `make pdn`. A stage is redone when the
content of its inputs changes. `THREADS` (default 8) is pinned in every stage so runs repeat
exactly.

## Tools

- `signoff` (1.6d), the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator 5 for the bench (the sign-off command builds it), Python 3.11 for the model.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, including its SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `greenshank_eq` |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model, its tests and the vector writer |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
