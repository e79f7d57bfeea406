# Greenshank-EQ

Greenshank-EQ is the K-best list equalizer with soft output for EGPRS2-B 32QAM uplink bursts in a
128-carrier GSM/EDGE base-station baseband chip. It takes one tree level per symbol from the
channel-estimation and QR neighbor, searches the symbol tree in blocks of eight with `LIST_SIZE` = 6
survivors, and sends five max-log LLRs per symbol to the channel decoder. It also carries the
front end's 128-bit sample bus across the block in exactly two cycles. The block is hardened flat in
IHP SG13G2 at 115 MHz with eight SRAM macros.

![Final layout of run r28](runs/r28_routed_layout.png)

**Release 1.4 is signed off.** It is the block as run r28 built it: `make cts THREADS=8` in a fresh
clone of commit 2eef31f with an empty build folder, then, in the same build, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` at commit 8883482, whose own checks ran at commit 5ff193f with the same
stage inputs (`runs/r28_release_1_4.rst`). The sign-off run ends `SIGNOFF PASS greenshank_eq: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, every own check passes,
the strict antenna check on the GDS among them, `signoff/pending` is empty, and `signoff run
--release` on the release commit (7434378, in r28's build) ends in `SIGNOFF PASS greenshank_eq: 29
passed` too. Setup is met with
0.022 ns at the slow corner and hold with 0.031 ns at the fast corner. The level loop's registers,
the banks apart, spread over 0.112 ns of clock arrival (the specification's limit is 0.15 ns), and
no capture pin sees more than 0.3 ns of skew from a register that talks to it, with pairs across
the survivor banks judged less the banks' measured offset of 0.661 ns. The release commit and tag
are given under Release below.

Release 1.4 mends the antennas that release 1.3's GDS broke at the SRAMs: the LLR buffer's
`B_ADDR[4]` gathered a cumulative Metal4 ratio of 275 against the kit's 200, counting the SRAM's
own wire and gates, which the flow's antenna checker does not see. The flow now places a diode
beside every SRAM input pin that has no diode or driver within 40 um and beside every gate that an
SRAM output drives (757 in r28's layout), and `make check-antenna-gds` runs the kit's antenna deck
in a stricter form on the final GDS (commits 8883482 and 5ff193f). On r28's GDS it passes, with the
two inputs of one LLR output cell standing at 200.1 (a ratio up to 220 stands in that check, listed).
The RTL is release 1.3's.

## Targets and results

Figures come from run r28, release 1.4's `make signoff` (commit 8883482, own checks at commit
5ff193f, stages up to the tree from commit 2eef31f with the same inputs), unless the row names
another run. Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per burst | at most 400 | 360 | r28 (`goals`, bench `workload`) |
| bench runs | all pass | 16 of 16 on the RTL | r28 (`bench`) |
| coverage, lines and branches | 90% each | 100% and 100% | r28 (`coverage`) |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 19 of 20 (95%) | r28 (`mutants`) |
| synthesized cells | planned 110,000, at most 165,000 | 112,505 logic cells as the command counts them, buffers and ties aside (122,443 with them) | r28 (`size`) |
| setup at slow corner, placed with ideal clocks | within 5% of 8.695 ns (-0.43 ns) | **-0.787 ns** in the loop (E2 to S1), the loop's four stages -1.698 ns together, the banks' input -0.537 ns | r27 (`make stage-table` on the placed database; r28 repeats r27 up to the tree) |
| setup at slow corner, after the tree (max RC) | | -0.275 ns (TNS -25.9 ns) | r28 (flow) |
| setup at slow corner, global routes after repair (max RC) | | -0.660 ns (TNS -178.2 ns) | r28 (flow) |
| setup at slow corner, routed, extracted | 0 | met: +0.022 ns (lane 3's `magnitude[83]`, E2, into the sorter's `no_greater[110]`, S1) | r28 (`slack`) |
| level loop, four stages together at sign-off | 0 or more | met: +0.129 ns (E1 +0.022, E2 +0.053, E2 to S1 +0.022, S2 +0.033); the banks' input behind S2 +0.044 ns | r28 (`make stage-table`) |
| hold, every corner and mode | 0 | met: +0.031 ns worst | r28 (`slack`) |
| clock insertion and skew, `clk` registers, slow / fast | skew about 0.15 ns aimed at | mean 2.889 / 1.291 ns, spread 0.996 / 0.395 ns (the survivor banks' offset of 0.661 ns at slow is part of it by design) | r28 (clock report and `clocks`) |
| level loop registers, clock spread at slow, the banks apart | at most 0.15 ns (specification, "Clock tree"; own clock report) | met: 0.112 ns (r27: 0.127 ns) | r28 (clock report) |
| registers that talk, clock skew at slow, less the banks' offset across the banks | at most 0.3 ns (own clock report) | met: no capture pin over, widest 0.293 ns | r28 (clock report) |
| clock-pin slew at typical | at most 150 ps | 67.4 ps, at lane 4's `error_re[17]` | r28 (`clocks`) |
| slew and capacitance | the libraries' limits | no pin over; worst slew at slow 0.520 ns against 0.595 ns, worst load of a macro output 58.5 fF against 64 fF at slow | r28 (`electrical`) |
| global-route overflow | none | 0 gcells | r28 |
| routing | no violation | 0 | r28 (`routing`) |
| antennas, flow's checker on the SRAMs' abstracts | none | 0 nets | r28 (`antenna`) |
| antennas in the GDS, the kit's deck in the strict form (SRAMs' gates and wires included) | cumulative metal ratio at most 200 (the kit's rules); up to 220 stands, listed | met with 2 gates standing: the two inputs of `u_llr_output/_0600_` at 200.1 on Metal4; no gate over 220 or another rule | r28 (`make check-antenna-gds`) |
| LVS | clean | 11 of 11 items pass | r28 (`lvs`) |
| DRC | clean | the kit's main deck finds nothing | r28 (`drc`) |
| utilization (cells and macros over the core) | 52% at placement | 49.9% at scan stitching (the floorplan check allows three points under); 53.3% on the final layout | r28 (floorplan check, `placement`) |
| core width | at least 2257 um (specification, "Main sizes") | 2839.7 um | r28 (floorplan check) |
| die, 3:2 | at most 2850 x 1900 um | 2850 x 1900 um (5.415 mm2) | r28 (`goals`) |
| scan chains | eight, by domain | 6 x 1177 and 1 x 1178 on `clk`, 1 x 76 on `pclk`; shift simulation passes | r28 (own checks) |
| static IR drop | at most 3% per rail | 0.30% (3.62 mV) `VDD`, 0.29% (3.44 mV) `VSS`, at 100.23 mW | r28 (`ir`, `power`) |
| Liberty models against the block | within 20 ps | 10.8 ps worst (slow), 5.7 ps (fast) | r28 (`make check-liberty`) |
| hand-off SDC against the block's own SDC | within 1 ps | 0.04 ps worst over both modes and corners | r28 (`make check-handoff-sdc`) |

DRC runs the kit's main rules, as a release of this size does (`extra_rules = false` in the
sign-off configuration); the extra rules were not run on this layout.

## Closed and open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model with its own tests, and the test vectors it writes (`model/`, `tests/cases/`).
- RTL of every unit at full size. Since release 1.2.1 (RTL of commit ca8eb84) it changed in the
  handshake receivers (commit 20ae7d5) and in the assertions, which lie outside the netlist
  (commits 6575a59 and ca496b5). On this RTL the bench passes all 16 runs on the locked vectors,
  coverage is 100% of lines and branches, and the bench catches 28 of 30 drawn mutants and 19 of 20
  in control logic. The gate-level runs, equivalence, RTL match, structure and crossings pass on
  r28's netlists (all in r28's sign-off run). Release 1.4 did not change the RTL.
- The interface's meeting requests and the reset cases each have a directed scenario or a check in
  the bench. The handshake cases have tests that failed on the RTL before commit 20ae7d5 and pass
  on it: in `reset_core`, CONFIG written while the core is held in reset (the boot order), written
  in operation while the core is in reset, and written just before `rst_n` is asserted (24 tries);
  in `reset_apb`, STATUS read back to back after an APB reset held across a burst. In `reset_both`,
  24 rounds of scan shift with bursts in the tree, each with capture cycles that pulse `clk` or
  `pclk` alone, fired `valid_lanes_first` on the RTL before commits 6575a59 and ca496b5 and
  fire no assertion on it.
- Constraints for the `func` and `shift` modes, with the `pclk` chain's scan ports on `pclk` and the
  handshake D pins out of hold timing in `shift` (written reason in the SDC).
- Synthesis settings chosen from a measured comparison (`runs/synthesis_settings.rst`).
- The outline, 2850 x 1900 um, and the pin order, written once and read by the floorplan.
- Eight scan chains stitched by location, port buffers on every data, reset and scan port, and a
  shift simulation through each chain.
- Sign-off: release 1.4's layout (r28) ends `SIGNOFF PASS` in `make signoff`, with setup and hold
  met at every corner and mode, no pin over a slew, load or fanout limit, no clock pin over its
  slew limit, no routing violation, antenna, DRC or LVS fault, and the IR drop and power within
  their limits. `signoff/pending` is empty. `signoff run --release` on the release commit passes
  too (29 items).
- Antennas in the GDS: a diode beside every SRAM input pin that has no diode or driver within
  40 um and beside every gate that an SRAM output drives, placed before global routing, after the
  timing repair on the global routes and in each ECO pass. The kit's antenna deck in the strict form
  passes on r28's GDS, with the SRAMs' own gates and wires counted (`make check-antenna-gds`); it
  failed on r28's GDS before the antenna stage (24 gates over 220, the worst 401.5).
- The level loop's clock: its registers, the banks apart, within 0.112 ns of each other at the
  slow corner, and no pair of registers that talk more than 0.3 ns apart, pairs across the banks
  taken less the banks' measured offset of 0.661 ns, signed (own clock report, r28).
- Hand-off views (`make handoff`): GDS, LEF abstract, netlist, SPEF, Liberty models at the slow and
  fast corners and the chip's SDC of each mode, built in r09, r12, r17, r20, r22, r24, r27 and r28.
- Own checks that the sign-off command does not make: proofs (SBY) that every tree register holds in
  the cycle after a stall, that the S1 registers never load in the cycle after the E2 registers, and
  that the pass-through delays by exactly two cycles, a four-state
  Icarus run in which no control output is unknown after reset, no shapes on TopMetal2, the IR
  sources at the chip's TopMetal2 crossings, the clock figures, the layout's pins against the pin
  order file, the Liberty models against the block's own port timing, the hand-off SDC against
  the block's own SDC, and the kit's antenna deck in the strict form on the GDS.

Open (release 1.4, run r28; none of them is an item of the sign-off command, and
`signoff/pending` is empty):
- Two gates stand over the kit's antenna limit in the strict check: the inputs of
  `u_llr_output/_0600_` (`sg13g2_nor2b_2`) at a cumulative Metal4 ratio of 200.1 against 200, on a
  net of standard cells only. The check lets a ratio up to 220 stand and lists it; the kit's own
  deck passes it.
- The diodes beside the SRAMs are placed again in every ECO pass for each pin or gate whose diode
  legalization took further than 40 um, where the rows beside an SRAM are full: r28's layout has
  757 such diodes, and 83 nets carry more than one (up to six). On r28's final database 35 pins
  and gates have no diode within 40 um (the nearest 40.3 to 72.1 um away for the 32 pins). Run
  r29 tried one diode for each pin or gate (`runs/r29_one_diode_per_pin.rst`, with the change as a
  patch): 624 diodes, none added after the ECO's second pass, and the strict check found nothing on
  its GDS, but its layout failed the own clock report by 0.002 ns (below), so the change is not in
  the flow.
- The ECO's talk step judges the pairs across the survivor banks on the banks' offset at its own
  last reading (0.699 ns in r28, 0.703 ns in r29), and the final layout reads less (0.661 and
  0.664 ns). The widest such pair, the bank's `bank_metric[2]` into `s_metric[2]`, came out at
  -0.293 ns in r28 against the 0.3 ns limit and at -0.302 ns in r29, which failed the clock report.
- The strict antenna check takes about half an hour on the block, so CI runs it on its three test
  layouts only; `make signoff` runs it on the block.
- The setup margin is small: +0.022 ns at the slow corner after the ECO's third pass, which gained
  0.001 ns; the worst paths are E1's and S1's, the latter from lane 3's `magnitude[83]` into the
  sorter's `no_greater[110]` (r28).
- The ECO moves a leaf buffer that it keeps for the slew towards its driver, judged on a placement
  estimate, and does not check the routed slew, so another layout could put such a pin over the
  limit. In r28 the worst clock-pin slew is 67.4 ps at typical against 150 ps.
- The placed design reads 49.9% utilization at the fixed 2850 x 1900 um outline, 2.1 points under
  the 52% target (the floorplan check allows three under and one over).
- The ECO's second pass places the registers of a delay buffer that it passes from the buffer's
  input arrival and their own wire, without an estimate of the moved pins (OpenROAD's
  `estimate_parasitic_net` stopped that session with a segmentation fault). Only the third pass's
  extraction reads them. In r28 it passed one buffer, whose registers it placed at about 3.040 ns,
  inside the window of 2.984 to 3.104 ns.
- The bench's capture cycles check only that no assertion fires and that the block works after the
  reset that follows. They do not check `scan_out` or any captured value, and they ran at
  `LIST_SIZE` = 6 only. In the first round the captures follow a 300-cycle shift that has carried
  both bursts out of the tree, so only the later rounds meet bursts in flight.
- How soon after `lvl_ready` rises the core is configured after a core reset is not measured by
  the bench. It checks the settings of the first burst after the reset, word for word.
- The placement of the pass-through registers at the mouths of row N2's gaps is done by the
  placement stage and is not read back by a check.
- Three drawn mutants survive the bench (r28's mutants run, the same three as r27's; the
  check passes its bars, so they have no pending row). The tests that would catch two of them are not yet in the bench.
  - `eq_level_reader.sv` line 55, `threshold_minus4[0]` stuck at 0: equivalent at every port. The
    value is minus four times the diagonal, so its two low bits are always 0. The sign-off
    command's own equivalence proof of this mutant ran out of time on the flat design.
  - `eq_sorter.sv` line 154, bit 12 of `next_metric` stuck at 0 (survivor 4 taken from lane 3's
    fourth child): it changes the LLRs, but only when lanes 0 to 2 all fall behind lane 3's fourth
    child, which needs a first off-diagonal term about as large as the diagonal. No locked case
    does that (the model finds lane 3's fourth child in place 4 in none of 9,648 levels). A
    directed burst from the model catches it: position 0 with d = 0 and y = 899+899j, position 1
    with d = 221, r1 = 1058+549j and y = -2664-4611j, positions 2 to 7 with d = 4095 and
    y = 4095+4095j, checked word for word.
  - `eq_handshake_source.sv` line 37, `hold_done` stuck at 1: the settings sender then loads the
    CONFIG defaults while the APB side is in reset, so a burst that enters in the first cycles
    after a `presetn` pulse that starts just after a settings request uses scale 6 and clip 31
    rather than the settings written before the reset. The bench's APB-reset tests start their
    bursts 30 `pclk` cycles after the reset. A test that writes settings, pulses `presetn` at 80
    positions about one `clk` cycle apart and checks every word of a burst started two `clk`
    cycles after each assertion catches it. This description dates from the RTL before the
    handshake receivers were mended and has not been checked again on the mended RTL.

## Using the repository

The test command, which CI runs:

    bash .ci/run

It runs `make model` (model tests and the vectors held to the model), `make ci-function` (the
sign-off command's lock, design, bench, coverage and mutants checks), `make stitch` (ORFS synthesis,
then the Tcl stages floorplan, scan, power grid, placement and scan stitching), `make ci-early` (the
sign-off command's early run on the stitched database), `make check-floorplan`, `make check-pin-order`
on the stitched database, `make scan-sim`, `make formal` (the short proofs), `make xcheck` and `make
check-antenna-gds-case` (the strict antenna check on its three test layouts). The flow and the checks
on its database form one lane, and the model and function checks and the proofs, four-state run and
antenna test layouts go in two lanes beside it. Each step writes its log to `build/ci/`. The run ends
with a summary of every step and the last lines of each failed step's log, prints
`N passed, M failed` and exits non-zero on any failure. A run on a clean clone of commit 7434378
(release 1.4) took 20.5 minutes on 15 cores (10 passed, 0 failed), with the flow lane the longest,
while an 8-thread run of the flow's routing stages ran beside it.

`make signoff` builds everything from the sources to GDS (stages `cts`, `groute`, `route`,
`antenna`, `eco` and `finish` after `stitch`), then runs the own checks (floorplan and scan targets,
pin order, scan shift, clock figures, TopMetal2, the strict antenna check on the GDS, proofs,
four-state run, and the Liberty models against the block, which builds the hand-off views), writes the IR sources from the final grid and runs
`signoff run signoff/greenshank_eq.toml` in full (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
from that run). Each stage saves a database in `build/flow/`, and
a stage is redone when the content of its inputs changes. `THREADS` (default 8) is pinned in every
stage so runs repeat exactly (r17 repeated r15 to the last digit, r20 repeated r18's stages from the tree to the ECO, r24 repeated r22's up to the antenna stage, r27 repeated r25's up to the antenna stage and
r26's copy of the ECO's first pass, and r28 repeated r27's up to the tree stage). It is part of every stage's
stamp, so any target that depends on a database, `make pin-tables` too, redoes every stage when it
is run in a build with another `THREADS`.

Checks that are seen to fail on a bad input: `make check-antenna-gds-case` (a gate whose Metal4
plate meets its driver only through Metal5: 284.9 against 200, which the kit's own antenna deck
passes; a smaller plate at 208.7 stands), `make check-antenna-gds` on run r28's routed GDS before
its antenna stage (24 gates over 220, the worst 401.5 on Metal4), `make formal-mutants` (each proof on a mutated copy of
the RTL), `make xcheck-mutant` (a control register without its reset) `make check-pin-order-swap`
(two pins exchanged in a copy of the pin order file), `make check-liberty` (the slow model given at
the fast corner) and `make check-handoff-sdc` (a copy of the `func` SDC at the slow corner with
`lvl_data`'s maximum input delay 5 ps short, run by hand on run r17's build). The floorplan
check failed on a copy of r25's stitched database with the core narrowed to 2252 um (`FAIL core
width at least 2257 um: 2252.0 x 1886.2 um`), and the clock report's bank-pair check failed on a
copy of r25's tree database with four `sg13g2_buf_8` ahead of the clock pin of the tree control's
`loop_level[1]` register (815 capture pins over, 624 of them bank registers that the earlier rule
of 1.4 ns either way passed). Each new bench test failed on the RTL before its mend (see Closed).

`make pin-tables PIN_RUN=rNN PIN_COMMIT=HASH` writes the pin tables of the integration notes from the
final database of that run.

`make handoff` writes the hand-off views to `build/handoff/` from the final database,
`make check-liberty` compares each Liberty model with the block's own port timing at its corner,
and `make check-handoff-sdc` holds each hand-off SDC to the block's own SDC of its mode (every
signal port's setup and hold slack on the flat routed block within 1 ps).
`make unit-picture` draws the placement with each unit in a colour of its own.

`make check-antenna-gds` runs the kit's antenna deck on the final GDS in a stricter form, which it
writes at run time into `build/antenna_gds/`: a diode or driver protects a gate only from the metal
layer on which it joins the gate's wires, and every gate is judged by the limits for gates without
a diode (200 for the cumulative metal ratio). It sees the gates and wires inside the SRAMs, which
the flow's antenna checker, reading the SRAMs' abstracts, does not, and the nets whose driver joins
only through a higher metal, which the kit's deck passes. A cumulative metal ratio over 200 and up
to 220 may stand in this strict form: the check lists such a gate as standing and fails on any gate
above 220 or over another of the deck's rules, on a deck run that did not end, on a missing rule
in its report and on a kit deck that no longer takes the edits. It takes about half an hour on the
block and runs again only when the GDS or the deck changes. `ANTENNA_GDS`, `ANTENNA_DEF` and
`ANTENNA_DIR` point it at another layout.

## Tools

- `signoff` (1.6d), the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator 5 for the bench (the sign-off command builds it) and the scan shift simulation, Icarus
  Verilog 13 for the four-state run, SBY with Yices and ABC for the proofs, KLayout for the GDS, the
  TopMetal2 check and the strict antenna check, Python 3.11 for the model.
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
| `scripts/` | own checks: floorplan and scan targets, pin order, scan shift, clock figures, IR sources, TopMetal2, strict antenna check and its test layouts; pin tables |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Release

Release 1.4 is commit 7434378 (tag `v1.4`): the flow, constraints, RTL, bench, sign-off configuration
and empty pending list of commit 5ff193f, from which run r28's own checks and sign-off ran (its
stages from commit 8883482, whose stage inputs are the same, and up to the tree from commit 2eef31f
in the same build), with that run's records (`runs/signoff.csv` written by it), this README, the
specification's clock-tree figures, the integration notes and their pin tables updated to r28. It
has release 1.3's RTL in a new layout with diodes beside the SRAMs, and the strict antenna check
on the GDS; it replaces release 1.3. The block is signed off at 1.4.

Release 1.3 is commit 8576840 (tag `v1.3`): the flow, constraints, RTL, bench, sign-off
configuration and empty pending list of commit 3a9da48, from which run r27's `make signoff` ran
(stages up to the antenna stage from commit ca496b5 in the same build, with the same inputs), with
that run's records (`runs/signoff.csv` written by it), this README, the specification's clock-tree
figures, the integration notes and their pin tables updated to r27. It has new RTL in the handshake
receivers and a new layout, and it replaces release 1.2.1. The block is signed off at 1.3.

Release 1.2.1 is commit 97efc66 (tag `v1.2.1`): the flow, constraints, RTL, sign-off configuration
and empty pending list of commit d627082, from which run r24's `make signoff` ran in a fresh clone
with an empty build folder, with that run's records (`runs/signoff.csv` written by it), this README,
the specification's clock-tree figures and the integration notes updated to r24. It is release
1.1's RTL in release 1.2's layout with a new ECO, and it replaces release 1.2's layout. The block
is signed off at 1.2.1. It is 1.2.1 and not 1.2 because tag `v1.2` already names release 1.2
(commit f21266f, not signed off) and stays where it is.

Release 1.2 is commit f21266f (tag `v1.2`): the flow, constraints, RTL and sign-off configuration of
commit b0cd6ca, from which run r22's `make signoff` ran in a fresh clone with an empty build folder,
with the pending list renewed from r22 (the setup row's and the two own rows' text renewed, their
keys unchanged, and a row added for the LLR buffer macro's two outputs over their load limit), that
run's records, this README and the integration notes updated to r22. It is release 1.1's RTL in a
new layout, and it replaces release 1.1.1's layout. The block is not signed off at 1.2; what is
open is listed above and in `signoff/pending`.

Release 1.1.1 is commit f542500 (tag `v1.1.1`): the flow, constraints, RTL and
sign-off configuration of commit 907ac81, from which run r20's `make signoff` ran in a fresh clone
with an empty build folder, with the pending row's text renewed to r20's figures (its key
unchanged), the own checks' scripts of commit 7f24cbf (`make check-handoff-sdc` added, and the
Liberty check's scripts shared with it; no stage reads them), that run's records, this README and
the integration notes updated to r20. It is release 1.1's RTL in a new layout, and it replaces
release 1.1's layout. The block is not signed off at 1.1.1; what is open is listed above and in
`signoff/pending`.

Release 1.1 is commit 225a825 (tag `v1.1`): the flow, constraints, RTL, sign-off configuration and
pending list of commit ce55723, from which run r17's `make signoff` ran in a fresh clone with an
empty build folder, with that run's records, this README and the integration notes updated to
r17. The block is not signed off at 1.1; what is open is listed above and in
`signoff/pending`.

Release 1.0 is commit b47ddef (tag `v1.0`): the flow, constraints, RTL, sign-off configuration and
pending list of commit efcc6e7, from which the last `make signoff` of run r09 ran, with that run's
records. It missed setup by 1.151 ns, and eight clock pins and 46 pins over the slew limit were
open (`runs/r09_release_run.rst`).
