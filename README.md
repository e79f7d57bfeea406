# Greenshank-EQ

Greenshank-EQ is the K-best list equalizer with soft output for EGPRS2-B 32QAM uplink bursts in a
128-carrier GSM/EDGE base-station baseband chip. It takes one tree level per symbol from the
channel-estimation and QR neighbor, searches the symbol tree in blocks of eight with `LIST_SIZE` = 6
survivors, and sends five max-log LLRs per symbol to the channel decoder. It also carries the
front end's 128-bit sample bus across the block in exactly two cycles. The block is hardened flat in
IHP SG13G2 at 115 MHz with eight SRAM macros.

![Final layout of run r17](runs/r17_routed_layout.png)

**Release 1.1** is the block as run r17 built it: one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit ce55723 with an empty build folder, from
synthesis to the sign-off verdict in 139 minutes (`runs/r17_release_1_1.rst`). Run r15, the
same command on commit e2a71ff, had shown which pending rows had to change; ce55723 renews only
the pending list. It takes delay out
of the level loop, whose five stages missed by 2.018 ns together at run r12's sign-off: the E3
register boundary is gone (E2 to S1 is one two-cycle path, with its constraint, assertion and
proof), S2 counts ranks as thermometer codes, E1 ends in carry-lookahead adders (RTL frozen again at
ca8eb84), and the clock tree is built by level. At r17's sign-off the loop's four stages miss by
0.582 ns together. The block is **not signed off**: the sign-off run ends `SIGNOFF OPEN` (26 passed; open: slack,
electrical), and `make signoff` exits with an error because the own clock report fails. Setup misses by 0.368 ns at
the slow corner (12 of 17,105 endpoints, all in the loop's E1 and S2 stages and the banks behind
them; r12: -1.499 ns at 419), and two list-macro input pins are 35 ps over their slew limit at the
slow corner. The own clock report fails on talking skew (275 capture pins over 0.3 ns, the widest
1.968 ns at the list writer). Each was a row in release 1.1's `signoff/pending`. Hold at every corner and mode,
clock-pin slew, DRC, LVS, routing, antennas, IR drop, power and every other check pass.
`signoff run --release` on r17 gives `SIGNOFF FAIL` (27 passed; failed: slack, electrical), since
the release bars allow nothing open. The release commit and tag are given under Release
below.

**Since release 1.1** (commits after tag `v1.1`; no `make signoff` has run them, so the block's
figures below are still release 1.1's):
- The tree stage keeps each clock cell on its side of the SRAM macros when it legalizes
  (`flow/macro_side.tcl`, run r16). At global route it took the capture pins over the
  talking-skew limit from 398 to 236 and the widest pair from 1.709 to 0.463 ns.
- Run r18 (`runs/r18_eco_talking_skew.rst`; the flow from the tree on, 8 threads, on r17's stitched
  database): Metal5 is closed over each SRAM between an edge and the strap pair beside it, where
  r16's one Metal5 short lay, and the detailed route came out with 0 violations. A route left with
  violations now gets a second session in every routing stage; r18's antenna and ECO routes needed
  and passed theirs. The ECO sizes up the drivers of pins within 10% of a slew or load limit (the two
  list-macro `A_DIN[50]` pins of r17 then pass) and balances registers that talk on the extracted
  routes: 8 capture pins were left over 0.3 ns after it, against r17's 275. Setup read -0.317 ns at
  sign-off's slow corner on r18's final database (16 endpoints), and two nets were over the slew
  limit there, each from a cell with no stronger variant.
- The ECO also puts a buffer beside a driver with no stronger variant whose pin is over a limit,
  and moves a late clock pin off a stray-pin leaf buffer of its own (commit e0fcdd9). Run on r18's
  antenna database at 8 threads, then finished: the own clock report passes (0 of 8,368 capture
  pins over 0.3 ns, the widest pair 0.264 ns), and sign-off's electrical, clock, power, IR and
  placement items pass; setup is open at -0.360 ns (27 endpoints, TNS -2.18 ns, hold +0.028 ns).
  This is a layout stitched from r18's stages and a separate ECO, not a `make signoff` run; the
  next release run is the full command on this flow.

## Targets and results

Figures come from run r17, release 1.1's `make signoff` (commit ce55723, RTL of commit ca8eb84),
unless the row names another run. Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per burst | at most 400 | 360 | r17 (`goals`, bench `workload`) |
| bench runs | all pass | 16 of 16 on the RTL | r17 (`bench`) |
| coverage, lines and branches | 90% each | 100% and 100% | r17 (`coverage`) |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 19 of 20 (95%) | r17 (`mutants`) |
| synthesized cells | planned 110,000, at most 165,000 | 112,426 logic cells as the command counts them, buffers and ties aside (122,339 with them) | r17 (`size`) |
| setup at slow corner, placed with ideal clocks | within 5% of 8.695 ns (-0.43 ns) | **-0.610 ns** in the loop (E2 to S1), the loop's four stages -1.420 ns together, the banks' input -0.431 ns | r17 (`make stage-table` on the placed database) |
| setup at slow corner, after the tree (max RC) | | -0.376 ns (TNS -39.8 ns) | r17 (flow) |
| setup at slow corner, global routes after repair (max RC) | | -0.544 ns (TNS -141.3 ns) | r17 (flow) |
| setup at slow corner, routed, extracted | 0 | **-0.368 ns** (12 of 17,105 endpoints, TNS -1.2 ns); the ECO's own extraction read -0.368 ns too | r17 (`slack`) |
| level loop, four stages together at sign-off | 0 or more | **-0.582 ns** (E1 -0.368, E2 +0.024, E2 to S1 +0.028, S2 -0.266) | r17 (`make stage-table`) |
| hold, every corner and mode | 0 | met: +0.031 ns worst | r17 (`slack`) |
| clock insertion and skew, `clk` registers, slow / fast | skew about 0.15 ns aimed at | mean 2.876 / 1.288 ns, spread 2.019 / 0.778 ns (the survivor banks' delay of about 0.9 ns is part of it by design) | r17 (clock report and `clocks`) |
| registers that talk, clock skew at slow | at most 0.3 ns (own clock report) | **275 of 8,368 capture pins over**, widest 1.968 ns | r17 (clock report) |
| clock-pin slew at typical | at most 150 ps | 38.5 ps | r17 (`clocks`) |
| slew and capacitance | the libraries' limits | **2 pins over the slew limit at slow** (0.631 ns, limit 0.595 ns, both list macros' `A_DIN[50]`); none at typical or fast, no capacitance or fanout miss | r17 (`electrical`) |
| global-route overflow | none | 0 gcells | r17 |
| routing | no violation | 0 (detailed route converged in 7 iterations; the ECO's route 0) | r17 (`routing`) |
| antennas | none | 0 nets | r17 (`antenna`) |
| LVS | clean | 11 of 11 items pass | r17 (`lvs`) |
| DRC | clean | the kit's main deck finds nothing | r17 (`drc`) |
| utilization (cells and macros over the core) | 52% at placement | 49.6% at scan stitching (the floorplan check allows three points under); 52.5% on the final layout | r17 (floorplan check, `placement`) |
| die, 3:2 | at most 2850 x 1900 um | 2850 x 1900 um (5.415 mm2) | r17 (`goals`) |
| scan chains | eight, by domain | 7 x 1177 on `clk`, 1 x 75 on `pclk`; shift simulation passes | r17 (own checks) |
| static IR drop | at most 3% per rail | 0.28% (3.39 mV) `VDD`, 0.33% (4.02 mV) `VSS`, at 95.95 mW | r17 (`ir`, `power`) |
| Liberty models against the block | within 20 ps | 10.4 ps worst (slow), 5.0 ps (fast) | r17 (`make check-liberty`) |

DRC runs the kit's main rules, as a release of this size does (`extra_rules = false` in the
sign-off configuration); the extra rules were not run on this layout.

## Closed and open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model with its own tests, and the test vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit at full size, frozen at commit ca8eb84 (first frozen at e97ca78 and opened
  again for the level loop). On this RTL the bench passes all 16 runs on the locked vectors,
  coverage is 100% of lines and branches, and the bench catches 28 of 30 drawn mutants and 19 of 20
  in control logic. The gate-level runs, equivalence, RTL match, structure and crossings pass on
  r17's netlists (all in r17's sign-off run).
- The interface's meeting requests and the reset cases each have a directed scenario or a check in
  the bench.
- Constraints for the `func` and `shift` modes, with the `pclk` chain's scan ports on `pclk` and the
  handshake D pins out of hold timing in `shift` (written reason in the SDC).
- Synthesis settings chosen from a measured comparison (`runs/synthesis_settings.rst`).
- The outline, 2850 x 1900 um, and the pin order, written once and read by the floorplan.
- Eight scan chains stitched by location, port buffers on every data, reset and scan port, and a
  shift simulation through each chain.
- A routed layout with no routing violation, antenna, DRC or LVS fault, hold met everywhere, no
  clock pin over its slew limit, and the IR drop and power within their limits (r17).
- Hand-off views (`make handoff`): GDS, LEF abstract, netlist, SPEF, Liberty models at the slow and
  fast corners and the chip's SDC of each mode, built in r09, r12 and r17.
- Own checks that the sign-off command does not make: proofs (SBY) that every tree register holds in
  the cycle after a stall, that the S1 registers never load in the cycle after the E2 registers, and
  that the pass-through delays by exactly two cycles, a four-state
  Icarus run in which no control output is unknown after reset, no shapes on TopMetal2, the IR
  sources at the chip's TopMetal2 crossings, the clock figures, the layout's pins against the pin
  order file, and the Liberty models against the block's own port timing.

Open (release 1.1 as r17 left it; `signoff/pending` on this commit holds the setup row alone, since
the current flow treats the other two items, as run r18 shows on a layout that no `make signoff`
has built yet):
- Setup at the slow corner, -0.368 ns in r17 (12 of 17,105 endpoints; r12: -1.499 ns at 419). Every
  failing endpoint is in the level loop's E1 and S2 stages or the banks behind S2. The loop's four
  stages read -1.420 ns together after placement, -1.430 ns after the tree, -2.046 ns on the global
  routes and -0.582 ns at sign-off, the best figure so far. What limits it: the E1 and S2 paths
  carry 7.7 to 7.8 ns of cells and 0.6 ns of derate each, and the clock tree loses slack from the
  tree stage to the routes that the tree stage does not see (run r16 shows one cause). On r18's
  layout with the current ECO: -0.360 ns at 27 endpoints.
- Two list-macro input pins (`A_DIN[50]` of both) at 0.631 ns of slew at the slow corner in r17,
  against 0.595 ns. The ECO now sizes drivers within 10% of a limit and buffers those with no
  stronger variant; on r18's layout sign-off's electrical items pass.
- Registers that talk must see at most 0.3 ns of clock skew at the slow corner (own clock report):
  275 capture pins are over on r17's final database, the widest 1.968 ns at the list writer. The
  tree stage now keeps clock cells on their side of the macros, and the ECO balances registers that
  talk on the extracted routes; on r18's layout no pin is over (widest 0.264 ns).
- A release of the current flow: one `make signoff` from an empty build folder, then the release
  steps. Not run yet.
- The placed design reads 49.6% utilization at the fixed 2850 x 1900 um outline, 2.4 points under
  the 52% target (the floorplan check allows three under and one over).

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
`N passed, M failed` and exits non-zero on any failure. A run on a clean clone of commit ac423a0 took
15.0 minutes on 15 cores (9 passed, 0 failed), with the flow lane the longest.

`make signoff` builds everything from the sources to GDS (stages `cts`, `groute`, `route`,
`antenna`, `eco` and `finish` after `stitch`), then runs the own checks (floorplan and scan targets,
pin order, scan shift, clock figures, TopMetal2, proofs, four-state run, and the Liberty models
against the block, which builds the hand-off views), writes the IR sources from the final grid and runs
`signoff run signoff/greenshank_eq.toml` in full (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
from that run). Each stage saves a database in `build/flow/`, and
a stage is redone when the content of its inputs changes. `THREADS` (default 8) is pinned in every
stage so runs repeat exactly (r17 repeated r15 to the last digit). It is part of every stage's
stamp, so any target that depends on a database, `make pin-tables` too, redoes every stage when it
is run in a build with another `THREADS`.

Checks that are seen to fail on a bad input: `make formal-mutants` (each proof on a mutated copy of
the RTL), `make xcheck-mutant` (a control register without its reset) `make check-pin-order-swap`
(two pins exchanged in a copy of the pin order file), `make check-liberty` (the slow model given at
the fast corner) and `make check-handoff-sdc` (a copy of the `func` SDC at the slow corner with
`lvl_data`'s maximum input delay 5 ps short, run by hand on run r17's build).

`make pin-tables PIN_RUN=rNN PIN_COMMIT=HASH` writes the pin tables of the integration notes from the
final database of that run.

`make handoff` writes the hand-off views to `build/handoff/` from the final database,
`make check-liberty` compares each Liberty model with the block's own port timing at its corner,
and `make check-handoff-sdc` holds each hand-off SDC to the block's own SDC of its mode (every
signal port's setup and hold slack on the flat routed block within 1 ps).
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

## Release

Release 1.1 is commit 225a825 (tag `v1.1`): the flow, constraints, RTL, sign-off configuration and
pending list of commit ce55723, from which run r17's `make signoff` ran in a fresh clone with an
empty build folder, with that run's records, this README and the integration notes updated to
r17. The block is not signed off at 1.1; what is open is listed above and in
`signoff/pending`.

Release 1.0 is commit b47ddef (tag `v1.0`): the flow, constraints, RTL, sign-off configuration and
pending list of commit efcc6e7, from which the last `make signoff` of run r09 ran, with that run's
records. It missed setup by 1.151 ns, and eight clock pins and 46 pins over the slew limit were
open (`runs/r09_release_run.rst`).
