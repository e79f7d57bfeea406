#!/usr/bin/env python3
"""Holds each Liberty model of the block to the flat routed block's own port timing at its corner."""

import argparse
import math
import os
import re
from pathlib import Path

from port_slack_table import fail, read_slacks, run, verdict

# A port's setup or hold slack through the models may differ from the flat one by at most this.
# The models' output arcs are tables over load, read between index points, their constraints are
# single values, and their on-chip variation is built into delays rather than derated on paths,
# so a few picoseconds of difference are expected. 20 ps is less than half the 50 ps hold
# uncertainty, so a model within it moves no port by more than the margin already held for hold.
TOLERANCE_NS = 0.020

# The resets' bound of one period, set_max_delay -ignore_clock_latency, becomes a setup constraint
# against the clock in the model, which credits the clock insertion delay. Their figures are shown
# and not compared.
RESET_PORTS = {"rst_n", "presetn"}

SUPPLY_PORTS = {"VDD", "VSS"}

SCRIPTS = Path(__file__).resolve().parent
FUNC_SDC = SCRIPTS.parent / "constraints" / "greenshank_eq.func.sdc"
PIN = re.compile(r'^\s*pin\s*\("([^"]+)"\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CELL = re.compile(r'^\s*cell\s*\("([^"]+)"\)\s*\{')


def write_wrapper(model, path):
    """Verilog top with the model's signal ports, each tied straight to the model instance."""
    directions = {}
    cell = None
    pin = None
    for line in model.read_text().splitlines():
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = DIRECTION.match(line)
        if match and pin is not None:
            directions[pin] = match.group(1)
            pin = None
    if cell != "greenshank_eq":
        fail(f"{model} has no cell greenshank_eq")
    if not directions:
        fail(f"{model} has no pins")

    # The model gives the supplies as plain inputs without timing
    buses = {}
    for name, direction in directions.items():
        if name in SUPPLY_PORTS:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)

    lines = [f"module greenshank_eq_wrapper ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        entry = buses[base]
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  greenshank_eq u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--min-model", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    for path in (arguments.model, arguments.min_model, arguments.sdc, arguments.spef, arguments.db):
        if not path.is_file():
            fail(f"missing {path}")
    work = arguments.work / arguments.corner
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.slacks"):
        stale.unlink()

    wrapper = work / "greenshank_eq_wrapper.v"
    write_wrapper(arguments.model, wrapper)

    environment = dict(os.environ, CHECK_CORNER=arguments.corner, CHECK_DIR=str(work),
                       CHECK_MODEL=str(arguments.model), CHECK_MIN_MODEL=str(arguments.min_model),
                       CHECK_WRAPPER=str(wrapper),
                       CHECK_SDC=str(arguments.sdc), CHECK_SPEF=str(arguments.spef),
                       CHECK_DB=str(arguments.db))
    threads = environment.get("THREADS", "2")

    environment["CHECK_OUT"] = str(work / "model.slacks")
    run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "check_liberty_model.tcl")],
        environment, work / "model.log")
    # The flat block under its own func constraints, reference registers and all
    environment.update(CHECK_OUT=str(work / "flat.slacks"), CHECK_SDC=str(FUNC_SDC), CHECK_UNDRIVE="1",
                       CHECK_UNREAD_UNTIMED="1")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
         str(SCRIPTS / "flat_port_slacks.tcl")], environment, work / "flat.log")

    model = read_slacks(work / "model.slacks")
    flat = read_slacks(work / "flat.slacks")
    held = set()
    for ports in re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", arguments.sdc.read_text(), re.M):
        held.update(ports.split())

    problems = []
    if set(model) != set(flat):
        problems.append(f"ports differ: only flat {sorted(set(flat) - set(model))[:5]}, "
                        f"only model {sorted(set(model) - set(flat))[:5]}")
    compared = {"setup": 0, "hold": 0}
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    untimed = 0
    resets = []
    rows = ["port check flat_ns model_ns difference_ps"]
    for port in sorted(set(model) & set(flat) - held):
        for index, check in enumerate(("setup", "hold")):
            flat_slack = flat[port][index]
            model_slack = model[port][index]
            if math.isinf(flat_slack) and math.isinf(model_slack):
                untimed += 1
                continue
            if port in RESET_PORTS:
                resets.append(f"{port} {check} flat {flat_slack:.3f} ns, model {model_slack:.3f} ns")
                continue
            if math.isinf(flat_slack) or math.isinf(model_slack):
                problems.append(f"{port} {check}: flat {flat_slack}, model {model_slack}")
                continue
            difference = model_slack - flat_slack
            rows.append(f"{port} {check} {flat_slack:.4f} {model_slack:.4f} {difference * 1000:+.1f}")
            compared[check] += 1
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > TOLERANCE_NS:
                problems.append(f"{port} {check}: flat {flat_slack:.4f} ns, model {model_slack:.4f} ns, "
                                f"difference {difference * 1000:+.1f} ps")

    (work / "ports.txt").write_text("\n".join(rows) + "\n")
    print(f"{arguments.corner}: models {arguments.model.name} and {arguments.min_model.name} against the flat block, "
          f"{len(flat)} ports, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    for check in ("setup", "hold"):
        difference, port = worst[check]
        print(f"  {check}: {compared[check]} ports compared, largest difference {difference * 1000:+.1f} ps"
              f"{' at ' + port if port else ''}")
    print(f"  {len(held)} ports held by case analysis, {untimed} port checks untimed in both "
          f"(unread inputs, constant outputs, waived hold)")
    print(f"  not compared: {'; '.join(resets)}")
    if compared["setup"] == 0 or compared["hold"] == 0:
        problems.append("no port was compared")
    verdict(arguments.corner, problems, TOLERANCE_NS)


if __name__ == "__main__":
    main()
